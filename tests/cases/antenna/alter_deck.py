#!/usr/bin/env python3
"""Copies of the kit's antenna deck, each without one text that antenna_deck.py edits."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from antenna_deck import EDITS  # noqa: E402

kit_deck, folder = sys.argv[1:3]
with open(kit_deck) as handle:
    deck = handle.read()
os.makedirs(folder, exist_ok=True)

for index, (name, old, _) in enumerate(EDITS):
    if deck.count(old) != 1:
        sys.exit(f"alter_deck: the kit's deck already lacks the text for '{name}'")
    # a doubled space inside the text stands for a kit update that rewrites it
    start = len(old) - len(old.lstrip())
    gap = old.index(" ", start)
    changed = old[:gap] + " " + old[gap:]
    with open(os.path.join(folder, f"edit{index}.drc"), "w") as handle:
        handle.write(deck.replace(old, changed))
    print(f"edit{index}.drc: the text for '{name}' respaced")
