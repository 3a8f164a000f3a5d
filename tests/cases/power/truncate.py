#!/usr/bin/env python3
# the first half of an activity file, cut inside a line

import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
Path(sys.argv[2]).write_text(text[:len(text) // 2])
