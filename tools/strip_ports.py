import re
import sys

# copy a netlist with the named output ports of its first module turned into wires
source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output {port}")
open(target, "w").write(text)
