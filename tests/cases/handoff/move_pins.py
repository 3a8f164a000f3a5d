#!/usr/bin/env python3
import re
import sys

# a copy of the top's abstract with reg_ack 0.42 um further up its west edge
# and scan_out[0] on Metal3
source, target = sys.argv[1:]
text = open(source).read()


def pin(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"{source}: pin {name} not found")
    return match


def moved(match):
    left, bottom, right, top = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{left:g} {bottom + 0.42:g} {right:g} {top + 0.42:g} ;"


ack = pin("reg_ack")
body, count = re.subn(r"^(\s+RECT\s+)(\S+ \S+ \S+ \S+) ;", moved, ack.group(0), flags=re.M)
if count == 0:
    sys.exit(f"{source}: reg_ack has no RECT")
text = text[:ack.start()] + body + text[ack.end():]

scan = pin("scan_out[0]")
body, count = re.subn(r"^(\s+LAYER )Metal5 ;", r"\1Metal3 ;", scan.group(0), flags=re.M)
if count == 0:
    sys.exit(f"{source}: scan_out[0] is not on Metal5")
text = text[:scan.start()] + body + text[scan.end():]
open(target, "w").write(text)
