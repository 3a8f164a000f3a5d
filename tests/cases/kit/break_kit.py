#!/usr/bin/env python3
"""Copy the updated kit views with two faults that the kit check must find."""

import os
import re
import shutil
import sys
from pathlib import Path

built, broken = Path(sys.argv[1]), Path(sys.argv[2])
shutil.copytree(built, broken)
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"

# first coupling value of Metal3 over Metal2 at 1.10 instead of 1.15
kit_rules = (platform / "IHP_rcx_patterns.rules").read_text().split("\n")
rules = (broken / "IHP_rcx_patterns.rules").read_text().split("\n")
row = kit_rules.index("Metal 3 OVER 2") + 2
words = kit_rules[row].split()
if float(words[1]) == 0:
    sys.exit(f"line {row + 1} of the kit's rules has no coupling value to break")
rules[row] = " ".join([words[0], f"{float(words[1]) * 1.10:.9g}"] + rules[row].split()[2:])
(broken / "IHP_rcx_patterns.rules").write_text("\n".join(rules))

# sg13g2_buf_1 marked dont_use at the typical corner
path = broken / "sg13g2_stdcell_typ_1p20V_25C.lib"
text, count = re.subn(r"(\n\s*cell \(sg13g2_buf_1\) \{\n)", r"\1    dont_use : true ;\n", path.read_text())
if count != 1:
    sys.exit(f"{path}: sg13g2_buf_1 found {count} times")
path.write_text(text)
