#!/usr/bin/env python3
# ==============================================================================
# reword_line.py   Copy of a table with one data line reworded
# ==============================================================================
"""Usage: reword_line.py IN OUT

Writes IN to OUT with the first line that is not a comment or a header
replaced by 'this line has an unknown form', so a reader of the table must
stop on it.
"""
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if index and line.strip() and not line.startswith("#"):
        lines[index] = "this line has an unknown form"
        break
else:
    sys.exit(f"reword_line: {sys.argv[1]} has no data line")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
