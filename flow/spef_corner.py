#!/usr/bin/env python3
import re
import sys

# The kit's reference extraction rules are nominal only. Maximum and minimum RC
# take the capacitance 12% above and below nominal, the spread of the kit's
# other rule sets and what the sign-off's corners apply; resistance stays.
SCALES = {"max": 1.12, "nom": 1.0, "min": 0.88}

source, rc, target = sys.argv[1:]
text = open(source).read()
header = text[: text.find("*D_NET")]
match = re.search(r"^\*C_UNIT 1 PF$", header, re.M)
if match is None:
    sys.exit(f"{source}: no '*C_UNIT 1 PF' line in the header")
text = text[: match.start()] + f"*C_UNIT {SCALES[rc]} PF" + text[match.end():]
open(target, "w").write(text)
