#!/usr/bin/env python3
# ==============================================================================
# check_views_lef.py   Abstract's pins, M7 tracks, supplies; top-level netlist
# ==============================================================================

import argparse
import re
import sys

# Ports of the specification: name, width, direction, edge
PORTS = [
    ("clk",       1,   "INPUT",  "west"),
    ("rst_n",     1,   "INPUT",  "west"),
    ("key_valid", 1,   "INPUT",  "west"),
    ("key_data",  128, "INPUT",  "west"),
    ("res_valid", 1,   "OUTPUT", "east"),
    ("res_data",  40,  "OUTPUT", "east"),
    ("evt_valid", 1,   "OUTPUT", "north"),
    ("evt_ready", 1,   "INPUT",  "north"),
    ("evt_data",  128, "OUTPUT", "north"),
    ("scan_en",   1,   "INPUT",  "south"),
    ("scan_in",   16,  "INPUT",  "south"),
    ("scan_out",  16,  "OUTPUT", "south"),
]

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")
TRACK_LAYER = "M7"


class LefError(Exception):
    pass


def expected_ports():
    ports = {}
    for name, width, direction, edge in PORTS:
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            ports[bit] = (direction, edge)
    return ports


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------
# Only what an abstract holds is understood; any other statement stops the read,
# so that a shape the check cannot see never passes as open.
class Statements:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.items.append((word, number))
        self.position = 0

    def fail(self, message):
        number = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise LefError(f"{self.path}:{number}: {message}")

    def done(self):
        return self.position >= len(self.items)

    def word(self):
        if self.done():
            self.fail("unexpected end of file")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.word()
            if word == ";":
                return words
            words.append(word)

    def skip_quoted(self):
        # A PROPERTY value may be a string that holds semicolons.
        quotes = 0
        while True:
            word = self.word()
            if word == ";" and quotes % 2 == 0:
                return
            quotes += word.count('"')


def read_geometry(statements, dbu):
    shapes = []
    layer = None
    while True:
        word = statements.word()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = statements.statement()
            if not words:
                statements.fail("LAYER without a name")
            layer = words[0]
        elif word == "RECT":
            words = statements.statement()
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                statements.fail(f"RECT not understood: {' '.join(words)}")
            try:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in words)
            except ValueError:
                statements.fail(f"RECT not understood: {' '.join(words)}")
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "WIDTH" and layer is not None:
            statements.statement()
        else:
            statements.fail(f"{word} not understood in a port or obstruction")


def read_lef(path):
    statements = Statements(path)
    dbu = 1000
    macro = None
    while not statements.done():
        word = statements.word()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statements.statement()
        elif word == "UNITS":
            while True:
                word = statements.word()
                if word == "END":
                    if statements.word() != "UNITS":
                        statements.fail("END does not close UNITS")
                    break
                words = [word] + statements.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(float(words[2]))
        elif word == "MACRO":
            if macro is not None:
                statements.fail("more than one MACRO")
            macro = read_macro(statements, dbu)
        elif word == "END":
            if statements.word() != "LIBRARY":
                statements.fail("END without LIBRARY")
            break
        else:
            statements.fail(f"{word} not understood at the top of the file")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    macro["dbu"] = dbu
    return macro


def read_macro(statements, dbu):
    macro = {"name": statements.word(), "size": None, "pins": {}, "obstructions": []}
    while True:
        word = statements.word()
        if word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ"):
            statements.statement()
        elif word == "SIZE":
            words = statements.statement()
            if len(words) != 3 or words[1] != "BY":
                statements.fail("SIZE not understood")
            macro["size"] = (round(float(words[0]) * dbu), round(float(words[2]) * dbu))
        elif word == "PROPERTY":
            statements.skip_quoted()
        elif word == "PIN":
            pin = read_pin(statements, dbu)
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            macro["obstructions"].extend(read_geometry(statements, dbu))
        elif word == "END":
            if statements.word() != macro["name"]:
                statements.fail(f"END does not close MACRO {macro['name']}")
            break
        else:
            statements.fail(f"{word} not understood in MACRO {macro['name']}")
    if macro["size"] is None:
        statements.fail(f"MACRO {macro['name']} has no SIZE")
    return macro


def read_pin(statements, dbu):
    pin = {"name": statements.word(), "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = statements.word()
        if word == "DIRECTION":
            pin["direction"] = statements.statement()[0]
        elif word == "USE":
            pin["use"] = statements.statement()[0]
        elif word in ("SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "TAPERRULE") or word.startswith("ANTENNA"):
            statements.statement()
        elif word == "PROPERTY":
            statements.skip_quoted()
        elif word == "PORT":
            pin["shapes"].extend(read_geometry(statements, dbu))
        elif word == "END":
            if statements.word() != pin["name"]:
                statements.fail(f"END does not close PIN {pin['name']}")
            return pin
        else:
            statements.fail(f"{word} not understood in PIN {pin['name']}")


def read_settings(path):
    values = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def layer_spacing(tech_lef, layer):
    with open(tech_lef) as source:
        text = source.read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.M | re.S)
    if not block:
        raise LefError(f"{tech_lef}: no LAYER {layer}")
    spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", block.group(1), re.M)
    if not spacing:
        raise LefError(f"{tech_lef}: LAYER {layer} has no SPACING")
    return float(spacing.group(1))


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touched = []
    if x0 == 0:
        touched.append("west")
    if x1 == width:
        touched.append("east")
    if y0 == 0:
        touched.append("south")
    if y1 == height:
        touched.append("north")
    return touched


# ------------------------------------------------------------------------------
# Top-level netlist
# ------------------------------------------------------------------------------
# The block with a register of the top level on each port except the clock.
# Each register abuts its pin, so the nets between them carry no wire.
def write_top_netlist(path, register):
    ports, wires, cells, connections = ["clk"], [], [], [".clk(clk)"]
    declarations = ["  input clk;"]
    for name, width, direction, _ in PORTS:
        if name == "clk":
            continue
        bits = [name] if width == 1 else [f"{name}_{bit}" for bit in range(width)]
        for bit in bits:
            wires.append(f"  wire {bit};")
            if direction == "INPUT":
                declarations.append(f"  input top_{bit};")
                cells.append(f"  {register} launch_{bit} (.CLK(clk), .D(top_{bit}), .QN({bit}));")
            else:
                declarations.append(f"  output top_{bit};")
                cells.append(f"  {register} capture_{bit} (.CLK(clk), .D({bit}), .QN(top_{bit}));")
            ports.append(f"top_{bit}")
        if width == 1:
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}({{{', '.join(reversed(bits))}}})")
    with open(path, "w") as netlist:
        netlist.write("// Generated by scripts/check_views_lef.py --netlist; do not edit\n\n")
        netlist.write(f"module flt_views_top ({', '.join(ports)});\n")
        netlist.write("\n".join(declarations + wires) + "\n\n")
        netlist.write("\n".join(cells) + "\n\n")
        netlist.write(f"  flt_top u_flt ({', '.join(connections)});\n")
        netlist.write("endmodule\n")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="?")
    parser.add_argument("--tech-lef")
    parser.add_argument("--settings")
    parser.add_argument("--netlist", help="write the top-level netlist here instead of checking")
    parser.add_argument("--register", default="DFFHQNx2_ASAP7_75t_R")
    args = parser.parse_args()

    if args.netlist:
        write_top_netlist(args.netlist, args.register)
        return 0
    if not (args.lef and args.tech_lef and args.settings):
        parser.error("LEF, --tech-lef and --settings are needed for the check")

    try:
        macro = read_lef(args.lef)
        spacing = layer_spacing(args.tech_lef, TRACK_LAYER)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"UNPARSED {error}")
        print("VIEWS LEF FAIL: input not understood")
        return 2

    settings = read_settings(args.settings)
    dbu = macro["dbu"]
    width, height = macro["size"]
    misses = 0

    def verdict(name, figure, good, details=()):
        nonlocal misses
        print(f"{name:<44} {figure:<40} {'ok' if good else 'MISS'}")
        for detail in list(details)[:10]:
            print(f"    {detail}")
        if not good:
            misses += 1

    print(f"{args.lef}: MACRO {macro['name']}, {width / dbu:.3f} x {height / dbu:.3f} um, "
          f"{len(macro['pins'])} pins")
    verdict("abstract of flt_top", macro["name"], macro["name"] == "flt_top")

    # Ports of the specification and their edges
    ports = expected_ports()
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    wrong_direction = sorted(f"{name} {signal_pins[name]['direction']}, expected {ports[name][0]}"
                             for name in set(ports) & set(signal_pins)
                             if signal_pins[name]["direction"] != ports[name][0])
    verdict("ports of the specification", f"{len(ports)} expected, {len(signal_pins)} in the LEF",
            not missing and not extra and not wrong_direction,
            [f"{name} missing" for name in missing] + [f"{name} not in the specification" for name in extra]
            + wrong_direction)

    misplaced = []
    for name in sorted(set(ports) & set(signal_pins)):
        wanted = ports[name][1]
        shapes = signal_pins[name]["shapes"]
        if not shapes:
            misplaced.append(f"{name} has no shape")
            continue
        edges = sorted({edge for shape in shapes for edge in edge_of(shape, macro["size"])})
        if wanted not in edges:
            misplaced.append(f"{name} on the {' and '.join(edges) or 'no'} edge, expected {wanted}")
    verdict("ports on their edges", f"{len(misplaced)} of {len(signal_pins)} misplaced", not misplaced, misplaced)

    # Reserved M7 tracks: every shape keeps the layer's spacing from the top
    # level's minimum-width wire on the track.
    offset = round(float(settings["m7_track_offset"]) * dbu)
    pitch = round(float(settings["m7_track_pitch"]) * dbu) * int(settings["m7_reserved_every"])
    clearance = round((float(settings["m7_track_width"]) / 2 + spacing) * dbu)
    tracks = list(range(offset, width + 1, pitch))
    shapes = [("obstruction", shape) for shape in macro["obstructions"]]
    shapes += [(f"pin {name}", shape) for name, pin in macro["pins"].items() for shape in pin["shapes"]]
    covered = []
    m7_shapes = 0
    for owner, shape in shapes:
        layer, x0, y0, x1, y1 = shape
        if layer != TRACK_LAYER:
            continue
        m7_shapes += 1
        first = max(0, -(-(x0 - clearance - offset) // pitch))
        for track in range(offset + first * pitch, x1 + clearance, pitch):
            if x0 < track + clearance and x1 > track - clearance:
                covered.append((track, owner, shape))
    covered_tracks = sorted({track for track, _, _ in covered})
    verdict("reserved M7 tracks open", f"{len(covered_tracks)} of {len(tracks)} covered, {m7_shapes} M7 shapes",
            not covered and len(tracks) > 0,
            [f"M7 {owner} {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f} covers the reserved track "
             f"at x {track / dbu:.3f}" for track, owner, (_, x0, y0, x1, y1) in covered])

    # Supply pins on M8 and M9
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        counts = {layer: 0 for layer in SUPPLY_LAYERS}
        if pin is not None:
            for shape in pin["shapes"]:
                if shape[0] in counts:
                    counts[shape[0]] += 1
        figure = ", ".join(f"{count} on {layer}" for layer, count in counts.items()) if pin else "no pin"
        verdict(f"supply pin {name}", figure,
                pin is not None and pin["use"] == use and all(counts.values()),
                [] if pin is None or pin["use"] == use else [f"{name} is USE {pin['use']}, expected {use}"])

    print(f"FIGURE views_m7_tracks_covered {len(covered_tracks)}")
    print(f"FIGURE views_pins_misplaced {len(misplaced) + len(missing)}")
    if misses:
        print(f"VIEWS LEF FAIL: {misses} misses")
        return 1
    print("VIEWS LEF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
