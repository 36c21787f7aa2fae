#!/usr/bin/env python3
# ==============================================================================
# power_split.py   Sign-off power of a layout split by cell group
# ==============================================================================
"""Usage: power_split.py SIGNOFF_DIR [SIGNOFF_DIR ...]

Reads power/instances.tsv of each sign-off run folder and prints the power of
each cell group in mW, one column a run. The groups follow the names that the
flow gives its cells. The macros' share stated apart from Liberty
(power.macro_mw) is not in the file, so the sum is the cells' and SRAM
views' power alone. Fails on a missing file or an unread line.
"""
import csv
import re
import sys

GROUPS = [
    ("SRAM macros (Liberty)", lambda name, cell: cell.startswith("fakeram")),
    ("flip-flops", lambda name, cell: cell.startswith("SDF")),
    ("clock tree and SRAM clock buffers", lambda name, cell: name.startswith(("clkbuf_", "sram_clock_buffer_"))),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("hold buffers", lambda name, cell: re.fullmatch(r"hold\d+", name) is not None),
    ("setup repair buffers", lambda name, cell: re.fullmatch(r"rebuffer\d+", name) is not None),
    ("slew repair buffers", lambda name, cell: re.fullmatch(r"load_slew\d+", name) is not None),
    ("port buffers", lambda name, cell: re.fullmatch(r"(input|output)\d+", name) is not None),
    ("fill, decaps and taps", lambda name, cell: cell.startswith(("FILLER", "DECAP", "TAPCELL"))),
    ("other logic", lambda name, cell: True),
]


def split(folder):
    path = f"{folder}/power/instances.tsv"
    totals = {label: [0, 0.0] for label, _ in GROUPS}
    try:
        with open(path) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            for number, row in enumerate(reader, 2):
                try:
                    name, cell, total = row["instance"], row["cell"], float(row["total_w"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"power_split: {path}:{number}: unparsed line")
                for label, test in GROUPS:
                    if test(name, cell):
                        totals[label][0] += 1
                        totals[label][1] += total * 1e3
                        break
    except OSError as error:
        sys.exit(f"power_split: {error}")
    if not sum(count for count, _ in totals.values()):
        sys.exit(f"power_split: {path} holds no instances")
    return totals


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = [split(folder) for folder in sys.argv[1:]]
    print("Power by cell group in mW (signoff power/instances.tsv), written by scripts/power_split.py")
    for index, folder in enumerate(sys.argv[1:]):
        print(f"  column {index + 1}: {folder}")
    print()
    for label, _ in GROUPS:
        cells = "".join(f"{run[label][0]:>9,d} {run[label][1]:8.3f}" for run in runs)
        print(f"{label:<36}{cells}")
    sums = "".join(f"{sum(c for c, _ in run.values()):>9,d} {sum(p for _, p in run.values()):8.3f}" for run in runs)
    print(f"{'sum':<36}{sums}")


if __name__ == "__main__":
    main()
