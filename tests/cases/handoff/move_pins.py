#!/usr/bin/env python3
import re
import sys

# a copy of a DEF with reg_ack 0.42 um further along its edge and
# scan_out[0] on Metal3
source, target = sys.argv[1:]
text = open(source).read()
start, end = text.index("\nPINS "), text.index("\nEND PINS")
pins = text[start:end]

moved = re.compile(r"(\n    - reg_ack \+ .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))", re.S)
layered = re.compile(r"(\n    - scan_out\[0\] \+ .*?\+ LAYER )Metal5( )", re.S)
if moved.search(pins) is None or layered.search(pins) is None:
    sys.exit(f"{source}: reg_ack placed or scan_out[0] on Metal5 not found")
pins = moved.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 420}{match.group(3)}", pins, count=1)
pins = layered.sub(r"\1Metal3\2", pins, count=1)
open(target, "w").write(text[:start] + pins + text[end:])
