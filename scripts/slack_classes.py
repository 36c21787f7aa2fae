#!/usr/bin/env python3
# ==============================================================================
# slack_classes.py   Endpoint slack of a sign-off run by path class
# ==============================================================================
import argparse
import os
import re
import sys

PORT = r"(key_|res_|evt_|scan_|rst_n)[^./]*$"

# First match wins; each rule tests the startpoint and the endpoint.
CLASSES = [
    ("scan links and clock gates",     lambda s, e: re.search(r"/(SI|ENA)$", e) or re.match(r"scan_", s) or re.match(r"scan_", e)),
    ("ports",                          lambda s, e: re.match(PORT, s) or re.match(PORT, e)),
    ("key-bank read and compare",      lambda s, e: re.match(r"u_way_s\d_w\d\.u_bank_", s)),
    ("command spine to the tiles",     lambda s, e: re.match(r"u_command\.", s) and re.match(r"u_way_", e)),
    ("match return to the east end",   lambda s, e: re.match(r"u_way_", s) and not re.match(r"u_way_", e)),
    ("seed additions and CRCs",        lambda s, e: re.match(r"u_hash\.", s) or re.match(r"u_hash\.", e)),
    ("scanner to fingerprint writes",  lambda s, e: re.match(r"u_update\.u_scanner\.", s) and re.match(r"u_fingerprint\.u_fp_", e)),
    ("update engine and bypass",       lambda s, e: re.match(r"u_update\.", s) or re.match(r"u_update\.", e)),
    ("other",                          lambda s, e: True),
]

NEAR_PS = 20.0
KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
         "reference", "register", "sdc", "sink", "slack", "width", "worst"}


def read_slacks(path, kind):
    if not os.path.isfile(path):
        sys.exit(f"slack_classes: missing file {path}")
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in KINDS:
                sys.exit(f"slack_classes: {path}:{number}: unparsed line: {line.strip()}")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) != 7:
                sys.exit(f"slack_classes: {path}:{number}: unparsed line: {line.strip()}")
            try:
                slack_ps = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"slack_classes: {path}:{number}: unparsed line: {line.strip()}")
            rows.append((slack_ps, fields[6], fields[5]))
    if not rows:
        sys.exit(f"slack_classes: no {kind} slack in {path}")
    return rows


def classify(rows):
    table = {name: [] for name, _ in CLASSES}
    for slack_ps, start, end in rows:
        for name, rule in CLASSES:
            if rule(start, end):
                table[name].append((slack_ps, start, end))
                break
    return table


def shorten(name):
    return re.sub(r"\$_[A-Z_]+_", "", name)


def write_table(out, title, table):
    out.write(f"{title}\n{'=' * len(title)}\n\n")
    out.write(f"{'Class':<32} {'ends':>6} {'WNS ps':>8} {'TNS ps':>10} {'failing':>8} {'<20 ps':>7}  worst path\n")
    for name, _ in CLASSES:
        rows = table[name]
        if not rows:
            out.write(f"{name:<32} {0:>6} {'--':>8} {'--':>10} {0:>8} {0:>7}\n")
            continue
        worst = min(rows)
        tns = sum(slack for slack, _, _ in rows if slack < 0)
        failing = sum(1 for slack, _, _ in rows if slack < 0)
        near = sum(1 for slack, _, _ in rows if slack < NEAR_PS)
        out.write(f"{name:<32} {len(rows):>6} {worst[0]:>+8.1f} {tns:>10.1f} {failing:>8} {near:>7}  "
                  f"{shorten(worst[1])} -> {shorten(worst[2])}\n")
    out.write("\n")


parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off output folder")
parser.add_argument("out")
args = parser.parse_args()

with open(args.out, "w") as out:
    out.write(f"Endpoint slack of the sign-off run in {args.run} by class\n")
    out.write("Written by scripts/slack_classes.py from the runs' endpoint tables.\n\n")
    write_table(out, "Setup at SS, func", classify(read_slacks(os.path.join(args.run, "timing/func/SS/sta.tsv"), "max")))
    write_table(out, "Hold at FF, func", classify(read_slacks(os.path.join(args.run, "timing/func/FF/sta.tsv"), "min")))
    write_table(out, "Hold at FF, shift", classify(read_slacks(os.path.join(args.run, "timing/shift/FF/sta.tsv"), "min")))
