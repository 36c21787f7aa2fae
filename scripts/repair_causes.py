#!/usr/bin/env python3
"""Setup repair buffers of a layout grouped by cause.

Usage: repair_causes.py FINAL_TABLE PLACED_TABLE

Both tables come from scripts/repair_causes.tcl: FINAL_TABLE of the finished
layout (slack at SS on its extraction), PLACED_TABLE of its placed stage
(slack on placement estimates with an ideal clock). A buffer present in both
was put in by placement; the others by the repairs behind the clock tree.
The script fails on a missing or empty table and on a row it cannot read.
"""
import collections
import sys


def read_table(path, may_be_empty=False):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"repair_causes: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"repair_causes: {path}:{number}: unparsed line: {line}")
        name, unit, kind, source, fanout, hpwl, slack, driver_slack = fields
        try:
            rows[name] = dict(unit=unit, kind=kind, source=source, fanout=int(fanout), hpwl=float(hpwl),
                              slack=None if slack == "NA" else float(slack),
                              driver_slack=None if driver_slack == "NA" else float(driver_slack))
        except ValueError:
            sys.exit(f"repair_causes: {path}:{number}: unparsed line: {line}")
    if not rows and not may_be_empty:
        sys.exit(f"repair_causes: {path} holds no rows")
    if not any(line.startswith("# buffer") for line in lines):
        sys.exit(f"repair_causes: {path} has no header line")
    return rows


def band(value, edges, unit):
    if value is None:
        return "untimed"
    for low, high in zip(edges, edges[1:]):
        if value < high:
            return f"{low:g} to {high:g} {unit}" if low != float("-inf") else f"under {high:g} {unit}"
    return f"{edges[-1]:g} {unit} and more"


def table(title, counter, total):
    lines = [title]
    for key, count in sorted(counter.items(), key=lambda item: -item[1]):
        lines.append(f"  {key:<36} {count:7,d}  {100.0 * count / total:5.1f} %")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    final = read_table(sys.argv[1])
    placed = read_table(sys.argv[2], may_be_empty=True)
    total = len(final)
    origin = collections.Counter()
    for name in final:
        origin["placement (kept from its trial repairs)" if name in placed else "repairs behind the clock tree"] += 1

    scan_enable = {name for name, row in final.items() if row["kind"] == "port" and row["source"] == "scan_en"}
    timing = {name: row for name, row in final.items() if name not in scan_enable}

    print(f"Setup repair buffers (rebuffer*) of {sys.argv[1]}")
    print(f"{total:,d} buffers; {len(scan_enable):,d} of them in the scan_en tree, which cell_classes counts apart")
    print("Written by scripts/repair_causes.py")
    print()
    print(table("Put in by", origin, total))
    print()
    rest = len(timing)
    print(f"The other {rest:,d}, by the kind of cell that drives them through buffers")
    print(table("Source", collections.Counter(row["kind"] for row in timing.values()), rest))
    print()
    print(table("Unit of the source (ports: top)", collections.Counter(row["unit"] for row in timing.values()), rest))
    print()
    print(table("Fanout of the buffer", collections.Counter(band(row["fanout"], [1, 2, 4, 8, 16], "loads")
                                                             for row in timing.values()), rest))
    print()
    print(table("Half-perimeter of the buffer's net", collections.Counter(band(row["hpwl"], [0, 10, 30, 60, 100, 150], "um")
                                                                           for row in timing.values()), rest))
    print()
    print(table("Setup slack at the end (SS, extracted)",
                collections.Counter(band(row["slack"], [float("-inf"), 0, 25, 50, 100, 200, 300], "ps")
                                    for row in timing.values()), rest))
    print()
    print(table("Setup slack at the pin that drives the buffer, at the end",
                collections.Counter(band(row["driver_slack"], [float("-inf"), 0, 25, 50, 100, 200, 300], "ps")
                                    for row in timing.values()), rest))
    print()
    at_placement = {name: placed[name] for name in timing if name in placed}
    if at_placement:
        print(table(f"Setup slack in placement of the {len(at_placement):,d} put in there (ideal clock, estimates)",
                    collections.Counter(band(row["slack"], [float("-inf"), 0, 25, 50, 100, 200, 300], "ps")
                                        for row in at_placement.values()), len(at_placement)))
        print()
    sources = collections.Counter(row["source"] for row in timing.values())
    print("Sources with the most buffers")
    for source, count in sources.most_common(10):
        print(f"  {source:<44} {count:5d}")


if __name__ == "__main__":
    main()
