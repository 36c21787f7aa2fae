#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py   Functional patch from a resynthesized netlist
# ==============================================================================
"""Writes the edits that turn a placed netlist into a resynthesized one.

Both netlists are simulated on the same random values of their inputs,
register outputs and macro outputs, which pair by name. A register input,
macro input or output port whose values differ is a changed end.

A new net whose values equal those of a placed net once the registers that
the new RTL adds are cleared is that placed net modified. At the first such
nets on each path, the new logic is built beside the placed net and takes
its loads. Ends that this does not mend get their whole fan-in cone from the
new netlist. A copy stops at any net whose values equal those of a placed
net, which is then reused. The equivalence check proves the result, so a
reused net that only looked equal is caught there.

A change that only a rare input value shows, such as a new counter's
clear by its index, goes unseen on random values. Each line of
--force-file names register values that a share of the words then holds
in every netlist, so that the change shows.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys

import numpy as np

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
BUS_RE = re.compile(r'^\s*bus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
DIR_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNC_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
SEQ_RE = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as lib:
            for line in lib:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line) or BUS_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIR_RE.match(line)
                if match and pin is not None:
                    cell.direction.setdefault(pin, match.group(1))
                    continue
                match = FUNC_RE.match(line)
                if match and pin is not None:
                    cell.function.setdefault(pin, match.group(1))
                    continue
                if SEQ_RE.match(line):
                    cell.sequential = True
    return cells


TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function to a nested tuple: ('var', pin), ('const', v), (op, ...)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ValueError('cannot read function "%s"' % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == ' ':
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expr_or()
            if take() != ')':
                raise ValueError('unbalanced function "%s"' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term_and():
        node = primary()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                node = ('and', node, primary())
            elif token is not None and token not in ('+', '|', '^', ')'):
                node = ('and', node, primary())
            else:
                return node

    def term_xor():
        node = term_and()
        while peek() == '^':
            take()
            node = ('xor', node, term_and())
        return node

    def expr_or():
        node = term_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, term_xor())
        return node

    tree = expr_or()
    if index[0] != len(tokens):
        raise ValueError('trailing text in function "%s"' % text)
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return ones if tree[1] else np.zeros_like(ones)
    if kind == 'not':
        return ~evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def inputs_of(tree, found):
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] != 'const':
        for child in tree[1:]:
            inputs_of(child, found)
    return found


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
WORD_RE = re.compile(r'\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+\'[bh][0-9a-fA-FxXzZ]+|[(){},.;:\[\]=])')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+\[', '[', name)


class Netlist:
    def __init__(self, path, top):
        self.inputs = []
        self.outputs = []
        self.instances = {}   # name -> (cell, {pin: net})
        self.read(path, top)

    def read(self, path, top):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        match = re.search(r'\bmodule\s+%s\b' % re.escape(top), text)
        if not match:
            raise SystemExit('%s: no module %s' % (path, top))
        body = text[match.end():text.index('endmodule', match.end())]
        statements = body.split(';')
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output'):
                self.declare(head, statement[len(head):])
            elif head in ('wire', 'inout', 'reg'):
                continue
            elif head == 'assign':
                raise SystemExit('%s: assign statements are not read: %s' % (path, statement[:80]))
            else:
                self.instance(statement)

    def declare(self, kind, text):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', text, re.S)
        names = match.group(3) if match else text
        for name in names.split(','):
            name = clean(name)
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == 'input' else self.outputs).extend(bits)

    def instance(self, statement):
        match = re.match(r'(%s)\s+(%s)\s*\((.*)\)\s*$' % (IDENT, IDENT), statement, re.S)
        if not match:
            raise SystemExit('cannot read statement: %s' % statement[:120])
        cell, name, ports = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r'\.\s*(%s)\s*\(\s*(.*?)\s*\)\s*(?:,|$)' % IDENT, ports, re.S):
            pin, value = clean(pin_match.group(1)), pin_match.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                items = [item for item in value.strip('{}').split(',')]
                items = [self.net(item) for item in items]
                width = len(items)
                for position, net in enumerate(items):
                    pins['%s[%d]' % (pin, width - 1 - position)] = net
            else:
                pins[pin] = self.net(value)
        self.instances[name] = (cell, pins)

    @staticmethod
    def net(text):
        text = text.strip()
        if re.fullmatch(r"1'b0|1'h0", text):
            return '<0>'
        if re.fullmatch(r"1'b1|1'h1", text):
            return '<1>'
        if "'" in text:
            raise SystemExit('wide constant in a connection: %s' % text)
        return clean(text)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def register_name(name):
    """Register names lose synthesis's cell suffix ($_DFF_P_, $_DFFE_PP_ ..)."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


# Groups of forced register values, one group for each --force, each held by
# an equal share of the words after the first share.
FORCES = []
FORCED = set()


def parse_force(text):
    pairs = []
    for item in text.split(','):
        match = re.fullmatch(r'\s*([^=\s]+)\s*=\s*(0x[0-9a-fA-F]+|\d+)(?:/(0x[0-9a-fA-F]+|\d+))?\s*', item)
        if not match:
            raise SystemExit('--force item not understood: %s' % item)
        mask = int(match.group(3), 0) if match.group(3) else None
        pairs.append((match.group(1), int(match.group(2), 0), mask))
    return pairs


def forced_bits(register, words):
    """(first word, end word, bit) for each group that forces a register bit."""
    found = []
    match = re.fullmatch(r'(.*)\[(\d+)\]', register)
    base, index = (match.group(1), int(match.group(2))) if match else (register, 0)
    share = words // (len(FORCES) + 1)
    for group, pairs in enumerate(FORCES, start=1):
        for name, value, mask in pairs:
            if name == base and (mask is None or (mask >> index) & 1):
                found.append((group * share, (group + 1) * share, (value >> index) & 1))
                FORCED.add(name)
    return found


def random_word(key, words, seed):
    digest = hashlib.sha256(('%d:%s' % (seed, key)).encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], 'little'))
    return generator.integers(0, 2**63, size=words, dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, size=words, dtype=np.uint64)


class Model:
    """The nets of one netlist with their simulated values."""

    def __init__(self, netlist, cells, words, seed, macros, cleared=()):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.value = {'<0>': np.zeros(words, dtype=np.uint64), '<1>': self.ones.copy()}
        self.driver = {}          # net -> (instance, pin)
        self.kind = {}            # instance -> gate, register, gate_clock, macro, other
        self.tree = {}
        unknown = set()
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell_name in macros:
                self.kind[name] = 'macro'
            elif cell is None:
                if pins:
                    unknown.add(cell_name)
                continue
            elif cell_name.startswith('ICG'):
                self.kind[name] = 'gate_clock'
            elif cell.sequential:
                self.kind[name] = 'register'
            elif any(cell.direction.get(pin) == 'output' for pin in pins):
                self.kind[name] = 'gate'
            else:
                self.kind[name] = 'other'
            for pin, net in pins.items():
                direction = self.direction(cell_name, pin, macros)
                if direction == 'output' and net not in ('<0>', '<1>'):
                    if net in self.driver:
                        raise SystemExit('net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
        if unknown:
            raise SystemExit('cells without a Liberty view: %s' % ' '.join(sorted(unknown)[:10]))
        for port in netlist.inputs:
            self.value[port] = random_word('port:' + port, words, seed)
        for name, kind in self.kind.items():
            cell_name, pins = netlist.instances[name]
            if kind in ('register', 'macro', 'gate_clock'):
                for pin, net in pins.items():
                    if self.direction(cell_name, pin, macros) == 'output':
                        key = '%s:%s:%s' % (kind, register_name(name), pin)
                        self.value[net] = random_word(key, words, seed)
                        if kind == 'register':
                            for first, end, bit in forced_bits(register_name(name), words):
                                stored = bit ^ pin.startswith('QN')
                                self.value[net][first:end] = np.uint64(0xFFFFFFFFFFFFFFFF) if stored else np.uint64(0)
                        if kind == 'register' and register_name(name) in cleared:
                            # a cleared register stores 0, which QN shows as 1
                            self.value[net] = self.ones.copy() if pin.startswith('QN') else \
                                np.zeros(words, dtype=np.uint64)
        self.macros = macros
        self.simulate()

    def direction(self, cell_name, pin, macros):
        if cell_name in macros:
            base = pin.split('[')[0]
            return macros[cell_name].get(base, 'input')
        return self.cells[cell_name].direction.get(pin.split('[')[0], 'input')

    def gate_tree(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.tree:
            self.tree[key] = parse_function(self.cells[cell_name].function[pin])
        return self.tree[key]

    def simulate(self):
        sys.setrecursionlimit(100000)
        self.order = []
        state = {}
        for net in list(self.driver):
            if net in self.value:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.value:
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise SystemExit('net %s has no driver' % current)
                name, pin = self.driver[current]
                cell_name, pins = self.netlist.instances[name]
                tree = self.gate_tree(cell_name, pin)
                needed = [pins.get(variable) for variable in inputs_of(tree, set())]
                if None in needed:
                    raise SystemExit('%s (%s) has an open input' % (name, cell_name))
                missing = [other for other in needed if other not in self.value]
                if missing:
                    if state.get(current) == 'open':
                        raise SystemExit('combinational loop through %s' % current)
                    state[current] = 'open'
                    stack.extend(missing)
                    continue
                values = {variable: self.value[pins[variable]] for variable in inputs_of(tree, set())}
                self.value[current] = evaluate(tree, values, self.ones)
                self.order.append(current)
                stack.pop()

    def signature(self, net):
        return self.value[net].tobytes()


# ------------------------------------------------------------------------------
# Ends and cones
# ------------------------------------------------------------------------------
def ends(model):
    """Changed-end candidates: register and clock-gate inputs, macro inputs, output ports."""
    found = {}
    for name, kind in model.kind.items():
        cell_name, pins = model.netlist.instances[name]
        if kind == 'register':
            for pin in ('D',):
                if pin in pins:
                    found[('register', register_name(name), pin)] = pins[pin]
        elif kind == 'gate_clock':
            for pin in ('ENA',):
                if pin in pins:
                    found[('gate_clock', name, pin)] = pins[pin]
        elif kind == 'macro':
            for pin, net in pins.items():
                if model.direction(cell_name, pin, model.macros) == 'input' and not pin.startswith('clk'):
                    found[('macro', name, pin)] = net
    for port in model.netlist.outputs:
        found[('port', port, '')] = port
    return found


class Plain:
    """A netlist given as its parts, for the patched copy."""

    def __init__(self, inputs, outputs, instances):
        self.inputs = inputs
        self.outputs = outputs
        self.instances = instances


def ones_count(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


# ------------------------------------------------------------------------------
# Proof of a rebuilt input
# ------------------------------------------------------------------------------
def leaf_key(model, net):
    """The name under which the simulation gave a net its random values, so
    that both netlists share their registers, inputs and macro outputs."""
    if net in model.netlist.inputs:
        return 'port:' + net
    instance, pin = model.driver[net]
    kind = model.kind[instance]
    if kind in ('register', 'macro', 'gate_clock'):
        return '%s:%s:%s' % (kind, register_name(instance), pin)
    return None


def smt_cone(model, tag, net, symbols, leaves, lines):
    """Define a net of a model and its cone, down to leaves, in SMT-LIB."""
    stack = [net]
    while stack:
        current = stack[-1]
        if (tag, current) in symbols:
            stack.pop()
            continue
        if current in ('<0>', '<1>'):
            symbols[(tag, current)] = 'true' if current == '<1>' else 'false'
            stack.pop()
            continue
        key = leaf_key(model, current)
        if key is not None:
            if key not in leaves:
                leaves[key] = 'l%d' % len(leaves)
                lines.append('(declare-const %s Bool)' % leaves[key])
            symbols[(tag, current)] = leaves[key]
            stack.pop()
            continue
        instance, pin = model.driver[current]
        cell_name, pins = model.netlist.instances[instance]
        tree = model.gate_tree(cell_name, pin)
        missing = [pins[variable] for variable in inputs_of(tree, set()) if (tag, pins[variable]) not in symbols]
        if missing:
            stack.extend(missing)
            continue

        def expression(node):
            if node[0] == 'var':
                return symbols[(tag, pins[node[1]])]
            if node[0] == 'const':
                return 'true' if node[1] else 'false'
            if node[0] == 'not':
                return '(not %s)' % expression(node[1])
            return '(%s %s %s)' % (node[0], expression(node[1]), expression(node[2]))
        symbol = '%s%d' % (tag, len(symbols))
        lines.append('(define-fun %s () Bool %s)' % (symbol, expression(tree)))
        symbols[(tag, current)] = symbol
        stack.pop()
    return symbols[(tag, net)]


def prove_and(new, net, placed, terms):
    """z3 decides whether the new netlist's net equals the AND of the placed
    nets (inverted where marked) for every value of the registers, inputs
    and macro outputs: 'proved', 'refuted' or what else it answered."""
    symbols, leaves, lines = {}, {}, ['(set-logic QF_UF)']
    target = smt_cone(new, 'n', net, symbols, leaves, lines)
    factors = []
    for placed_net, inverted in terms:
        symbol = smt_cone(placed, 'p', placed_net, symbols, leaves, lines)
        factors.append('(not %s)' % symbol if inverted else symbol)
    product = '(and %s)' % ' '.join(factors) if len(factors) > 1 else factors[0]
    lines.append('(assert (not (= %s %s)))' % (target, product))
    lines.append('(check-sat)')
    try:
        result = subprocess.run(['z3', '-in', '-smt2', '-T:600'], input='\n'.join(lines) + '\n',
                                capture_output=True, text=True, timeout=660)
    except FileNotFoundError:
        raise SystemExit('z3 is not installed, and an AND of placed nets cannot be proved')
    except subprocess.TimeoutExpired:
        return 'timeout'
    answer = result.stdout.strip()
    return {'unsat': 'proved', 'sat': 'refuted'}.get(answer, answer or result.stderr.strip() or 'no answer')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--placed', required=True, help='netlist of the placed database')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro', action='append', default=[],
                        help='NAME:OUTPUT[,OUTPUT..] for each macro')
    parser.add_argument('--words', type=int, default=256, help='64-bit words of random values')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--least', type=int, default=64,
                        help='fewest ones and zeros a net needs to be reused')
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--inserted', nargs='*', default=[],
                        help='output ports that layout rewires (scan outputs), left out')
    parser.add_argument('--reuse-inverted', metavar='CELL:IN:OUT', default='',
                        help='reuse a placed net whose values are the inverse, through this inverter')
    parser.add_argument('--deeper', action='store_true',
                        help='try the modified nets behind a frontier net that fails')
    parser.add_argument('--force-file', help='one --force group a line; # starts a comment')
    parser.add_argument('--copy-whole', metavar='REGEX',
                        help='added registers whose input cones are copied down to registers, reusing no gate')
    parser.add_argument('--and-of-placed', metavar='REGEX',
                        help='added registers whose input may be one AND gate of placed nets')
    parser.add_argument('--and-cells', nargs='+', metavar='CELL', default=[],
                        help='AND gates by number of inputs, two first, with inputs A, B, C, D, E and output Y')
    parser.add_argument('--and-test-drop-term', action='store_true',
                        help='failing case: prove each AND without its last term, which must be refuted')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if args.force_file:
        with open(args.force_file) as handle:
            for line in handle:
                line = line.split('#')[0].strip()
                if line:
                    FORCES.append(parse_force(line))
        if not FORCES:
            raise SystemExit('%s holds no group of forced values' % args.force_file)
    inverter, inverter_in, inverter_out = (args.reuse_inverted.split(':') + ['', ''])[:3]
    whole = re.compile(args.copy_whole) if args.copy_whole else None

    cells = read_liberty(args.liberty)
    macros = {}
    for entry in args.macro:
        name, outputs = entry.split(':')
        macros[name] = {output: 'output' for output in outputs.split(',')}
    total = args.words * 64

    placed_netlist = Netlist(args.placed, args.top)
    new_netlist = Netlist(args.new, args.top)
    placed = Model(placed_netlist, cells, args.words, args.seed, macros)
    new = Model(new_netlist, cells, args.words, args.seed, macros)
    missing = {name for pairs in FORCES for name, value, mask in pairs} - FORCED
    if missing:
        raise SystemExit('--force names no register of the netlists: %s' % ' '.join(sorted(missing)))
    placed_registers = {register_name(name): name for name, kind in placed.kind.items() if kind == 'register'}
    new_registers = {register_name(name): name for name, kind in new.kind.items() if kind == 'register'}
    added_registers = sorted(set(new_registers) - set(placed_registers))
    removed_registers = sorted(set(placed_registers) - set(new_registers))

    # The new netlist again, with the added registers cleared: where the
    # change is idle, its nets show which placed net each one modifies.
    idle = Model(new_netlist, cells, args.words, args.seed, macros, cleared=set(added_registers))

    def reusable_map(model, netlist):
        found = {}
        for net, value in model.value.items():
            if net in ('<0>', '<1>'):
                continue
            if net not in model.driver and net not in netlist.inputs:
                continue
            ones = ones_count(value)
            if ones < args.least or total - ones < args.least:
                continue
            found.setdefault(value.tobytes(), net)
        return found

    def changed_ends(model):
        model_ends = ends(model)
        found = []
        for key, net in sorted(ends(new).items()):
            kind, name, pin = key
            if kind == 'port' and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted):
                continue
            if kind == 'register':
                if name in removed_registers:
                    continue
                if key not in model_ends:
                    if name in added_registers:
                        continue
                    raise SystemExit('register %s is missing in the patched netlist' % name)
            elif key not in model_ends:
                raise SystemExit('end %s %s %s is missing in the placed netlist' % key)
            if model.value[model_ends[key]].tobytes() != new.value[net].tobytes():
                found.append(key)
        return found

    reusable = reusable_map(placed, placed_netlist)
    first_changed = changed_ends(placed)

    # ------------------------------------------------------------------
    # Cone copy, stopping at reusable nets
    # ------------------------------------------------------------------
    copies = {}        # new net -> net name in the patched netlist
    gates = []         # (instance, cell, {pin: net})
    flops = []         # [instance, cell, {pin: net}, connections]
    serial = [0]

    fresh_copies = {}

    def fresh_net(net):
        """A copy of a net's cone down to registers, inputs and macros,
        reusing no gate of the placed netlist."""
        if net in fresh_copies:
            return fresh_copies[net]
        if net in ('<0>', '<1>') or net in new.netlist.inputs:
            return net
        instance, pin = new.driver[net]
        if new.kind[instance] != 'gate':
            return patched_net(net)
        serial[0] += 1
        number = serial[0]
        fresh_copies[net] = '%snet_%d' % (args.prefix, number)
        cell_name, pins = new.netlist.instances[instance]
        connections = {}
        for other_pin, other_net in pins.items():
            if new.direction(cell_name, other_pin, macros) == 'output':
                connections[other_pin] = fresh_copies[net] if other_pin == pin else None
            else:
                connections[other_pin] = fresh_net(other_net)
        gates.append(('%scell_%d' % (args.prefix, number), cell_name, connections))
        return fresh_copies[net]

    def patched_net(net):
        if net in copies:
            return copies[net]
        if net in ('<0>', '<1>') or net in new.netlist.inputs:
            copies[net] = net
            return net
        value = new.value[net].tobytes()
        if value in reusable:
            copies[net] = reusable[value]
            return copies[net]
        inverse = (~new.value[net]).tobytes()
        if args.reuse_inverted and inverse in reusable:
            serial[0] += 1
            copies[net] = '%snet_%d' % (args.prefix, serial[0])
            gates.append(('%scell_%d' % (args.prefix, serial[0]), inverter,
                          {inverter_in: reusable[inverse], inverter_out: copies[net]}))
            return copies[net]
        instance, pin = new.driver[net]
        kind = new.kind[instance]
        if kind == 'register' and register_name(instance) in placed_registers:
            raise SystemExit('register output %s did not pair with the placed netlist' % net)
        if kind in ('macro', 'gate_clock'):
            raise SystemExit('output %s of %s did not pair with the placed netlist' % (pin, instance))
        serial[0] += 1
        number = serial[0]
        copies[net] = '%snet_%d' % (args.prefix, number)
        cell_name, pins = new.netlist.instances[instance]
        if kind == 'register':
            flops.append([instance, cell_name, pins])
            return copies[net]
        connections = {}
        for other_pin, other_net in pins.items():
            if new.direction(cell_name, other_pin, macros) == 'output':
                connections[other_pin] = copies[net] if other_pin == pin else None
            else:
                connections[other_pin] = patched_net(other_net)
        gates.append(('%scell_%d' % (args.prefix, number), cell_name, connections))
        return copies[net]

    # An added register's input that equals the AND of a few placed nets,
    # or of their inverses, is built as one AND gate. The nets are those that
    # are 1 wherever the input is, fewest ones first, taken while each takes
    # away ones; the result must equal the input on every simulated word.
    and_of = re.compile(args.and_of_placed) if args.and_of_placed else None
    and_found = {}
    and_verdicts = []

    def and_of_placed(net):
        if net in and_found:
            return and_found[net]
        and_found[net] = None
        target = new.value[net]
        wanted = ones_count(target)
        if wanted < args.least or total - wanted < args.least or not args.and_cells:
            return None
        supersets = []
        for placed_net, value in and_values.items():
            for inverted, candidate in ((False, value), (True, ~value)):
                if np.array_equal(candidate & target, target):
                    supersets.append((ones_count(candidate), placed_net, inverted, candidate))
        supersets.sort(key=lambda item: (item[0], item[1], item[2]))
        product, terms = placed.ones.copy(), []
        for count, placed_net, inverted, candidate in supersets:
            narrower = product & candidate
            if np.array_equal(narrower, product):
                continue
            product = narrower
            terms.append((placed_net, inverted))
            if np.array_equal(product, target) or len(terms) == len(args.and_cells) + 1:
                break
        if not np.array_equal(product, target) or not 2 <= len(terms) <= len(args.and_cells) + 1:
            return None
        # Equal values on the simulated words are no proof: z3 must show the
        # two equal for every state of the registers, or the cone is copied.
        proved = terms[:-1] if args.and_test_drop_term else terms
        verdict = prove_and(new, net, placed, proved)
        print('and of placed nets: %s = %s: %s' % (net, ' & '.join(('~' if inverted else '') + placed_net
                                                                  for placed_net, inverted in proved), verdict))
        and_verdicts.append(verdict)
        if verdict != 'proved':
            return None
        inputs = []
        for placed_net, inverted in terms:
            if inverted:
                if not args.reuse_inverted:
                    return None
                serial[0] += 1
                inverted_net = '%snet_%d' % (args.prefix, serial[0])
                gates.append(('%scell_%d' % (args.prefix, serial[0]), inverter,
                              {inverter_in: placed_net, inverter_out: inverted_net}))
                inputs.append(inverted_net)
            else:
                inputs.append(placed_net)
        serial[0] += 1
        and_found[net] = '%snet_%d' % (args.prefix, serial[0])
        connections = dict(zip('ABCDE', inputs))
        connections['Y'] = and_found[net]
        gates.append(('%scell_%d' % (args.prefix, serial[0]), args.and_cells[len(inputs) - 2], connections))
        return and_found[net]

    def finish_flops():
        done = 0
        while done < len(flops):
            if len(flops[done]) == 3:
                instance, cell_name, pins = flops[done]
                connections = {}
                for pin, net in pins.items():
                    if new.direction(cell_name, pin, macros) == 'output':
                        connections[pin] = copies[net]
                    elif pin == 'CLK':
                        connections[pin] = ('clock', net)
                    elif whole and whole.search(register_name(instance)):
                        connections[pin] = fresh_net(net)
                    elif pin == 'D' and and_of and and_of.search(register_name(instance)) and and_of_placed(net):
                        connections[pin] = and_of_placed(net)
                    else:
                        connections[pin] = patched_net(net)
                flops[done].append(connections)
            done += 1

    # ------------------------------------------------------------------
    # Substitution: a new net that equals a placed net while the change is
    # idle takes that net's loads, so the logic behind it is kept. Only the
    # first such nets on each path are taken.
    # ------------------------------------------------------------------
    modified = {}
    for net in new.driver:
        if new.kind[new.driver[net][0]] != 'gate':
            continue
        if new.value[net].tobytes() in reusable:
            continue
        before = idle.value[net].tobytes()
        if before in reusable:
            modified[net] = reusable[before]
    frontier = []
    for net, placed_net in sorted(modified.items()):
        instance, pin = new.driver[net]
        cell_name, pins = new.netlist.instances[instance]
        inputs = [other for other_pin, other in pins.items()
                  if new.direction(cell_name, other_pin, macros) != 'output']
        if not any(other in modified for other in inputs):
            frontier.append((net, placed_net))

    # Each substitution is tried on the placed netlist's values, and taken
    # only if it mends ends and changes no other.
    placed_ends = ends(placed)
    end_keys = {}
    for key, net in placed_ends.items():
        end_keys.setdefault(net, []).append(key)
    loads = {}
    for instance, kind in placed.kind.items():
        if kind != 'gate':
            continue
        cell_name, pins = placed_netlist.instances[instance]
        for pin, net in pins.items():
            if placed.direction(cell_name, pin, macros) != 'output':
                loads.setdefault(net, []).append(instance)
    rank = {net: position for position, net in enumerate(placed.order)}
    values = dict(placed.value)
    new_ends = ends(new)

    def resimulate(net, value):
        cone = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance in loads.get(current, ()):
                cell_name, pins = placed_netlist.instances[instance]
                for pin, other in pins.items():
                    if placed.direction(cell_name, pin, macros) == 'output' and other not in cone:
                        cone.add(other)
                        stack.append(other)
        overlay = {net: value}
        for other in sorted(cone, key=lambda item: rank.get(item, 0)):
            instance, pin = placed.driver[other]
            cell_name, pins = placed_netlist.instances[instance]
            tree = placed.gate_tree(cell_name, pin)
            inputs = {variable: overlay.get(pins[variable], values[pins[variable]])
                      for variable in inputs_of(tree, set())}
            overlay[other] = evaluate(tree, inputs, placed.ones)
        return overlay

    def judge(overlay):
        mended, broken = 0, 0
        for net, value in overlay.items():
            for key in end_keys.get(net, ()):
                if key not in new_ends:
                    continue
                if key[0] == 'port' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted):
                    continue
                wanted = new.value[new_ends[key]].tobytes()
                was, now = values[net].tobytes() == wanted, value.tobytes() == wanted
                mended += (now and not was)
                broken += (was and not now)
        return mended, broken

    # The placed nets that a copy of a new net would read. A substitution
    # whose copy reads the placed net it replaces, or a net behind it, would
    # close a loop.
    def reused_by(net, memo):
        if net in memo:
            return memo[net]
        memo[net] = set()
        if net in ('<0>', '<1>') or net in new.netlist.inputs:
            return memo[net]
        if net in copies:
            if not copies[net].startswith(args.prefix):
                memo[net] = {copies[net]}
                return memo[net]
        else:
            for value in (new.value[net], ~new.value[net]):
                if value.tobytes() in reusable:
                    memo[net] = {reusable[value.tobytes()]}
                    return memo[net]
        instance, pin = new.driver[net]
        if new.kind[instance] != 'gate':
            return memo[net]
        cell_name, pins = new.netlist.instances[instance]
        found = set()
        for other_pin, other in pins.items():
            if new.direction(cell_name, other_pin, macros) != 'output':
                found |= reused_by(other, memo)
        memo[net] = found
        return found

    # A frontier net can fail where the placed net it equals has loads that
    # the change leaves alone, and a late one can pull a large cone. With
    # --deeper, every modified net is tried in netlist order, so the nets
    # nearest the change come first, unless a taken net feeds it.
    moves = []
    if not args.deeper:
        for net, placed_net in frontier:
            overlay = resimulate(placed_net, new.value[net])
            mended, broken = judge(overlay)
            if mended and not broken:
                values.update(overlay)
                moves.append((placed_net, patched_net(net)))
    else:
        taken = set()
        new_rank = {net: position for position, net in enumerate(new.order)}
        for net in sorted(modified, key=lambda item: new_rank.get(item, 0)):
            instance, pin = new.driver[net]
            cell_name, pins = new.netlist.instances[instance]
            inputs = [other for other_pin, other in pins.items()
                      if new.direction(cell_name, other_pin, macros) != 'output']
            if any(other in taken for other in inputs):
                taken.add(net)
                continue
            placed_net = modified[net]
            overlay = resimulate(placed_net, new.value[net])
            if reused_by(net, {}) & set(overlay):
                continue
            mended, broken = judge(overlay)
            if mended and not broken:
                values.update(overlay)
                moves.append((placed_net, patched_net(net)))
                taken.add(net)

    def patched_model():
        instances = dict(placed_netlist.instances)
        new_names = set()
        for instance, cell_name, connections in gates:
            instances[instance] = (cell_name, {p: n for p, n in connections.items() if n is not None})
            new_names.add(instance)
        for flop in flops:
            instance, cell_name, pins = flop[:3]
            if len(flop) > 3:
                connections = {p: n for p, n in flop[3].items() if p != 'CLK'}
            else:
                connections = {p: copies[n] for p, n in pins.items()
                               if new.direction(cell_name, p, macros) == 'output'}
            instances[instance] = (cell_name, connections)
            new_names.add(instance)
        moved = dict(moves)
        for name, (cell_name, pins) in list(instances.items()):
            if name in new_names or not moved:
                continue
            kind = placed.kind.get(name)
            rewired = {}
            for pin, net in pins.items():
                if net in moved and placed.direction(cell_name, pin, macros) != 'output':
                    rewired[pin] = moved[net]
            if rewired:
                instances[name] = (cell_name, dict(pins, **rewired))
        for placed_net, net in moves:
            if placed_net in placed_netlist.outputs:
                raise SystemExit('net %s drives an output port and cannot be substituted' % placed_net)
        return Model(Plain(placed_netlist.inputs, placed_netlist.outputs, instances),
                     cells, args.words, args.seed, macros)

    patched = patched_model()
    remaining = changed_ends(patched)
    substitution_cells = len(gates)

    # The added registers' inputs and the ends that the substitutions did not
    # mend are copied whole, reusing only nets whose values the
    # substitutions left as they were.
    reconnect = []
    reusable = reusable_map(patched, patched.netlist)
    and_values = {net: value for net, value in patched.value.items()
                  if net not in ('<0>', '<1>') and not net.startswith(args.prefix)
                  and (net in patched.driver or net in patched.netlist.inputs)}
    outputs = {}
    for flop in flops:
        instance, cell_name, pins = flop[:3]
        for pin, net in pins.items():
            if new.direction(cell_name, pin, macros) == 'output':
                outputs[net] = copies[net]
    copies.clear()
    copies.update(outputs)
    for key in remaining:
        kind, name, pin = key
        net = patched_net(ends(new)[key])
        if kind == 'register':
            reconnect.append(('pin', placed_registers[name], pin, net))
        elif kind == 'port':
            reconnect.append(('port', name, '', net))
        else:
            reconnect.append(('pin', name, pin, net))
    finish_flops()
    if args.and_test_drop_term:
        if not and_verdicts or any(verdict != 'refuted' for verdict in and_verdicts):
            raise SystemExit('failing case: ANDs without their last term got %s, not all refuted' % and_verdicts)
        print('failing case: z3 refuted all %d ANDs without their last term' % len(and_verdicts))
        return

    # The whole patch, simulated once more, must leave no end changed
    moved = dict(moves)
    for kind, name, pin, net in reconnect:
        if kind == 'pin':
            cell_name, pins = placed_netlist.instances[name]
            placed_netlist.instances[name] = (cell_name, dict(pins, **{pin: net}))
    check = patched_model()
    unmended = changed_ends(check) + [('register', register_name(flop[0]), 'D') for flop in flops
                                      if check.value[flop[3]['D']].tobytes()
                                      != new.value[flop[2]['D']].tobytes()]
    if unmended:
        raise SystemExit("the patch leaves %d ends changed: %s; after substitution %s" % (len(unmended), unmended[:5], remaining[:5]))

    unread = sorted(set(added_registers) - {register_name(flop[0]) for flop in flops})
    if unread:
        raise SystemExit('added registers that no changed end reads: %s' % ' '.join(unread[:10]))

    with open(args.out, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from %s and %s\n' % (args.placed, args.new))
        out.write('# %d changed ends, %d substitutions, %d cells, %d registers added, %d removed\n'
                  % (len(first_changed), len(moves), len(gates), len(flops), len(removed_registers)))
        for instance, cell_name, pins, connections in flops:
            clock = connections['CLK'][1]
            source = clock if clock in new.netlist.inputs else new.driver[clock][0]
            out.write('register %s %s %s\n' % (instance, cell_name, source))
            for pin, net in sorted(connections.items()):
                if pin != 'CLK':
                    out.write('  pin %s %s\n' % (pin, net))
        for instance, cell_name, connections in gates:
            out.write('cell %s %s\n' % (instance, cell_name))
            for pin, net in sorted(connections.items()):
                if net is not None:
                    out.write('  pin %s %s\n' % (pin, net))
        for placed_net, net in moves:
            out.write('move %s %s\n' % (placed_net, net))
        for kind, name, pin, net in reconnect:
            if kind == 'port':
                out.write('port %s %s\n' % (name, net))
            else:
                out.write('connect %s %s %s\n' % (name, pin, net))
        for name in removed_registers:
            out.write('remove %s\n' % placed_registers[name])

    print('eco cones: %d changed ends, %d substitutions with %d cells, %d ends copied, '
          '%d cells in all, %d registers added, %d removed'
          % (len(first_changed), len(moves), substitution_cells, len(remaining), len(gates),
             len(flops), len(removed_registers)))
    for key in remaining[:20]:
        print('  copied %s %s %s' % key)
    if len(remaining) > 20:
        print('  ... %d more' % (len(remaining) - 20))


if __name__ == '__main__':
    main()
