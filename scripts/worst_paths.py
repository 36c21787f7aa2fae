#!/usr/bin/env python3
# ============================================================================
# worst_paths.py   Worst setup and hold paths of a sign-off run
# ============================================================================
import argparse
import fnmatch
import os
import re
import sys

SETUP_PATHS = 3
HOLD_PATHS = 3
NEAR_WORST_NS = 0.030
STAGES_KEPT = 2

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# A setup endpoint takes the first rule that its startpoint and endpoint pins
# match. The prefixes follow the instances of rtl/flt_top.sv and the names
# that the sign-off timing gives their registers and macro pins.
PORTS = ["clk", "rst_n", "key_*", "res_*", "evt_*", "scan_*"]
SRAM_READ = ["u_way_s*.u_bank_*.u_macro/rd_out*", "u_fingerprint.u_fp_*.u_macro/rd_out*"]
TILES = ["u_way_s*"]
COMPARE = ["u_way_s*", "u_fingerprint.*"]
EAST = ["u_resolve.*", "u_stash.*"]
ENGINE = ["u_update.*"]
COUNTERS = ["u_counters.*", "u_config.*"]
ANY = ["*"]

CLASSES = [
    "SRAM read to compare",
    "spine buses",
    "resolver",
    "update engine",
    "counters and configuration",
    "ports",
    "other",
]

RULES = [
    ("ports", PORTS, ANY),
    ("ports", ANY, PORTS),
    ("SRAM read to compare", SRAM_READ, COMPARE),
    # Edge 5 to 6: command, key and write data to the tiles
    ("spine buses", ["u_command.*"], TILES),
    # Edge 7 to 8 and read-back: match, action and read words leave the tiles
    ("spine buses", TILES, EAST + ENGINE + ["u_command.*"]),
    ("counters and configuration", ANY, COUNTERS),
    ("resolver", ANY, EAST),
    ("update engine", ANY, ENGINE),
    ("other", ANY, ANY),
]

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
NUMBER = r"-?\d+\.\d+"
LINE_FORMS = [
    ("start", re.compile(r"^Startpoint: (\S+)(?: \(.*\))?$")),
    ("end", re.compile(r"^Endpoint: (\S+)(?: \(.*\))?$")),
    ("note", re.compile(r"^\s+\((?:rising|falling) edge-triggered .*\)$")),
    ("group", re.compile(r"^Path Group: \S+$")),
    ("type", re.compile(r"^Path Type: (max|min)$")),
    ("header", re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")),
    ("rule", re.compile(r"^-+$")),
    ("blank", re.compile(r"^$")),
    ("stage", re.compile(rf"^\s+\d+\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+({NUMBER}) [v^] (\S+)(?: \(.*\))?$")),
    ("pin", re.compile(rf"^\s+{NUMBER}\s+({NUMBER})\s+({NUMBER}) [v^] (\S+)(?: \(.*\))?$")),
    ("input_delay", re.compile(rf"^\s+({NUMBER})\s+({NUMBER}) [v^] input external delay$")),
    ("event", re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                         r"|clock network delay \(\w+\)|clock uncertainty|clock reconvergence pessimism"
                         r"|library (?:setup|hold) time|output external delay)$")),
    ("total", re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")),
    ("slack", re.compile(rf"^\s+({NUMBER})\s+slack \((?:MET|VIOLATED)\)$")),
]


class ReportError(Exception):
    pass


def parse_line(where, text):
    for kind, form in LINE_FORMS:
        found = form.match(text)
        if found:
            return kind, found.groups()
    raise ReportError(f"{where}: unparsed line: {text!r}")


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


class Path:
    def __init__(self, source, label):
        self.source = source
        self.label = label
        self.lines = []
        self.start = self.end = self.side = None
        self.slack = None

    def finish(self):
        where = f"{self.source} path from line {self.lines[0][0]}"
        kinds = [kind for _, _, kind, _ in self.lines]
        for needed in ("start", "end", "type", "slack"):
            if needed not in kinds:
                raise ReportError(f"{where}: no {needed} line")
        totals = [index for index, (_, _, kind, fields) in enumerate(self.lines) if kind == "total"]
        arrivals = [index for index in totals if self.lines[index][3][1] == "data arrival time"]
        requireds = [index for index in totals if self.lines[index][3][1] == "data required time"]
        if len(arrivals) != 2 or len(requireds) != 2:
            raise ReportError(f"{where}: expected data arrival and required times twice each")
        self.arrival_at, self.required_at = arrivals[0], requireds[0]
        if not arrivals[0] < requireds[0]:
            raise ReportError(f"{where}: required time before the arrival")

        edges = [index for index, (_, _, kind, fields) in enumerate(self.lines)
                 if kind == "event" and fields[2].startswith("clock ") and fields[2].endswith("edge)")]
        launch_edges = [index for index in edges if index < self.arrival_at]
        capture_edges = [index for index in edges if self.arrival_at < index < self.required_at]
        if not launch_edges or not capture_edges:
            raise ReportError(f"{where}: no launch or capture clock edge")
        self.launch_edge = float(self.lines[launch_edges[0]][3][1])
        self.capture_edge = float(self.lines[capture_edges[0]][3][1])

        # Launch: the startpoint's clock pin, or the input delay of a port
        self.launch_at = None
        for index in range(launch_edges[0], self.arrival_at):
            kind, fields = self.lines[index][2:]
            if kind == "input_delay" or (kind in ("pin", "stage") and instance(fields[-1]) == self.start):
                self.launch_at = index
                break
        if self.launch_at is None:
            raise ReportError(f"{where}: no clock pin of the startpoint {self.start}")
        if self.lines[self.launch_at][2] == "input_delay":
            self.launch_clock = float(self.lines[self.launch_at][3][1]) - float(self.lines[self.launch_at][3][0])
        else:
            self.launch_clock = float(self.lines[self.launch_at][3][-2])
        self.launch_clock -= self.launch_edge

        # Capture: the last clock pin before the uncertainty
        pins = [index for index in range(capture_edges[0], self.required_at) if self.lines[index][2] in ("pin", "stage")]
        if not pins:
            raise ReportError(f"{where}: no capture clock pin")
        self.capture_at = pins[-1]
        self.capture_clock = float(self.lines[self.capture_at][3][-2]) - self.capture_edge

        self.data = [index for index in range(self.launch_at + 1, self.arrival_at)
                     if self.lines[index][2] in ("pin", "stage")]
        if not self.data:
            raise ReportError(f"{where}: no data path")
        self.end_pin = self.lines[self.data[-1]][3][-1]
        self.stages = [index for index in self.data if self.lines[index][2] == "stage"]

    def summary(self):
        skew = self.capture_clock - self.launch_clock
        return (f"{self.label}: slack {self.slack * 1e3:+.1f} ps, {len(self.stages)} data stages, "
                f"launch clock {self.launch_clock * 1e3:.1f} ps, capture clock {self.capture_clock * 1e3:.1f} ps "
                f"({skew * 1e3:+.1f} ps)")

    def cut(self):
        keep = [self.launch_at]
        if self.lines[self.launch_at][2] == "input_delay":
            keep.append(self.launch_at + 1)
        shown = [index for index in self.data if index not in keep]
        body, tail = shown[:-1], shown[-1:]
        if len(body) > 2 * STAGES_KEPT + 1:
            left = body[STAGES_KEPT:-STAGES_KEPT]
            keep += body[:STAGES_KEPT] + [("gap", left)] + body[-STAGES_KEPT:]
        else:
            keep += body
        keep += tail + [self.arrival_at]
        keep += [index for index in range(self.arrival_at + 1, self.required_at)
                 if self.lines[index][2] == "event" and not self.lines[index][3][2].startswith("clock source")]
        keep.append(self.capture_at)
        keep.sort(key=lambda item: item[1][0] if isinstance(item, tuple) else item)
        keep.append(len(self.lines) - 1)

        text = [line for _, line, kind, _ in self.lines if kind in ("start", "end")]
        for item in keep:
            if isinstance(item, tuple):
                first, last = item[1][0], item[1][-1]
                before = float(self.lines[first - 1][3][-2])
                after = float(self.lines[last][3][-2])
                count = sum(1 for index in item[1] if self.lines[index][2] == "stage")
                text.append(f"{'':27}{after - before:9.4f} {after:9.4f}   ... {count} stages ...")
            else:
                text.append(self.lines[item][1])
        return text


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_report(path, label, side):
    paths = []
    current = None
    for number, text in enumerate(read_lines(path), 1):
        kind, fields = parse_line(f"{path}:{number}", text)
        if kind == "start":
            if current is not None:
                raise ReportError(f"{path}:{number}: new path before the slack of the last")
            current = Path(path, label)
            current.start = fields[0]
        if current is None:
            if kind != "blank":
                raise ReportError(f"{path}:{number}: line outside a path: {text!r}")
            continue
        current.lines.append((number, text, kind, fields))
        if kind == "end":
            current.end = fields[0]
        elif kind == "type":
            current.side = fields[0]
        elif kind == "slack":
            current.slack = float(fields[0])
            current.finish()
            if current.side != side:
                raise ReportError(f"{path}:{number}: a {current.side} path in the {side} report")
            paths.append(current)
            current = None
    if current is not None:
        raise ReportError(f"{path}: last path has no slack")
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


# ----------------------------------------------------------------------------
# Endpoints near the worst setup
# ----------------------------------------------------------------------------
def path_class(start, end):
    for name, starts, ends in RULES:
        if any(fnmatch.fnmatchcase(start, pattern) for pattern in starts) and \
           any(fnmatch.fnmatchcase(end, pattern) for pattern in ends):
            return name
    raise ReportError(f"no class for {start} -> {end}")


def read_endpoints(path):
    ends = []
    worst = None
    for number, text in enumerate(read_lines(path), 1):
        fields = text.split("\t")
        if fields[0] == "worst" and fields[1:2] == ["max"]:
            if len(fields) != 3:
                raise ReportError(f"{path}:{number}: unparsed worst row: {text!r}")
            worst = float(fields[2])
        if fields[0] != "slack" or fields[1:2] != ["max"]:
            continue
        if len(fields) != 7 or fields[2] not in ("setup", "output setup") or not re.fullmatch(NUMBER, fields[4]):
            raise ReportError(f"{path}:{number}: unparsed slack row: {text!r}")
        ends.append((float(fields[4]), fields[5], fields[6]))
    if not ends:
        raise ReportError(f"{path}: no setup slack rows")
    if worst is None:
        raise ReportError(f"{path}: no worst setup row")
    if abs(min(slack for slack, _, _ in ends) - worst) > 1e-6:
        raise ReportError(f"{path}: worst setup {worst} is not the least endpoint slack")
    return worst, ends


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def section(title):
    return ["", title, "=" * len(title)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("record")
    args = parser.parse_args()
    timing = os.path.join(args.signoff_dir, "timing")

    try:
        setup = read_report(os.path.join(timing, "func/SS/setup.rpt"), "func SS", "max")
        hold = []
        for mode in ("func", "shift"):
            hold += read_report(os.path.join(timing, mode, "FF/hold.rpt"), f"{mode} FF", "min")
        shift = read_report(os.path.join(timing, "shift/SS/setup.rpt"), "shift SS", "max")
        worst, ends = read_endpoints(os.path.join(timing, "func/SS/sta.tsv"))

        if len(setup) < SETUP_PATHS:
            raise ReportError(f"func SS setup report holds {len(setup)} paths, fewer than {SETUP_PATHS}")

        # A path reported in both modes is shown once, with both labels.
        hold.sort(key=lambda path: path.slack)
        distinct = {}
        for path in hold:
            key = (path.start, path.end_pin)
            if key in distinct:
                if abs(distinct[key].slack - path.slack) < 1e-6:
                    distinct[key].label = distinct[key].label.replace(" FF", "") + " and " + path.label
                continue
            distinct[key] = path
        hold = list(distinct.values())[:HOLD_PATHS]
        if len(hold) < HOLD_PATHS:
            raise ReportError(f"the FF hold reports hold {len(hold)} distinct paths, fewer than {HOLD_PATHS}")
        shift.sort(key=lambda path: path.slack)

        near = [(slack, end, start, path_class(start, end)) for slack, end, start in ends
                if slack <= worst + NEAR_WORST_NS + 1e-9]
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    text = [f"Worst paths of the sign-off run in {args.signoff_dir}",
            "Written by scripts/worst_paths.py from the timing reports and endpoint slacks.",
            "Each summary gives the clock arrival at the launch and capture pins after their",
            "edges, and the difference of the two. Report times are in ns."]

    for title, paths in ((f"Setup at SS, func: the {SETUP_PATHS} worst paths", setup[:SETUP_PATHS]),
                         (f"Hold at FF, func and shift: the {HOLD_PATHS} worst paths", hold),
                         ("Setup at SS, shift: the worst path", shift[:1])):
        text += section(title)
        for path in paths:
            text += ["", path.summary(), ""] + path.cut()

    text += section(f"Setup endpoints at SS, func, within {NEAR_WORST_NS * 1e3:.0f} ps of the worst")
    text += ["", f"Worst setup slack {worst * 1e3:+.1f} ps, {len(ends):,} endpoints, "
                 f"{len(near)} at or below {(worst + NEAR_WORST_NS) * 1e3:+.1f} ps.", ""]
    text.append(f"{'Class':28} {'Ends':>5} {'Worst (ps)':>11}   Worst endpoint and its startpoint")
    text.append("-" * 110)
    for name in CLASSES:
        members = sorted(item for item in near if item[3] == name)
        if members:
            slack, end, start, _ = members[0]
            text.append(f"{name:28} {len(members):5d} {slack * 1e3:+11.1f}   {end} from {start}")
        else:
            text.append(f"{name:28} {0:5d}")
    text.append("-" * 110)
    text.append(f"{'all':28} {len(near):5d} {worst * 1e3:+11.1f}")

    with open(args.record, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
