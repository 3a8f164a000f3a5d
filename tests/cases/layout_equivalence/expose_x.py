#!/usr/bin/env python3
import re
import sys

# copy a resolved reference with the first x default of a selection made
# visible: the multiplexer after it always takes the selection, so the
# register loads a free bit whenever no item holds
source, target = sys.argv[1:]
text = open(source).read()
selections = r"\\\$pmux\s+#\(.*?\) (\S+) \(\s*\.A\(\{ reference_x\[\d+\] \}\),.*?\.Y\((rx_\S+)_value\)"
for selection in re.finditer(selections, text, re.S):
    output = re.search(re.escape(selection.group(2)) + r"_mux \(.*?\.Y\(([^)]*)\)\);", text).group(1)
    reader = re.search(r"\\\$mux\s+#\(\s*\.WIDTH\(32'd1\)\s*\) (\S+) \(\s*\.A\([^)]*\),\s*\.B\("
                       + re.escape(output) + r"\),\s*\.S\(([^)]*)\)", text)
    if reader:
        text = text[:reader.start(2)] + "1'h1" + text[reader.end(2):]
        open(target, "w").write(text)
        print(f"the x default of {selection.group(1)} reaches {reader.group(1)}")
        sys.exit(0)
sys.exit("expose_x: no selection with an x default before a multiplexer")
