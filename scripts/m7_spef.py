#!/usr/bin/env python3
# ==============================================================================
# m7_spef.py   Couplings to the M7 aggressors turned into grounded caps
# ==============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef_in")
parser.add_argument("spef_out")
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--prefix", default="m7_aggressor_")
parser.add_argument("--summary", required=True)
args = parser.parse_args()


def fail(line_number, message):
    sys.exit(f"{args.spef_in}:{line_number}: {message}")


# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------
aggressor_indices = set()
aggressor_names = set()
nets = 0
coupled_nets = 0
aggressor_couplings = 0
aggressor_cap = 0.0
section = "header"
unit_seen = False


def is_aggressor_node(node):
    if node in aggressor_names:
        return True
    owner = node.split(":", 1)[0]
    return owner in aggressor_indices or owner in aggressor_names


def flush_net(out, header, body, coupled, added):
    global coupled_nets
    name, total = header.split()[1:3]
    out.write(f"*D_NET {name} {float(total) + added:.6g}\n")
    out.writelines(body)
    if coupled:
        coupled_nets += 1


with open(args.spef_in) as spef, open(args.spef_out, "w") as out:
    header = None
    body = []
    skip = False
    coupled = False
    added = 0.0
    in_cap = False
    for line_number, line in enumerate(spef, 1):
        fields = line.split()

        if line.startswith("*C_UNIT"):
            unit_seen = True
        if line.startswith("*C_UNIT") and fields[1:] != ["1", "PF"]:
            fail(line_number, "capacitance unit is not 1 PF")
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            section = "nets"
            if len(fields) != 3:
                fail(line_number, "D_NET line without name and total")
            nets += 1
            name = fields[1]
            skip = name in aggressor_indices or name in aggressor_names
            header, body, coupled, added, in_cap = line, [], False, 0.0, False
            continue

        if section == "names" and len(fields) == 2 and fields[0].startswith("*"):
            if fields[1].startswith(args.prefix):
                aggressor_indices.add(fields[0])
                aggressor_names.add(fields[1])
                continue
        elif section == "ports" and fields and fields[0].startswith(args.prefix):
            continue

        if section != "nets" or header is None:
            out.write(line)
            continue

        if skip:
            if line.startswith("*END"):
                header = None
            continue

        if line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and len(fields) == 4:
            first, second = fields[1], fields[2]
            if is_aggressor_node(first) and is_aggressor_node(second):
                fail(line_number, "coupling between two aggressor nodes in a block net")
            if is_aggressor_node(first) or is_aggressor_node(second):
                own = second if is_aggressor_node(first) else first
                value = float(fields[3])
                aggressor_cap += value
                aggressor_couplings += 1
                coupled = True
                added += (args.factor - 1) * value
                line = f"{fields[0]} {own} {args.factor * value:.6g}\n"
        elif in_cap and len(fields) != 3 and fields:
            fail(line_number, f"unexpected capacitance line: {line.strip()}")

        body.append(line)
        if line.startswith("*END"):
            flush_net(out, header, body, coupled, added)
            header = None

if not unit_seen:
    sys.exit(f"{args.spef_in}: no C_UNIT line")
if nets == 0:
    sys.exit(f"{args.spef_in}: no D_NET section")
if header is not None:
    sys.exit(f"{args.spef_in}: last D_NET has no *END")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
with open(args.summary, "w") as summary:
    summary.write(f"aggressor_nets {len(aggressor_indices)}\n")
    summary.write(f"coupled_nets {coupled_nets}\n")
    summary.write(f"aggressor_couplings {aggressor_couplings}\n")
    summary.write(f"aggressor_cap_ff {aggressor_cap * 1000:.3f}\n")
    summary.write(f"factor {args.factor:g}\n")
