#!/usr/bin/env python3
import re
import sys

# copy a netlist with the output of the first spare NAND gate put on the net
# of the first logic NAND gate's input A
source, target = sys.argv[1:]
text = open(source).read()
spare = re.search(r" sg13g2_nand2_1 (spare_\w+) \((.*?)\);", text, re.S)
logic = re.search(r" sg13g2_nand2_1 ((?!spare_)\S+) \(.*?\.A\(([^)]*)\)", text, re.S)
if spare is None or logic is None or ".Y(" in spare.group(2):
    sys.exit("load_spare: no unloaded spare NAND gate or no logic NAND gate")
text = text[:spare.end(2)] + f",\n    .Y({logic.group(2).strip()})" + text[spare.end(2):]
open(target, "w").write(text)
print(f"{spare.group(1)} drives {logic.group(1)}/A")
