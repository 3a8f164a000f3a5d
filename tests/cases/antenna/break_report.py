#!/usr/bin/env python3
"""Broken copies of a clean antenna report, each of which the parser must fail."""

import os
import re
import sys

source, folder = sys.argv[1:3]
with open(source) as handle:
    report = handle.read()
if "<item>" in report or "<name>Ant.b_Metal3</name>" not in report:
    sys.exit(f"break_report: {source} is not a clean report of the antenna deck")
os.makedirs(folder, exist_ok=True)

ITEM = """  <item>
   <tags/>
   <category>'Ant.b_Metal2'</category>
   <cell>{cell}</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <values>
    <value>polygon: (10,20;10,20.5;10.13,20.5;10.13,20)</value>
    <value>[#sum_m1_m2] float: 250</value>
    <value>[#m2_ratio] float: 240</value>
   </values>
  </item>
"""
cell = re.search(r"<top-cell>(.*?)</top-cell>", report).group(1)
rule = re.search(r"  <category>\s*<name>Ant.b_Metal3</name>.*?</category>\n", report, re.S)
items = re.search(r"<items>\s*</items>|<items/>", report)
if not rule or not items:
    sys.exit(f"break_report: {source} has no Ant.b_Metal3 category or no empty items section")

broken = {
    "truncated": report[:len(report) // 2],
    "missing_rule": report[:rule.start()] + report[rule.end():],
    "violation": report[:items.start()] + "<items>\n" + ITEM.format(cell=cell) + " </items>"
                 + report[items.end():],
}
for name, text in broken.items():
    with open(os.path.join(folder, f"{name}.lyrdb"), "w") as handle:
        handle.write(text)
    print(f"wrote {name}.lyrdb")
