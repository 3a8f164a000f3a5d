#!/usr/bin/env python3
import re
import sys

# a copy of a DEF with the first SRAM of the COMPONENTS section 4.8 um east
source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(^\s*- \S+ RM_IHPSG13_\S+ .*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))", re.M)
if pattern.search(text) is None:
    sys.exit(f"{source}: no placed SRAM")
text = pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 4800}{match.group(3)}", text, count=1)
open(target, "w").write(text)
