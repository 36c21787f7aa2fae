#!/usr/bin/env python3
# ==============================================================================
# eco2_mutants.py   Mutation run on the new logic of 1.3
# ==============================================================================
"""Mutants of the RTL lines that a patch adds, each run against the bench.

A mutant is killed by the first bench run that fails, and survives when
every run passes. A survivor fails the check unless the equivalence list
names it with a reason.
"""

import argparse
import bisect
import concurrent.futures
import filecmp
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO     = Path(__file__).resolve().parent.parent
MAX_JOBS = 4


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
HUNK_RE = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


class Hunk:
    def __init__(self, path, new_start):
        self.path      = path
        self.new_start = new_start
        self.body      = []


def read_patch(path, text):
    lines = text.splitlines()
    hunks = []
    current = None
    i = 0
    while i < len(lines):
        line = lines[i]
        if line.startswith("--- "):
            if i + 1 >= len(lines) or not lines[i + 1].startswith("+++ "):
                raise CheckError(f"{path}:{i + 1}: file header without +++ line")
            name = lines[i + 1][4:].split("\t")[0].strip()
            if name.startswith("b/"):
                name = name[2:]
            if not name.startswith("rtl/"):
                raise CheckError(f"{path}:{i + 2}: {name} lies outside rtl/")
            current = name
            i += 2
            continue

        match = HUNK_RE.match(line)
        if match:
            if current is None:
                raise CheckError(f"{path}:{i + 1}: hunk before any file header")
            old_count = int(match.group(2) or 1)
            new_count = int(match.group(4) or 1)
            hunk = Hunk(current, int(match.group(3)))
            old_seen = new_seen = 0
            i += 1
            while old_seen < old_count or new_seen < new_count:
                if i >= len(lines):
                    raise CheckError(f"{path}: hunk at line {hunk.new_start} of {current} is cut short")
                body = lines[i]
                tag = body[:1] or " "
                if tag == " ":
                    old_seen += 1
                    new_seen += 1
                elif tag == "-":
                    old_seen += 1
                elif tag == "+":
                    new_seen += 1
                elif tag != "\\":
                    raise CheckError(f"{path}:{i + 1}: unparsed line in hunk: {body}")
                if tag != "\\":
                    hunk.body.append((tag, body[1:]))
                i += 1
            if old_seen != old_count or new_seen != new_count:
                raise CheckError(f"{path}: hunk at line {hunk.new_start} of {current} has wrong counts")
            hunks.append(hunk)
            continue

        if line.startswith(("diff ", "index ", "\\")) or not line.strip():
            i += 1
            continue
        raise CheckError(f"{path}:{i + 1}: unparsed line: {line}")

    if not hunks:
        raise CheckError(f"{path}: no hunks")
    return hunks


# ------------------------------------------------------------------------------
# Source text
# ------------------------------------------------------------------------------
class Source:
    def __init__(self, path):
        self.path  = path
        self.text  = path.read_text()
        self.lines = self.text.split("\n")
        self.starts = [0]
        for line in self.lines[:-1]:
            self.starts.append(self.starts[-1] + len(line) + 1)

    def line_of(self, offset):
        return bisect.bisect_right(self.starts, offset)

    def column_of(self, offset):
        return offset - self.starts[self.line_of(offset) - 1] + 1

    def offset(self, line):
        return self.starts[line - 1]


def locate_hunk(source, hunk):
    new_side = [text for tag, text in hunk.body if tag != "-"]
    expected = hunk.new_start - 1
    found = [p for p in range(len(source.lines) - len(new_side) + 1)
             if source.lines[p:p + len(new_side)] == new_side]
    if not found:
        raise CheckError(f"{hunk.path}: hunk at line {hunk.new_start} not found in the patched copy")
    return min(found, key=lambda p: abs(p - expected)) + 1


def strip_comment(text):
    return text.split("//", 1)[0].strip()


# ------------------------------------------------------------------------------
# Expression scanning
# ------------------------------------------------------------------------------
OPEN  = "([{"
CLOSE = ")]}"


def matching(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] in OPEN:
            depth += 1
        elif text[i] in CLOSE:
            depth -= 1
            if depth == 0:
                return i
    raise CheckError(f"unbalanced bracket at offset {start}")


def statement_end(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] in OPEN:
            depth += 1
        elif text[i] in CLOSE:
            depth -= 1
        elif text[i] == ";" and depth == 0:
            return i
    raise CheckError(f"statement at offset {start} has no end")


def top_level(text, start, end, predicate):
    depth = 0
    for i in range(start, end):
        if text[i] in OPEN:
            depth += 1
        elif text[i] in CLOSE:
            depth -= 1
        elif depth == 0 and predicate(text, i):
            return i
    return -1


def is_assign_op(text, i):
    if text[i] != "=":
        return False
    return text[i - 1] not in "=!<>" and text[i + 1] != "="


def is_nba_op(text, i):
    return text[i:i + 2] == "<=" and text[i - 1] != "<"


# Operators and what each becomes
OPERATOR_SWAPS = {
    "&&": "||", "||": "&&", "==": "!=", "!=": "==",
    "<=": "<",  ">=": ">",  "<":  "<=", ">":  ">=",
    "&":  "|",  "|":  "&",  "~":  "",   "!":  "",
}

# Tokens left alone. They are matched before the operators above, so that a
# shift, case equality or reduction is never taken apart.
KEEP_TOKENS = ("===", "!==", "<<<", ">>>", "<<", ">>", "+:", "-:", "~&", "~|", "~^", "^~")
LITERAL_RE  = re.compile(r"\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|'[01xXzZ]|\d+")
IDENT_RE    = re.compile(r"[A-Za-z_]\w*")


def operators(text, start, end):
    i = start
    while i < end:
        if text[i] == "'" or text[i].isdigit():
            match = LITERAL_RE.match(text, i)
            i = match.end() if match and match.start() == i else i + 1
            continue
        if text[i].isalpha() or text[i] == "_":
            i = IDENT_RE.match(text, i).end()
            if i < end and text[i] == "'":
                i += 1
            continue
        kept = next((token for token in KEEP_TOKENS if text.startswith(token, i)), None)
        if kept:
            i += len(kept)
            continue
        token = next((token for token in ("&&", "||", "==", "!=", "<=", ">=") if text.startswith(token, i)), None)
        if token is None and text[i] in "&|<>~!":
            token = text[i]
        if token:
            yield i, token
            i += len(token)
            continue
        i += 1


def identifiers(text, start, end):
    for match in IDENT_RE.finditer(text, start, end):
        if match.start() > 0 and (text[match.start() - 1].isalnum() or text[match.start() - 1] in "_'"):
            continue
        yield match.start(), match.group()


def index_mutations(text, start, end):
    for i in range(start, end):
        if text[i] != "[":
            continue
        close = matching(text, i)
        inner = text[i + 1:close]
        part = re.search(r"[+-]:", inner)
        if part:
            base = inner[:part.start()]
        elif ":" in inner:
            continue
        else:
            base = inner
        match = re.search(r"(\d+)\s*$", base)
        if not match or (match.start() > 0 and not re.search(r"[+\-*\s]$", base[:match.start()])):
            continue
        value = int(match.group(1))
        changed = str(value + 1 if value == 0 else value - 1)
        at = i + 1 + match.start(1)
        mutated = inner[:match.start(1)] + changed + inner[match.end(1):]
        yield at, at + len(match.group(1)), changed, f"[{inner.strip()}] -> [{mutated.strip()}]"


# ------------------------------------------------------------------------------
# Declarations
# ------------------------------------------------------------------------------
DECLARATION_RE = re.compile(
    r"^(?:\(\*.*?\*\)\s*)?(?:(?:input|output|inout)\s+)?(?P<type>\w+)\s*"
    r"(?P<dims>(?:\[[^\]]*\]\s*)*)(?P<names>[A-Za-z_][\w\s,]*?)\s*[;,)]?\s*$")
NOT_TYPES = {"end", "begin", "else", "assign", "always", "always_ff", "always_comb", "return", "endcase", "case"}


def declaration(source, name):
    for line in source.lines:
        match = DECLARATION_RE.match(strip_comment(line))
        if not match or match.group("type") in NOT_TYPES:
            continue
        if name in [word.strip() for word in match.group("names").split(",")]:
            return match.group("type"), len(re.findall(r"\[", match.group("dims")))
    raise CheckError(f"{source.path.name}: no declaration of {name}")


def lhs_shape(source, lhs):
    name = IDENT_RE.match(lhs).group()
    kind, dims = declaration(source, name)
    selects = 0
    rest = lhs[len(name):].strip()
    while rest.startswith("["):
        close = matching(rest, 0)
        if top_level(rest, 1, close, lambda text, i: text[i] == ":") < 0:
            selects += 1
        rest = rest[close + 1:].strip()
    vector = kind in ("logic", "wire", "reg", "bit")
    return vector, dims - selects <= 0


# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------
NON_LOGIC = [
    re.compile(r"^$"),
    re.compile(r"^(input|output|inout)\b"),
    re.compile(r"^(\(\*.*?\*\)\s*)?(logic|wire|reg|bit|int|integer|genvar)\b[^=]*;$"),
    re.compile(r"^(localparam|parameter)\b"),
    re.compile(r"^always(_ff|_comb|_latch)?\b[^;]*$"),
    re.compile(r"^(end|begin|endcase|end\s+else\s+begin|else\s+begin)(\s*:\s*\w+)?$"),
    re.compile(r"^for\s*\(.*\)\s*begin(\s*:\s*\w+)?$"),
    re.compile(r"^\.\w+\s*\(\s*\w*\s*\)\s*,?$"),
    re.compile(r"^\)\s*;?$"),
]
LHS_RE  = re.compile(r"^[A-Za-z_]\w*(?:\s*\[(?:[^\[\]]|\[[^\[\]]*\])*\])*")
CASE_RE = re.compile(r"^(?P<label>[^:;=]*?(?:\([^)]*\))?)\s*:\s*(?=[A-Za-z_])")


class Site:
    def __init__(self, file, kind, start, end, lhs=None):
        self.file  = file
        self.kind  = kind
        self.start = start
        self.end   = end
        self.lhs   = lhs
        self.label = None
        self.lines = []


def enclosing_block(source, line):
    for number in range(line - 1, 0, -1):
        code = strip_comment(source.lines[number - 1])
        match = re.match(r"^(always_comb|always_ff|always|assign|module|endmodule)\b", code)
        if match:
            return match.group(1)
    return None


def find_sites(source, name, added):
    sites = []
    consumed = set()
    for line in sorted(added):
        if line in consumed:
            continue
        code = strip_comment(source.lines[line - 1])
        base = source.offset(line)
        lead = base + len(source.lines[line - 1]) - len(source.lines[line - 1].lstrip())

        if code.startswith("assign "):
            end = statement_end(source.text, lead)
            operator = top_level(source.text, lead, end, is_assign_op)
            lhs = source.text[lead + 6:operator].strip()
            site = Site(name, "assign", operator + 1, end, lhs)

        elif re.match(r"^(end\s+)?(else\s+)?if\s*\(", code):
            open_paren = source.text.index("(", lead)
            close = matching(source.text, open_paren)
            end = close
            site = Site(name, "if", open_paren + 1, close)

        elif code.startswith(".") and "[" in code:
            open_paren = source.text.index("(", lead)
            close = matching(source.text, open_paren)
            end = close
            site = Site(name, "connection", open_paren + 1, close)

        elif any(pattern.match(code) for pattern in NON_LOGIC):
            continue

        else:
            label = None
            statement = lead
            lhs_match = LHS_RE.match(code)
            after = code[lhs_match.end():].lstrip() if lhs_match else ""
            if not (lhs_match and (after.startswith("<=") or (after.startswith("=") and not after.startswith("==")))):
                case_match = CASE_RE.match(code)
                if not case_match or case_match.group("label").strip() in ("default", ""):
                    raise CheckError(f"{name}:{line}: added line not understood: {code}")
                label = (lead, lead + len(case_match.group("label")))
                statement = lead + case_match.end()
            end = statement_end(source.text, statement)
            operator = top_level(source.text, statement, end, lambda text, i: is_nba_op(text, i) or is_assign_op(text, i))
            if operator < 0:
                raise CheckError(f"{name}:{line}: added line not understood: {code}")
            lhs = source.text[statement:operator].strip()
            blocking = source.text[operator] == "="
            if blocking and enclosing_block(source, line) != "always_comb":
                raise CheckError(f"{name}:{line}: blocking assignment outside always_comb: {code}")
            site = Site(name, "case" if label else ("comb" if blocking else "nba"),
                        operator + (1 if blocking else 2), end, lhs)
            site.label = label

        last = source.line_of(end)
        consumed.update(range(line, last + 1))
        site.lines = list(range(line, last + 1))
        sites.append(site)
    return sites


# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
class Mutant:
    def __init__(self, file, line, change, start, end, replacement):
        self.file        = file
        self.line        = line
        self.change      = change
        self.start       = start
        self.end         = end
        self.replacement = replacement
        self.verdict     = None
        self.run         = ""
        self.reason      = ""
        self.seconds     = 0.0

    @property
    def location(self):
        return f"{self.file}:{self.line}"

    @property
    def key(self):
        return (self.location, self.change)


CONSTANT_RE = re.compile(r"^(\d*'[sS]?[bBhHdD][0-9a-fA-F_]+|'[01])$")


def whole_replacements(expression, single_bit):
    if single_bit:
        candidates = [("1'b0", "-> 1'b0"), ("1'b1", "-> 1'b1"), (f"~({expression})", "inverted")]
    else:
        candidates = [("'0", "-> '0"), ("'1", "-> '1"), (f"~({expression})", "inverted")]
    if CONSTANT_RE.match(expression):
        value = expression.split("'")[-1].lstrip("bBhHdD").replace("_", "")
        zero = value != "" and int(value, 16) == 0
        candidates = [candidates[1] if zero else candidates[0]]
    return candidates


def site_mutants(source, site, added, swaps):
    mutants = []
    text = source.text
    expression = text[site.start:site.end].strip()
    first = site.start + len(text[site.start:site.end]) - len(text[site.start:site.end].lstrip())
    last = first + len(expression)

    def on_added(offset):
        return source.line_of(offset) in added

    def add(change, start, end, replacement, offset):
        mutants.append(Mutant(site.file, source.line_of(offset), change, start, end, replacement))

    whole = all(line in added for line in site.lines)
    if site.kind == "if" and whole:
        for replacement, change in [("1'b0", "condition -> 1'b0"), ("1'b1", "condition -> 1'b1"),
                                    (f"!({expression})", "condition inverted")]:
            add(change, first, last, replacement, first)
    elif site.kind in ("assign", "nba", "comb", "case") and whole:
        vector, single_bit = lhs_shape(source, site.lhs)
        if vector:
            for replacement, change in whole_replacements(expression, single_bit):
                add(f"{site.lhs} {change}", first, last, replacement, first)

    for offset, token in operators(text, first, last):
        if on_added(offset):
            swap = OPERATOR_SWAPS[token]
            change = f"'{token}' dropped" if swap == "" else f"'{token}' -> '{swap}'"
            add(f"{change} at column {source.column_of(offset)}", offset, offset + len(token), swap, offset)

    for at, end, replacement, change in index_mutations(text, first, last):
        if on_added(at):
            add(f"{change} at column {source.column_of(at)}", at, end, replacement, at)

    regions = [(first, last)]
    if site.label:
        regions.append(site.label)
    for start, end in regions:
        for offset, word in identifiers(text, start, end):
            if word in swaps and on_added(offset):
                add(f"{word} -> {swaps[word]} at column {source.column_of(offset)}",
                    offset, offset + len(word), swaps[word], offset)
    return mutants


def change_blocks(hunk, first_line):
    blocks = []
    removed, added = [], []
    line = first_line
    for tag, text in hunk.body + [(" ", None)]:
        if tag == "-":
            removed.append(text)
            continue
        if tag == "+":
            added.append(line)
            line += 1
            continue
        if removed and added:
            blocks.append((removed, added))
        removed, added = [], []
        line += 1
    return blocks


def revert_mutant(source, name, removed, added_lines):
    start = source.offset(added_lines[0])
    end = source.offset(added_lines[-1]) + len(source.lines[added_lines[-1] - 1])
    return Mutant(name, added_lines[0], "reverted to 1.2", start, end, "\n".join(removed))


def new_constants(hunks):
    """Each constant that the patch adds, paired with the next one of its type."""
    groups = {}
    for hunk in hunks:
        for tag, text in hunk.body:
            match = re.match(r"^\s*localparam\s+(.*?)\b([A-Z][A-Z0-9_]*)\s*=", text)
            if tag == "+" and match:
                groups.setdefault(" ".join(match.group(1).split()), []).append(match.group(2))
    swaps = {}
    for names in groups.values():
        if len(names) > 1:
            swaps.update({name: names[(i + 1) % len(names)] for i, name in enumerate(names)})
    return swaps


def build_mutants(hunks, rtl_dir):
    swaps = new_constants(hunks)
    sources = {}
    added = {}
    blocks = {}
    for hunk in hunks:
        name = Path(hunk.path).name
        if name not in sources:
            path = rtl_dir / name
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            sources[name] = Source(path)
        first = locate_hunk(sources[name], hunk)
        line = first
        for tag, text in hunk.body:
            if tag == "+":
                added.setdefault(name, set()).add(line)
            if tag != "-":
                line += 1
        blocks.setdefault(name, []).extend(change_blocks(hunk, first))

    mutants = []
    site_count = 0
    for name in sources:
        source = sources[name]
        sites = find_sites(source, name, added.get(name, set()))
        site_count += len(sites)
        for site in sites:
            mutants.extend(site_mutants(source, site, added[name], swaps))
        logic_lines = {line for site in sites if site.kind != "connection" for line in site.lines}
        for removed, added_lines in blocks.get(name, []):
            if all(line in logic_lines for line in added_lines):
                mutants.append(revert_mutant(source, name, removed, added_lines))

    unique = []
    seen = set()
    for mutant in sorted(mutants, key=lambda m: (list(sources).index(m.file), m.start, m.change)):
        text = sources[mutant.file].text
        mutated = text[:mutant.start] + mutant.replacement + text[mutant.end:]
        if mutated == text or (mutant.file, mutated) in seen:
            continue
        seen.add((mutant.file, mutated))
        mutant.text = mutated
        unique.append(mutant)
    for number, mutant in enumerate(unique, 1):
        mutant.number = number
        mutant.snippet = mutated_line(sources[mutant.file], mutant)
    return unique, site_count, sum(len(lines) for lines in added.values())


def mutated_line(source, mutant):
    line_start = source.offset(source.line_of(mutant.start))
    line_end = source.text.find("\n", mutant.end)
    line_end = len(source.text) if line_end < 0 else line_end
    text = source.text[line_start:mutant.start] + mutant.replacement + source.text[mutant.end:line_end]
    return " ".join(text.split())


# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------
def bench_runs(design_json):
    try:
        design = json.loads(design_json.read_text())
        entries = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{design_json}: no bench plusargs ({error})")
    if not entries:
        raise CheckError(f"{design_json}: bench plusargs are empty")
    runs = []
    for entry in entries:
        words = entry.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(tests) != 1 or not tests[0]:
            raise CheckError(f"{design_json}: plusargs entry without one +test=: {entry}")
        runs.append((entry, tests[0], " ".join(word for word in words if not word.startswith("+test="))))
    return runs


def weakened_json(design_json, test, out):
    design = json.loads(design_json.read_text())
    entries = []
    dropped = False
    for entry in design["bench"]["plusargs"]:
        words = []
        for word in entry.split():
            if word.startswith("+test="):
                names = word[len("+test="):].split(",")
                dropped |= test in names
                names = [name for name in names if name != test]
                if not names:
                    words = None
                    break
                word = "+test=" + ",".join(names)
            words.append(word)
        if words:
            entries.append(" ".join(words))
    if not dropped:
        raise CheckError(f"{design_json}: no run named {test} to drop")
    design["bench"]["plusargs"] = entries
    out.write_text(json.dumps(design, indent=2) + "\n")
    return out


ACTIVE = set()
ACTIVE_LOCK = threading.Lock()


def run_make(command, log, timeout):
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=REPO, stdout=output, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, env=environment, start_new_session=True)
        with ACTIVE_LOCK:
            ACTIVE.add(process.pid)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop_group(process)
            return None
        finally:
            with ACTIVE_LOCK:
                ACTIVE.discard(process.pid)


def stop_group(process):
    try:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait(timeout=10)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
    except ProcessLookupError:
        pass


def run_name(entry):
    return re.sub(r"[^\w,=.-]+", "_", entry.lstrip("+").replace(" +", ","))


def snapshot(source, copy):
    """Copies the RTL, testbench and design description that the runs read."""
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source / "rtl", copy / "rtl")
    (copy / "tb").mkdir()
    names = ["design.json", "tb/flt_model.sv", "tb/flt_tb.sv"]
    for name in names:
        shutil.copy2(source / name, copy / name)
    names += [f"rtl/{path.name}" for path in (source / "rtl").iterdir()]
    changed = [name for name in names if not (copy / name).is_file()
               or not filecmp.cmp(source / name, copy / name, shallow=False)]
    if changed or len(list((copy / "rtl").iterdir())) != len(list((source / "rtl").iterdir())):
        raise CheckError(f"{source} changed while it was copied ({', '.join(changed) or 'rtl/'})")
    return copy


def prepare_tree(folder, rtl_dir, files_list, mutant=None):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl_dir, folder / "rtl")
    if mutant:
        (folder / "rtl" / mutant.file).write_text(mutant.text)
    entries = []
    for line in files_list.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        entries.append(str((folder / "rtl" / Path(line.strip()).name).resolve()))
    (folder / "files.f").write_text("\n".join(entries) + "\n")
    (folder / "logs").mkdir()


def bench_command(build, files, design_json, source, test, args):
    tb_files = f"{source}/tb/flt_model.sv {source}/tb/flt_tb.sv"
    return ["make", "--no-print-directory", f"BUILD={build}", f"TB_RTL_LIST={files}",
            f"DESIGN_JSON={design_json}", f"TB_FILES={tb_files}", "bench-one", f"TEST={test}", f"ARGS={args}"]


def judge_run(build, test, status):
    """Returns pass, fail, invalid or time-out, and a line that tells why."""
    if status is None:
        return "time-out", ""
    log = build / "tb" / f"{test}.log"
    if not log.is_file():
        build_log = build / "tb" / "build.log"
        if status != 0 and build_log.is_file() and build_log.stat().st_size > 0:
            tail = [line for line in build_log.read_text(errors="replace").splitlines() if line.strip()]
            return "invalid", tail[-1] if tail else ""
        raise CheckError(f"no simulation log in {build / 'tb'} (make exit {status})")
    lines = log.read_text(errors="replace").splitlines()
    own = [line for line in lines if not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line), "")
    if status == 0 and own and own[-1] == "BENCH PASS" and not failure:
        return "pass", ""
    if failure:
        return "fail", failure.strip()
    return "fail", (own[-1].strip() if own else "empty log") + f" (exit {status})"


def run_mutant(mutant, context):
    folder = context["work"] / f"{mutant.number:03d}"
    prepare_tree(folder, context["rtl"], context["files_list"], mutant)
    build = (folder / "build").resolve()
    files = (folder / "files.f").resolve()
    start = time.monotonic()
    mutant.verdict = "survived"
    for entry, test, args in context["runs"]:
        log = build / "tb" / f"{test}.log"
        if log.exists():
            log.unlink()
        command = bench_command(build, files, context["design_json"], context["source"], test, args)
        status = run_make(command, folder / "logs" / f"{run_name(entry)}.log", context["timeout"])
        result, reason = judge_run(build, test, status)
        if result == "pass":
            continue
        mutant.verdict = {"fail": "killed", "invalid": "invalid", "time-out": "time-out"}[result]
        mutant.run = entry
        mutant.reason = reason
        break
    mutant.seconds = time.monotonic() - start
    shutil.rmtree(build / "tb" / "obj", ignore_errors=True)
    return mutant


def run_baseline(context, pool):
    """Every run on the unmutated copy, each in its own folder, must pass."""
    folder = context["work"] / "base"
    prepare_tree(folder, context["rtl"], context["files_list"])
    files = (folder / "files.f").resolve()

    def one(index):
        entry, test, args = context["runs"][index]
        build = (folder / f"build_{index:02d}").resolve()
        command = bench_command(build, files, context["design_json"], context["source"], test, args)
        status = run_make(command, folder / "logs" / f"{run_name(entry)}.log", context["timeout"])
        return entry, judge_run(build, test, status)

    failures = [f"{entry}: {result} {reason}".strip()
                for entry, (result, reason) in pool.map(one, range(len(context["runs"])))
                if result != "pass"]
    if failures:
        raise CheckError("the unmutated copy fails the bench, so no mutant can be judged:\n  "
                         + "\n  ".join(failures))


# ------------------------------------------------------------------------------
# Equivalent mutants
# ------------------------------------------------------------------------------
def read_equivalents(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|", 2)]
        if len(fields) != 3 or not all(fields):
            raise CheckError(f"{path}:{number}: expected 'file:line | change | reason'")
        entries[(fields[0], fields[1])] = fields[2]
    return entries


# ------------------------------------------------------------------------------
# CPUs
# ------------------------------------------------------------------------------
def idle_cpus(count):
    """The COUNT least busy CPUs of this process's set, over half a second."""
    def sample():
        idle = {}
        for line in Path("/proc/stat").read_text().splitlines():
            match = re.match(r"^cpu(\d+)\s+(.*)$", line)
            if match:
                values = [int(value) for value in match.group(2).split()]
                idle[int(match.group(1))] = (values[3] + values[4], sum(values))
        return idle

    allowed = sorted(os.sched_getaffinity(0))
    if len(allowed) <= count:
        return set(allowed)
    before = sample()
    time.sleep(0.5)
    after = sample()

    def busy(cpu):
        idle = after[cpu][0] - before[cpu][0]
        total = after[cpu][1] - before[cpu][1]
        return 1.0 - idle / total if total else 0.0

    return set(sorted(allowed, key=busy)[:count])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def write_report(path, mutants, context, summary):
    rows = []
    for mutant in mutants:
        run = mutant.run if mutant.verdict in ("killed", "invalid", "time-out") else ""
        rows.append((f"{mutant.number:03d}", mutant.location, mutant.change, mutant.verdict, f"{mutant.seconds:.0f}", run))
    header = ("No.", "Location", "Change", "Verdict", "Seconds", "Run")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]

    def format_row(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    lines = [
        "Mutants of the new logic of release 1.3",
        "",
        f"Patch            {context['patch']} (sha256 {context['patch_sha256'][:16]})",
        f"Patched copy     {context['origin']}, run from a copy in {context['source']}",
        f"Bench            {context['design_json']} ({len(context['runs'])} runs)",
        f"Equivalent list  {context['equivalent_path']}",
        f"Selection        {', '.join(context['select']) if context['select'] else 'every mutant'}",
        f"Bench weakened   {'run ' + context['drop_test'] + ' left out' if context['drop_test'] else 'no'}",
        f"Added lines      {summary['added']} in the patch, {summary['sites']} statements with logic",
        "Not mutated      declarations, port lists, plain port connections, localparam values, loop headers",
        f"Parallel runs    {context['jobs']} on CPUs {','.join(str(cpu) for cpu in sorted(context['cpus']))}",
        f"Run time         {summary['seconds']:.0f} s",
        "",
        f"Mutants          {summary['total']}",
        f"Killed           {summary['killed']}",
        f"Survived         {summary['survived']} ({summary['equivalent']} listed as equivalent)",
        f"Invalid          {summary['invalid']}",
        f"Time-outs        {summary['timeout']}",
        "",
        format_row(header),
        format_row(tuple("-" * width for width in widths)),
    ]
    lines += [format_row(row) for row in rows]

    lines += ["", "Mutated lines", ""]
    for mutant in mutants:
        lines.append(f"{mutant.number:03d}  {mutant.location}  {mutant.snippet}")
        if mutant.reason:
            lines.append(f"     {mutant.verdict}: {mutant.reason}")
    path.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", default="eco/eco2_rtl.patch", help="patch whose added lines are mutated")
    parser.add_argument("--source", default="build/eco2/src", help="patched copy with rtl/, tb/ and design.json")
    parser.add_argument("--design-json", help="bench runs (default: design.json of the patched copy)")
    parser.add_argument("--drop-test", metavar="NAME", help="weaken the bench by leaving out the run NAME")
    parser.add_argument("--work", default="build/eco2_mutants", help="scratch folders and report")
    parser.add_argument("--equivalent", default="tests/eco2_mutants_equivalent.txt", help="list of equivalent mutants")
    parser.add_argument("--select", metavar="FILE[:LINE]", action="append",
                        help="mutate only this RTL file or line (repeatable)")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"parallel simulations, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds allowed for one bench run")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    options = parser.parse_args()

    started = time.monotonic()
    os.chdir(REPO)
    if not 1 <= options.jobs <= MAX_JOBS:
        raise CheckError(f"--jobs must lie between 1 and {MAX_JOBS}")

    source = Path(options.source)
    patch = Path(options.patch)
    work = Path(options.work)
    for path in (patch, source / "rtl" / "files.f", source / "design.json",
                 source / "tb" / "flt_tb.sv", source / "tb" / "flt_model.sv"):
        if not path.is_file():
            raise CheckError(f"{path} is missing")

    # Work from a copy of the patched sources, since make eco2-source
    # rebuilds them in place and would change them under a running check.
    if not options.list:
        work.mkdir(parents=True, exist_ok=True)
        for folder in [*work.glob("[0-9][0-9][0-9]"), work / "base"]:
            shutil.rmtree(folder, ignore_errors=True)
        source = snapshot(source, work / "src")

    patch_bytes = patch.read_bytes()
    hunks = read_patch(patch, patch_bytes.decode())
    mutants, sites, added = build_mutants(hunks, source / "rtl")
    if options.select:
        def selected(mutant, choice):
            return choice in (mutant.file, mutant.location)

        unknown = [choice for choice in options.select if not any(selected(mutant, choice) for mutant in mutants)]
        if unknown:
            raise CheckError(f"no mutants in {', '.join(unknown)}")
        mutants = [mutant for mutant in mutants if any(selected(mutant, choice) for choice in options.select)]
    if not mutants:
        raise CheckError(f"{patch}: no mutants")
    equivalents = read_equivalents(Path(options.equivalent))

    if options.list:
        for mutant in mutants:
            print(f"{mutant.number:03d}  {mutant.location:24}  {mutant.change}")
            print(f"     {mutant.snippet}")
        print(f"{len(mutants)} mutants from {sites} statements")
        return 0

    design_json = Path(options.design_json) if options.design_json else source / "design.json"
    if options.drop_test:
        design_json = weakened_json(design_json, options.drop_test, work / "design.json")

    # Pin the run to as many CPUs as simulations, since each simulation
    # starts several threads of its own.
    cpus = idle_cpus(options.jobs)
    os.sched_setaffinity(0, cpus)
    context = {
        "patch": patch, "patch_sha256": hashlib.sha256(patch_bytes).hexdigest(),
        "source": source, "origin": options.source, "rtl": source / "rtl", "files_list": source / "rtl" / "files.f",
        "design_json": design_json, "runs": bench_runs(design_json), "work": work, "timeout": options.timeout,
        "jobs": options.jobs, "cpus": cpus, "equivalent_path": options.equivalent,
        "select": options.select, "drop_test": options.drop_test,
    }
    print(f"eco2 mutants: {len(mutants)} mutants from {sites} statements, {len(context['runs'])} bench runs, "
          f"{options.jobs} parallel on CPUs {','.join(str(cpu) for cpu in sorted(cpus))}", flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        run_baseline(context, pool)
        print("eco2 mutants: the unmutated copy passes every run", flush=True)
        futures = [pool.submit(run_mutant, mutant, context) for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            mutant = future.result()
            print(f"  {mutant.number:03d}  {mutant.location:30}  {mutant.verdict:9} {mutant.seconds:4.0f} s  {mutant.run}",
                  flush=True)

    problems = []
    for mutant in mutants:
        reason = equivalents.get(mutant.key)
        if reason is None:
            continue
        if mutant.verdict == "survived":
            mutant.verdict = "equivalent"
            mutant.reason = reason
        else:
            problems.append(f"{mutant.location} {mutant.change} is listed as equivalent but was {mutant.verdict}")
    if not options.select:
        known = {mutant.key for mutant in mutants}
        problems += [f"{location} {change} is listed as equivalent but is no mutant of this patch"
                     for location, change in equivalents if (location, change) not in known]

    verdicts = [mutant.verdict for mutant in mutants]
    summary = {
        "added": added, "sites": sites, "total": len(mutants),
        "killed": verdicts.count("killed"), "survived": verdicts.count("survived") + verdicts.count("equivalent"),
        "equivalent": verdicts.count("equivalent"), "invalid": verdicts.count("invalid"),
        "timeout": verdicts.count("time-out"), "seconds": time.monotonic() - started,
    }
    report = work / "report.txt"
    write_report(report, mutants, context, summary)

    print(f"eco2 mutants: report in {report}")
    for key in ("total", "killed", "survived", "invalid"):
        print(f"FIGURE eco2_mutants_{key} {summary[key]}")
    print(f"FIGURE eco2_mutants_equivalent {summary['equivalent']}")
    print(f"FIGURE eco2_mutants_seconds {summary['seconds']:.0f}")

    for mutant in mutants:
        if mutant.verdict == "survived":
            problems.append(f"{mutant.location} {mutant.change} survived: {mutant.snippet}")
        elif mutant.verdict == "time-out":
            problems.append(f"{mutant.location} {mutant.change} timed out in {mutant.run}, so it is undecided")
    for problem in problems:
        print(f"eco2 mutants: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"eco2 mutants: {error}", file=sys.stderr)
        sys.exit(1)
    except KeyboardInterrupt:
        with ACTIVE_LOCK:
            for pid in ACTIVE:
                try:
                    os.killpg(pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
        sys.exit(1)
