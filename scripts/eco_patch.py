#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import hashlib
import os
import random
import re
import sys

# LIBERTY

FUNCTION_TOKENS = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^'])")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {'pins': {}, 'function': {}, 'sequential': False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r'\s*(ff|latch|statetable|ff_bank|latch_bank|clock_gating_integrated_cell)\b', line):
                    cell['sequential'] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    cell['pins'][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell['function'][pin] = match.group(1)
    for cell in cells.values():
        cell['compiled'] = {pin: compile_function(text) for pin, text in cell['function'].items()
                            if not cell['sequential']}
        cell['tree'] = {pin: parse_function(text) for pin, text in cell['function'].items()
                        if not cell['sequential']}
    return cells


def compile_function(text):
    tokens = FUNCTION_TOKENS.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(~' + primary() + ')'
        if token == '(':
            inner = expr_or()
            if take() != ')':
                raise ValueError(text)
            result = '(' + inner + ')'
        elif token == '0':
            result = '0'
        elif token == '1':
            result = '(-1)'
        else:
            result = 'v[%r]' % token
        while peek() == "'":
            take()
            result = '(~' + result + ')'
        return result

    def expr_and():
        result = primary()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                result = '(' + result + ' & ' + primary() + ')'
            elif token is not None and token not in ('+', '|', '^', ')'):
                result = '(' + result + ' & ' + primary() + ')'
            else:
                return result

    def expr_xor():
        result = expr_and()
        while peek() == '^':
            take()
            result = '(' + result + ' ^ ' + expr_and() + ')'
        return result

    def expr_or():
        result = expr_xor()
        while peek() in ('+', '|'):
            take()
            result = '(' + result + ' | ' + expr_xor() + ')'
        return result

    expression = expr_or()
    if position != len(tokens):
        raise ValueError(text)
    return eval('lambda v: ' + expression)


def parse_function(text):
    """Liberty function to a tree of ('var', name), ('not', x), ('and', x, y), ('or', ...), ('xor', ...), ('const', v)"""
    tokens = FUNCTION_TOKENS.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            result = expr_or()
            take()
        elif token in ('0', '1'):
            result = ('const', int(token))
        else:
            result = ('var', token)
        while peek() == "'":
            take()
            result = ('not', result)
        return result

    def expr_and():
        result = primary()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                result = ('and', result, primary())
            elif token is not None and token not in ('+', '|', '^', ')'):
                result = ('and', result, primary())
            else:
                return result

    def expr_xor():
        result = expr_and()
        while peek() == '^':
            take()
            result = ('xor', result, expr_and())
        return result

    def expr_or():
        result = expr_xor()
        while peek() in ('+', '|'):
            take()
            result = ('or', result, expr_xor())
        return result

    return expr_or()


# PROOFS
# Both netlists in one solver, encoded lazily cone by cone. Registers, ports and macro outputs of
# the same name share a variable, so a proof holds for every state and input.
class Prover:
    def __init__(self, held, budget):
        from pysat.solvers import Solver
        self.solver = Solver(name='cadical153')
        self.top = 1
        self.solver.add_clause([1])
        self.shared = {}
        self.nets = {}
        self.held = held
        self.budget = budget
        self.undecided = 0

    def new(self):
        self.top += 1
        return self.top

    def source(self, key):
        if key in self.held:
            return 1 if self.held[key] else -1
        if key not in self.shared:
            self.shared[key] = self.new()
        return self.shared[key]

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == 'var':
            return pins[tree[1]]
        if kind == 'const':
            return 1 if tree[1] else -1
        if kind == 'not':
            return -self.encode(tree[1], pins)
        a = self.encode(tree[1], pins)
        b = self.encode(tree[2], pins)
        v = self.new()
        add = self.solver.add_clause
        if kind == 'and':
            add([-v, a]); add([-v, b]); add([v, -a, -b])
        elif kind == 'or':
            add([v, -a]); add([v, -b]); add([-v, a, b])
        else:
            add([-v, a, b]); add([-v, -a, -b]); add([v, -a, b]); add([v, a, -b])
        return v

    def literal(self, netlist, net):
        cache = self.nets.setdefault(id(netlist), {})
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in CONSTANTS:
                cache[current] = 1 if CONSTANTS[current] else -1
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                cache[current] = -1
                stack.pop()
                continue
            if driver[0] == 'port':
                cache[current] = self.source('P:' + current)
                stack.pop()
                continue
            if driver[0] == 'assign':
                if driver[1] in cache:
                    cache[current] = cache[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            instance, pin = driver
            master, connections = netlist.instances[instance]
            cell = netlist.library[master]
            if cell['sequential']:
                cache[current] = self.source(f'R:{instance}:{pin}')
                stack.pop()
                continue
            inputs = [connections[p] for p, d in cell['pins'].items() if d == 'input' and p in connections]
            missing = [n for n in inputs if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: (cache[connections[p]] if p in connections else -1)
                    for p, d in cell['pins'].items() if d == 'input'}
            for output, text in cell['function'].items():
                if output in connections:
                    cache[connections[output]] = self.encode(cell['tree'][output], pins)
            if current not in cache:
                cache[current] = -1
            stack.pop()
        return cache[net]

    def equal_under(self, a, b, assumptions):
        for assumption in ([a, -b], [-a, b]):
            self.solver.conf_budget(self.budget)
            result = self.solver.solve_limited(assumptions=assumption + assumptions)
            if result is None:
                self.undecided += 1
                return False
            if result:
                return False
        return True

    def equal(self, a, b):
        """True when literals a and b are proved equal, False otherwise (also when undecided)."""
        if a == b:
            return True
        for assumption in ([a, -b], [-a, b]):
            self.solver.conf_budget(self.budget)
            result = self.solver.solve_limited(assumptions=assumption)
            if result is None:
                self.undecided += 1
                return False
            if result:
                return False
        return True


# NETLIST

def db_name(token):
    """Verilog identifier to the database's name: an escaped name keeps its brackets escaped."""
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        start = re.search(r'\bmodule\s+\S+\s*\(', text).start()
        for statement in text[start:].split(';'):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ('input', 'output', 'inout'):
                match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
                for name in (n.strip() for n in match.group(5).split(',')):
                    name = db_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for index in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{name}[{index}]'] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
            elif word in ('wire', 'module', 'endmodule', 'reg', 'supply0', 'supply1'):
                continue
            elif word == 'assign':
                match = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
                self.assigns.append((db_name(match.group(1)), db_name(match.group(2))))
            else:
                match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    raise ValueError('unparsed statement: ' + statement[:120])
                master = match.group(1)
                if master not in library:
                    raise ValueError(f'no Liberty cell {master}')
                connections = {}
                for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', match.group(3)):
                    if pin_match.group(2).strip():
                        connections[pin_match.group(1)] = db_name(pin_match.group(2))
                self.instances[db_name(match.group(2))] = (master, connections)
        self.library = library
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
            else:
                self.loads[name].append(('port', name))
        for target, source in self.assigns:
            self.driver[target] = ('assign', source)
            self.loads[source].append(('assign', target))
        for name, (master, connections) in self.instances.items():
            pins = self.library[master]['pins']
            for pin, net in connections.items():
                if pins.get(pin) == 'output':
                    self.driver[net] = (name, pin)
                elif pins.get(pin) == 'input':
                    self.loads[net].append((name, pin))

    def is_sequential(self, instance):
        return self.library[self.instances[instance][0]]['sequential']


CONSTANTS = {"1'b0": 0, "1'b1": -1, "1'h0": 0, "1'h1": -1}


class Simulator:
    """Bit-parallel random simulation; sources are keyed by name so both netlists see equal values."""

    def __init__(self, netlist, width, seed, held):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.values = {}

    # Each block of 4,096 patterns gives every source a bias of its own, from 1/16 to 15/16, so that
    # conditions on many bits at once also occur.
    BLOCK = 4096

    def source(self, key):
        if key in self.held:
            return self.held[key] & self.mask
        digest = hashlib.sha256(f'{self.seed}:{key}'.encode()).digest()
        generator = random.Random(digest)
        value = 0
        for block in range(self.width // self.BLOCK):
            depth = generator.choice((1, 1, 2, 2, 3, 4))
            word = generator.getrandbits(self.BLOCK)
            for _ in range(depth - 1):
                word &= generator.getrandbits(self.BLOCK)
            if generator.random() < 0.5:
                word = ~word & ((1 << self.BLOCK) - 1)
            value |= word << (block * self.BLOCK)
        return value

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        netlist = self.netlist
        limit = 4 * len(netlist.driver) + 100
        while stack:
            if len(stack) > limit:
                raise SystemExit(f'combinational loop through {net}')
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in CONSTANTS:
                values[current] = CONSTANTS[current] & self.mask
                stack.pop()
                continue
            if 'N:' + current in self.held:
                values[current] = self.held['N:' + current] & self.mask
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            if driver[0] == 'port':
                values[current] = self.source('P:' + current)
                stack.pop()
                continue
            if driver[0] == 'assign':
                if driver[1] in values or driver[1] in CONSTANTS:
                    values[current] = values.get(driver[1], CONSTANTS.get(driver[1], 0) & self.mask)
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            instance, pin = driver
            master, connections = netlist.instances[instance]
            cell = netlist.library[master]
            if cell['sequential']:
                values[current] = self.source(f'R:{instance}:{pin}')
                stack.pop()
                continue
            inputs = [connections.get(p) for p, d in cell['pins'].items() if d == 'input']
            missing = [n for n in inputs if n is not None and n not in values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {p: (values[connections[p]] if p in connections else 0)
                         for p, d in cell['pins'].items() if d == 'input'}
            for output, function in cell['compiled'].items():
                if output in connections:
                    values[connections[output]] = function(arguments) & self.mask
            if current not in values:
                values[current] = 0
            stack.pop()
        return values[net]


# COMPARE POINTS
# The inputs of registers, clock gates and macros, and the output ports. Scan pins are left out,
# since the new netlist has no scan.
SCAN_PINS = {'SI', 'SE'}
IGNORED_PORTS = []


def compare_points(netlist):
    points = {}
    for name, (master, connections) in netlist.instances.items():
        cell = netlist.library[master]
        if not cell['sequential']:
            continue
        for pin, direction in cell['pins'].items():
            if direction == 'input' and pin not in SCAN_PINS and pin in connections:
                points[(name, pin)] = connections[pin]
    for name, direction in netlist.ports.items():
        if direction == 'output' and not any(fnmatch.fnmatchcase(name, p) for p in IGNORED_PORTS):
            points[('port', name)] = name
    return points


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', name):
        return name
    return '\\' + name.replace('\\[', '[').replace('\\]', ']') + ' '


def write_netlist(path, header_source, netlist):
    # The start netlist's module line and port declarations, then every net and cell.
    text = open(header_source).read()
    header_end = text.index('\n wire ') if '\n wire ' in text else text.index(';\n', text.index('input')) + 2
    port_bits = set(netlist.ports)
    port_names = {re.sub(r'\[\d+\]$', '', p) for p in netlist.ports}
    nets = set()
    for master, connections in netlist.instances.values():
        nets.update(connections.values())
    with open(path, 'w') as out:
        out.write(text[:header_end].rstrip() + '\n')
        for net in sorted(nets):
            if net in port_bits or net in port_names or net in CONSTANTS:
                continue
            out.write(f' wire {verilog_name(net)};\n')
        for target_net, source_net in netlist.assigns:
            out.write(f' assign {verilog_name(target_net)} = {verilog_name(source_net)};\n')
        for name, (master, connections) in sorted(netlist.instances.items()):
            pins = ',\n    '.join(f'.{pin}({verilog_name(net)})' for pin, net in sorted(connections.items()))
            out.write(f' {master} {verilog_name(name)} (\n    {pins});\n')
        out.write('endmodule\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed database')
    parser.add_argument('--target', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='database edits, written for the ECO stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--width', type=int, default=65536)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0'], help='ports held at a value')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--max-points', type=int, default=5000)
    parser.add_argument('--budget', type=int, default=200000, help='solver conflicts for one proof')
    parser.add_argument('--splice', action='store_true', help='only splice the earliest changing nets')
    parser.add_argument('--substitute', nargs='*', default=[], help='target nets that replace their start counterparts')
    parser.add_argument('--insert', nargs='*', default=[],
                        help='TARGET=and_not:TERM or TARGET=or:TERM: a gate of TERM into the start nets of TARGET')
    parser.add_argument('--prove-points', nargs='*', default=[],
                        help='points of these names are proved unchanged, or taken as changed')
    parser.add_argument('--no-pin-fix', action='store_true')
    parser.add_argument('--netlist', help='the patched netlist, for the equivalence proof')
    parser.add_argument('--frozen', help='cells that the frozen check leaves out, as TOML')
    parser.add_argument('--fill', default='FILLER_*', help='name pattern of the start database\'s fill')
    parser.add_argument('--swept-list', help='the swept cells, one a line, for a later pass')
    parser.add_argument('--earlier-pass', help='swept-list of the pass that wrote the start netlist')
    parser.add_argument('--ignore-ports', nargs='*', default=[], help='outputs that scan rewires')
    parser.add_argument('--added-state', nargs='*', default=[],
                        help='PATTERN=VALUE: the reset state of added registers, under which the change has no effect')
    args = parser.parse_args()
    IGNORED_PORTS.extend(args.ignore_ports)

    library = read_liberty(args.liberty)
    start = Netlist(args.start, library)
    target = Netlist(args.target, library)
    held = {}
    for item in args.hold:
        port, value = item.split('=')
        held['P:' + port] = -1 if int(value) else 0
    report = open(args.report, 'w')

    def say(text):
        print(text)
        report.write(text + '\n')

    say(f'start netlist: {len(start.instances)} cells, target netlist: {len(target.instances)} cells')

    # CHANGED POINTS
    start_sim = Simulator(start, args.width, args.seed, held)
    target_sim = Simulator(target, args.width, args.seed, held)
    start_points = compare_points(start)
    target_points = compare_points(target)
    # A point whose simulated values differ has changed. A point that the target computes from an
    # added register is proved equal, or taken as changed. Every other point of the target is
    # unchanged, because the change takes effect only through the added registers (the final
    # equivalence check proves the whole netlist).
    prover = Prover({key: bool(value) for key, value in held.items()}, args.budget)
    changed = []
    added_registers = sorted({key[0] for key in target_points
                              if key[0] != 'port' and key[0] not in start.instances})
    reach = set()
    reach_registers = set(added_registers) | {
        name for name in target.instances
        if any(fnmatch.fnmatchcase(name, item.split('=')[0]) for item in args.added_state)}
    frontier = [net for net, driver in target.driver.items() if driver[0] in reach_registers]
    frontier += [net for net in target.driver
                 if any(item.startswith('net:') and fnmatch.fnmatchcase(net, item[4:].split('=')[0])
                        for item in args.added_state)]
    while frontier:
        net = frontier.pop()
        if net in reach:
            continue
        reach.add(net)
        for instance, pin in target.loads.get(net, ()):
            if instance in ('port', 'assign'):
                if instance == 'assign':
                    frontier.append(pin)
                continue
            master, pins = target.instances[instance]
            if library[master]['sequential']:
                continue
            frontier.extend(n for p, n in pins.items() if library[master]['pins'].get(p) == 'output')
    proved = 0
    for key, net in sorted(target_points.items()):
        if key[0] in added_registers:
            continue
        if key not in start_points:
            if key[0] in start.instances:
                changed.append(key)
                continue
            raise SystemExit(f'compare point {key} missing in the start netlist')
        if start_sim.value(start_points[key]) != target_sim.value(net):
            changed.append(key)
        elif net in reach or any(fnmatch.fnmatchcase(key[0], p) for p in args.prove_points):
            if prover.equal(prover.literal(start, start_points[key]), prover.literal(target, net)):
                proved += 1
            else:
                changed.append(key)
    say(f'points reached from added registers and proved unchanged: {proved}, undecided: {prover.undecided}')
    removed_registers = sorted(name for name in start.instances
                               if start.is_sequential(name) and name not in target.instances)
    say(f'changed compare points: {len(changed)}')
    for key in changed:
        say(f'  changed {key[0]}/{key[1]}')
    say(f'added registers: {len(added_registers)}')
    for name in added_registers:
        say(f'  added {name} ({target.instances[name][0]})')
    if removed_registers:
        raise SystemExit(f'registers of the start netlist missing in the target: {removed_registers[:10]}')
    if len(changed) > args.max_points:
        raise SystemExit(f'{len(changed)} changed points, more than --max-points')

    # NET MATCHING
    # Every start net by its simulated value and by its complement. A value that is nearly constant
    # is not trusted, since unrelated nets can share it.
    floor = args.width // 64
    buffer_like = {m for m, c in library.items() if not c['sequential'] and
                   len([p for p, d in c['pins'].items() if d == 'input']) == 1 and
                   any(f.strip() in ('A',) for f in c['function'].values())}
    inverter_like = {m for m, c in library.items() if not c['sequential'] and
                     len([p for p, d in c['pins'].items() if d == 'input']) == 1 and
                     any(f.replace(' ', '') in ('!A', '(!A)') for f in c['function'].values())}
    depth = {}

    def buffer_depth(net):
        count = 0
        seen = set()
        while True:
            driver = start.driver.get(net)
            if driver is None or driver[0] in ('port', 'assign'):
                return count + (1 if driver and driver[0] == 'port' else 0)
            master = start.instances[driver[0]][0]
            if master not in buffer_like or net in seen:
                return count
            seen.add(net)
            net = start.instances[driver[0]][1]['A']
            count += 1

    by_value = {}
    for net, driver in start.driver.items():
        if driver[0] == 'port':
            continue
        if driver[0] not in ('assign',) and start.is_sequential(driver[0]):
            continue
        value = start_sim.value(net)
        ones = bin(value).count('1')
        if ones < floor or ones > args.width - floor:
            continue
        by_value.setdefault(value, []).append(net)
    for value, nets in by_value.items():
        nets.sort(key=lambda n: (buffer_depth(n), n))

    # PATCH
    new_cells = []
    new_nets = []
    connections = []
    realized = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f'{args.prefix}{kind}{counter[0]}'

    def source_net(key_instance, key_pin):
        return start.instances[key_instance][1].get(key_pin)

    register_nets = {}
    copied_from = {}
    reused = set()
    changing = set()

    def realize(net):
        if net in realized:
            return realized[net]
        if net in CONSTANTS:
            tie_net = new_name('tie')
            cell = new_name('tie_cell')
            master = 'TIEHIx1_ASAP7_75t_R' if CONSTANTS[net] else 'TIELOx1_ASAP7_75t_R'
            new_cells.append((cell, master))
            new_nets.append(tie_net)
            connections.append((cell, 'H' if CONSTANTS[net] else 'L', tie_net))
            realized[net] = tie_net
            return tie_net
        driver = target.driver.get(net)
        if driver is None:
            raise SystemExit(f'undriven target net {net}')
        if driver[0] == 'port':
            value = target_sim.value(net)
            candidates = [n for n in by_value.get(value, ())
                          if prover.equal(prover.literal(start, n), prover.literal(target, net))]
            result = candidates[0] if candidates else net
            realized[net] = result
            return result
        if driver[0] == 'assign':
            result = realize(driver[1])
            realized[net] = result
            return result
        instance, pin = driver
        if target.is_sequential(instance):
            if instance in start.instances:
                result = source_net(instance, pin)
                if result is None:
                    raise SystemExit(f'{instance}/{pin} unconnected in the start netlist')
            else:
                result = register_nets.setdefault((instance, pin), new_name('net'))
                if result not in new_nets:
                    new_nets.append(result)
            realized[net] = result
            return result
        value = target_sim.value(net)
        wanted = prover.literal(target, net)
        candidates = [n for n in by_value.get(value, ()) if n not in changing][:3]
        for candidate in candidates:
            if prover.equal(prover.literal(start, candidate), wanted):
                realized[net] = candidate
                reused.add(candidate)
                return candidate
        complement = [n for n in by_value.get(~value & start_sim.mask, ()) if n not in changing][:3]
        complement = [n for n in complement if prover.equal(-prover.literal(start, n), wanted)][:1]
        if complement:
            reused.add(complement[0])
            cell = new_name('inv')
            out = new_name('net')
            new_cells.append((cell, 'INVx2_ASAP7_75t_R'))
            new_nets.append(out)
            connections.append((cell, 'A', complement[0]))
            connections.append((cell, 'Y', out))
            realized[net] = out
            return out
        master, pins = target.instances[instance]
        cell = new_name('cell')
        copied_from[cell] = net
        new_cells.append((cell, master))
        outputs = {}
        for output_pin, output_net in pins.items():
            if library[master]['pins'].get(output_pin) == 'output':
                name = new_name('net')
                new_nets.append(name)
                outputs[output_pin] = name
                connections.append((cell, output_pin, name))
                realized[output_net] = name
        for input_pin, input_net in pins.items():
            if library[master]['pins'].get(input_pin) == 'input':
                connections.append((cell, input_pin, realize(input_net)))
        return realized[net]

    # COUNTERPARTS
    # With the added registers in their reset state the target computes what the start does, so a
    # target net that the added registers reach has a start net of equal value under that state, its
    # counterpart. A changed point whose driver has no other load is mended by giving that driver
    # the target nets whose counterparts its inputs are.
    reset_held = dict(held)
    for item in args.added_state:
        pattern, value = item.split('=')
        if pattern.startswith('net:'):
            for name in target.driver:
                if fnmatch.fnmatchcase(name, pattern[4:]):
                    reset_held['N:' + name] = -1 if int(value) else 0
            continue
        for name in added_registers:
            if fnmatch.fnmatchcase(name, pattern):
                for pin, net in target.instances[name][1].items():
                    if library[target.instances[name][0]]['pins'].get(pin) == 'output':
                        state = int(value)
                        reset_held[f'R:{name}:{pin}'] = -1 if (state ^ (pin == 'QN')) else 0
    reset_sim = Simulator(target, args.width, args.seed, reset_held)
    by_reset_value = {}
    if args.added_state:
        for net in sorted(reach):
            driver = target.driver.get(net)
            if not driver or driver[0] in ('port', 'assign') or target.is_sequential(driver[0]):
                continue
            by_reset_value.setdefault(reset_sim.value(net), []).append(net)

    def counterpart_fix(key):
        net = start_points[key]
        if len(start.loads.get(net, [])) != 1 or net in reused:
            return None
        return driver_fix(net, target_points[key], False)

    def driver_fix(net, target_net, target_inverted):
        driver = start.driver.get(net)
        if not driver or driver[0] in ('port', 'assign') or start.is_sequential(driver[0]):
            return None
        instance = driver[0]
        master, pins = start.instances[instance]
        cell = library[master]
        if len(cell['compiled']) != 1:
            return None
        output, function = next(iter(cell['compiled'].items()))
        wanted = target_sim.value(target_net)
        wanted_literal = prover.literal(target, target_net)
        if target_inverted:
            wanted = ~wanted & start_sim.mask
            wanted_literal = -wanted_literal
        inputs = {p: start_sim.value(n) for p, n in pins.items() if cell['pins'].get(p) == 'input'}
        options = {}
        for pin in sorted(inputs):
            found = [(n, False) for n in by_reset_value.get(inputs[pin], ())[:4]]
            found += [(n, True) for n in by_reset_value.get(~inputs[pin] & start_sim.mask, ())[:2]]
            if found:
                options[pin] = found
        trials = [[(pin, option)] for pin in options for option in options[pin]]
        pins_with = sorted(options)
        for first in range(len(pins_with)):
            for second in range(first + 1, len(pins_with)):
                for a in options[pins_with[first]][:3]:
                    for b in options[pins_with[second]][:3]:
                        trials.append([(pins_with[first], a), (pins_with[second], b)])
        for trial in trials:
            values = dict(inputs)
            for pin, (candidate, inverted) in trial:
                value = target_sim.value(candidate)
                values[pin] = ~value & start_sim.mask if inverted else value
            if function(values) & start_sim.mask != wanted:
                continue
            literals = {p: prover.literal(start, n) for p, n in pins.items() if cell['pins'].get(p) == 'input'}
            for pin, (candidate, inverted) in trial:
                literal = prover.literal(target, candidate)
                literals[pin] = -literal if inverted else literal
            if not prover.equal(prover.encode(cell['tree'][output], literals), wanted_literal):
                continue
            changing.add(net)
            edits = []
            for pin, (candidate, inverted) in trial:
                new_net = realize(candidate)
                if inverted:
                    new_net = invert(new_net)
                edits.append(((instance, pin), pins[pin], new_net))
            return edits
        return None

    inverted_nets = {}

    def invert(net):
        if net not in inverted_nets:
            cell = new_name('inv')
            out = new_name('net')
            new_cells.append((cell, 'INVx2_ASAP7_75t_R'))
            new_nets.append(out)
            connections.append((cell, 'A', net))
            connections.append((cell, 'Y', out))
            inverted_nets[net] = out
        return inverted_nets[net]

    # REWIRING
    # A changed point whose driver has no other load is mended, where one input of that driver can
    # take a net of the target, by rewiring that input. Otherwise the point takes the target's cone.
    def target_candidates(net, levels):
        found = []
        frontier = [net]
        for _ in range(levels):
            following = []
            for current in frontier:
                driver = target.driver.get(current)
                if not driver or driver[0] in ('port', 'assign') or target.is_sequential(driver[0]):
                    continue
                master, pins = target.instances[driver[0]]
                for pin, input_net in sorted(pins.items()):
                    if library[master]['pins'].get(pin) == 'input' and input_net not in found:
                        found.append(input_net)
                        following.append(input_net)
            frontier = following
        return found

    def pin_fix(key):
        net = start_points[key]
        wanted = target_sim.value(target_points[key])
        if len(start.loads.get(net, [])) != 1 or net in reused:
            return None
        driver = start.driver.get(net)
        if not driver or driver[0] in ('port', 'assign') or start.is_sequential(driver[0]):
            return None
        instance = driver[0]
        master, pins = start.instances[instance]
        cell = library[master]
        if len(cell['compiled']) != 1:
            return None
        output, function = next(iter(cell['compiled'].items()))
        inputs = {p: start_sim.value(n) for p, n in pins.items() if cell['pins'].get(p) == 'input'}
        candidates = target_candidates(target_points[key], 3)
        for pin in sorted(inputs):
            low = function(dict(inputs, **{pin: 0})) & start_sim.mask
            high = function(dict(inputs, **{pin: -1})) & start_sim.mask
            sensitive = low ^ high
            if bin(sensitive).count('1') < floor or (low & ~sensitive) != (wanted & ~sensitive):
                continue
            required = ~(wanted ^ high) & sensitive
            for candidate in candidates:
                value = target_sim.value(candidate)
                if (value & sensitive) == required:
                    literals = {p: prover.literal(start, n) for p, n in pins.items()
                                if cell['pins'].get(p) == 'input'}
                    literals[pin] = prover.literal(target, candidate)
                    mended = prover.encode(cell['tree'][output], literals)
                    if not prover.equal(mended, prover.literal(target, target_points[key])):
                        continue
                    changing.add(net)
                    return (instance, pin), pins[pin], realize(candidate)
        return None

    # A changed point whose driver has the function of the target's driver keeps that cell, with
    # the inputs that differ rewired to the target's nets.
    def gate_match(key):
        net = start_points[key]
        if len(start.loads.get(net, [])) != 1 or net in reused:
            return None
        driver = start.driver.get(net)
        target_driver = target.driver.get(target_points[key])
        if not driver or not target_driver or driver[0] in ('port', 'assign') \
                or target_driver[0] in ('port', 'assign'):
            return None
        if start.is_sequential(driver[0]) or target.is_sequential(target_driver[0]):
            return None
        master, pins = start.instances[driver[0]]
        target_master, target_pins = target.instances[target_driver[0]]
        if library[master]['function'] != library[target_master]['function'] \
                or driver[1] != target_driver[1] or len(library[master]['function']) != 1:
            return None
        edits = []
        for pin, direction in sorted(library[master]['pins'].items()):
            if direction != 'input':
                continue
            old_net, new_net = pins.get(pin), target_pins.get(pin)
            if old_net is None or new_net is None:
                return None
            if start_sim.value(old_net) == target_sim.value(new_net) and \
                    prover.equal(prover.literal(start, old_net), prover.literal(target, new_net)):
                continue
            edits.append((pin, old_net, new_net))
        if not edits or len(edits) == len([d for d in library[master]['pins'].values() if d == 'input']):
            return None
        changing.add(net)
        return [((driver[0], pin), old_net, realize(new_net)) for pin, old_net, new_net in edits]

    rewired = []
    pin_fixes = 0
    gate_fixes = 0

    # SPLICE
    # The start nets whose value changes, each proved equal to its target net under the reset state
    # of the added registers. The earliest of them, whose drivers see no changing input, take the
    # target net, and the start's own cells downstream then compute the change.
    if args.splice:
        cone = set()
        stack = [start_points[key] for key in changed]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = start.driver.get(net)
            if not driver or driver[0] == 'port':
                continue
            if driver[0] == 'assign':
                stack.append(driver[1])
                continue
            if start.is_sequential(driver[0]):
                continue
            master, pins = start.instances[driver[0]]
            stack.extend(n for p, n in pins.items() if library[master]['pins'].get(p) == 'input')
        assumptions = []
        for key, value in reset_held.items():
            if key.startswith('R:') and key not in held:
                literal = prover.source(key)
                assumptions.append(literal if value else -literal)
            elif key.startswith('N:'):
                literal = prover.literal(target, key[2:])
                assumptions.append(literal if value else -literal)
        splice = {}
        for net in sorted(cone):
            driver = start.driver.get(net)
            if not driver or driver[0] in ('port', 'assign') or start.is_sequential(driver[0]):
                continue
            value = start_sim.value(net)
            for candidates, inverted in ((by_reset_value.get(value, ()), False),
                                         (by_reset_value.get(~value & start_sim.mask, ()), True)):
                for candidate in candidates[:4]:
                    normal = target_sim.value(candidate)
                    if (~normal & start_sim.mask if inverted else normal) == value:
                        continue
                    literal = prover.literal(target, candidate)
                    if prover.equal_under(prover.literal(start, net), -literal if inverted else literal,
                                          assumptions):
                        splice[net] = (candidate, inverted)
                        break
                if net in splice:
                    break

        def driver_inputs(net):
            driver = start.driver.get(net)
            if not driver or driver[0] in ('port', 'assign') or start.is_sequential(driver[0]):
                return []
            master, pins = start.instances[driver[0]]
            return [n for p, n in pins.items() if library[master]['pins'].get(p) == 'input']

        # Unchanged start nets whose loads all change take their target counterpart, so the change
        # enters where the target's new term does (a forward offer masked during a request turn).
        substitute = {}
        # Named target nets (kept by synthesis) replace every start net that equals them, or their
        # complement, under the reset state of the added registers.
        all_values = {}
        if args.substitute or args.insert:
            for net, driver in start.driver.items():
                if driver[0] != 'port' and (driver[0] == 'assign' or not start.is_sequential(driver[0])):
                    all_values.setdefault(start_sim.value(net), []).append(net)
        inserted = {}
        for rule in args.insert:
            pattern, operation = rule.split('=')
            kind, term = operation.split(':')
            for name in sorted(n for n in target.driver if fnmatch.fnmatchcase(n, pattern)):
                value = reset_sim.value(name)
                literal = prover.literal(target, name)
                found = 0
                for inverted, wanted in ((False, value), (True, ~value & start_sim.mask)):
                    for net in all_values.get(wanted, ()):
                        if net in inserted:
                            continue
                        if prover.equal_under(prover.literal(start, net), -literal if inverted else literal,
                                              assumptions):
                            inserted[net] = (kind, term, inverted)
                            found += 1
                say(f'  {kind} {term} into the start nets of {name}: {found}')
        for name in sorted(n for n in target.driver if any(fnmatch.fnmatchcase(n, p) for p in args.substitute)):
            value = reset_sim.value(name)
            literal = prover.literal(target, name)
            found = 0
            for inverted, wanted in ((False, value), (True, ~value & start_sim.mask)):
                for net in all_values.get(wanted, ()):
                    if net in substitute or net in inserted:
                        continue
                    if prover.equal_under(prover.literal(start, net), -literal if inverted else literal,
                                          assumptions):
                        substitute[net] = (name, inverted)
                        found += 1
            say(f'  substitute {name}: {found} start nets')
        for net in sorted(cone):
            if net in splice or net in start.ports:
                continue
            loads = start.loads.get(net, ())
            if not loads or any(instance in ('port', 'assign') or start.is_sequential(instance)
                                for instance, pin in loads):
                continue
            outputs = [n for instance, pin in loads for p, n in start.instances[instance][1].items()
                       if library[start.instances[instance][0]]['pins'].get(p) == 'output']
            if not all(n in splice for n in outputs) or args.substitute or args.insert:
                continue
            value = start_sim.value(net)
            ones = bin(value).count('1')
            if ones < floor or ones > args.width - floor:
                continue
            for candidates, inverted in ((by_reset_value.get(value, ()), False),
                                         (by_reset_value.get(~value & start_sim.mask, ()), True)):
                for candidate in candidates[:2]:
                    literal = prover.literal(target, candidate)
                    if prover.equal_under(prover.literal(start, net), -literal if inverted else literal,
                                          assumptions):
                        substitute[net] = (candidate, inverted)
                        break
                if net in substitute:
                    break
        covered = set()
        stack = list(substitute) + list(inserted)
        while stack:
            net = stack.pop()
            for instance, pin in start.loads.get(net, ()):
                if instance in ('port', 'assign') or start.is_sequential(instance):
                    continue
                master, pins = start.instances[instance]
                for p, n in pins.items():
                    if library[master]['pins'].get(p) == 'output' and n not in covered:
                        covered.add(n)
                        stack.append(n)
        frontier = sorted(net for net in splice if net not in covered
                          and not any(n in splice for n in driver_inputs(net)))
        if args.substitute or args.insert:
            frontier = []
        changing.update(covered)
        gates = {('and_not', False): ('AND2x2_ASAP7_75t_R', True), ('and_not', True): ('OR2x2_ASAP7_75t_R', False),
                 ('or', False): ('OR2x2_ASAP7_75t_R', False), ('or', True): ('AND2x2_ASAP7_75t_R', True)}
        for net in sorted(inserted):
            kind, term, inverted = inserted[net]
            master, term_inverted = gates[(kind, inverted)]
            term_net = realize(term)
            if term_inverted:
                term_net = invert(term_net)
            cell = new_name('cell')
            out = new_name('net')
            new_cells.append((cell, master))
            new_nets.append(out)
            connections.append((cell, 'A', net))
            connections.append((cell, 'B', term_net))
            connections.append((cell, 'Y', out))
            for instance, pin in start.loads.get(net, ()):
                if instance in ('port', 'assign'):
                    raise SystemExit(f'net {net} meets a port or assignment')
                rewired.append(((instance, pin), net, out))
        for net in sorted(substitute):
            candidate, inverted = substitute[net]
            new_net = realize(candidate)
            if inverted:
                new_net = invert(new_net)
            for instance, pin in start.loads.get(net, ()):
                rewired.append(((instance, pin), net, new_net))
        say(f'unchanged start nets that take their target counterpart: {len(substitute)}')
        downstream = set(covered)
        stack = list(frontier)
        while stack:
            net = stack.pop()
            if net in downstream:
                continue
            downstream.add(net)
            for instance, pin in start.loads.get(net, ()):
                if instance == 'assign':
                    stack.append(pin)
                elif instance != 'port' and not start.is_sequential(instance):
                    master, pins = start.instances[instance]
                    stack.extend(n for p, n in pins.items() if library[master]['pins'].get(p) == 'output')
        changing.update(downstream)
        in_place = 0
        for net in frontier:
            candidate, inverted = splice[net]
            fix = driver_fix(net, candidate, inverted)
            if fix:
                rewired.extend(fix)
                in_place += 1
                continue
            new_net = realize(candidate)
            if inverted:
                new_net = invert(new_net)
            for instance, pin in start.loads.get(net, ()):
                if instance in ('port', 'assign'):
                    raise SystemExit(f'spliced net {net} meets a port or assignment')
                rewired.append(((instance, pin), net, new_net))
        say(f'changing start nets: {len(splice)} of {len(cone)} in the changed cones, {len(frontier)} spliced, '
            f'{in_place} of them by rewiring their driver')
        changed_for_check = changed
        changed = []

    counterpart_fixes = 0
    for key in changed:
        if key not in start_points:
            rewired.append((key, None, realize(target_points[key])))
            continue
        fix = counterpart_fix(key) if key[0] != 'port' and args.added_state else None
        if fix:
            rewired.extend(fix)
            counterpart_fixes += 1
            continue
        fix = gate_match(key) if key[0] != 'port' else None
        if fix:
            rewired.extend(fix)
            gate_fixes += 1
            continue
        fix = pin_fix(key) if key[0] != 'port' and not args.no_pin_fix else None
        if fix:
            rewired.append(fix)
            pin_fixes += 1
        else:
            rewired.append((key, start_points[key], realize(target_points[key])))
    say(f'changed points mended by giving their driver the targets of its inputs\' counterparts: {counterpart_fixes}')
    say(f'changed points mended by rewiring the inputs of a driver of the same function: {gate_fixes}')
    say(f'changed points mended by rewiring one input of their driver: {pin_fixes}')
    added = []
    siblings = {}
    for name in added_registers:
        master, pins = target.instances[name]
        clock = pins.get('CLK')
        module = name.split('.')[0] + '.'
        siblings[name] = sorted(other for other, (other_master, other_pins) in target.instances.items()
                                if other in start.instances and other.startswith(module)
                                and library[other_master]['sequential'] and other_pins.get('CLK') == clock
                                and start.instances[other][0].startswith('SDF'))
        if not siblings[name]:
            raise SystemExit(f'no scan register of {name}\'s clock in {module}')
        for pin, net in pins.items():
            direction = library[master]['pins'].get(pin)
            if direction == 'input' and (pin == 'CLK' or args.splice):
                continue
            if direction == 'input':
                added.append((name, master, pin, realize(net)))
            elif direction == 'output':
                added.append((name, master, pin, register_nets.setdefault((name, pin), new_name('net'))))
                if register_nets[(name, pin)] not in new_nets:
                    new_nets.append(register_nets[(name, pin)])

    # SWEEP
    # Start cells left without a load once the changed points are rewired.
    load_count = collections.Counter()
    for net, loads in start.loads.items():
        load_count[net] = len(loads)
    for key, old_net, new_net in rewired:
        load_count[old_net] -= 1
        if new_net in start.driver:
            load_count[new_net] += 1
    for cell, pin, net in connections:
        if net in start.driver and library[dict(new_cells)[cell]]['pins'].get(pin) == 'input':
            load_count[net] += 1
    for name, master, pin, net in added:
        if library[master]['pins'].get(pin) == 'input' and net in start.driver:
            load_count[net] += 1
    swept = []
    queue = [old_net for _, old_net, _ in rewired]
    removed = set()
    while queue:
        net = queue.pop()
        if load_count[net] > 0 or net in start.ports:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] in ('port', 'assign'):
            continue
        instance = driver[0]
        if instance in removed or start.is_sequential(instance):
            continue
        master, pins = start.instances[instance]
        outputs = [n for p, n in pins.items() if library[master]['pins'].get(p) == 'output']
        if any(load_count[n] > 0 or n in start.ports for n in outputs):
            continue
        removed.add(instance)
        swept.append(instance)
        for pin, input_net in pins.items():
            if library[master]['pins'].get(pin) == 'input':
                load_count[input_net] -= 1
                queue.append(input_net)

    rewired = [entry for entry in rewired if entry[0][0] not in removed]
    say(f'cells added: {len(new_cells)} combinational, {len(added_registers)} registers')
    say(f'cells swept: {len(swept)}')
    say(f'copied cells whose function the added registers reach: '
        f'{sum(1 for n in copied_from.values() if n in reach)} of {len(copied_from)}')
    say(f'proofs left undecided: {prover.undecided}')
    say(f'compare points rewired: {len(rewired)}')
    masters = collections.Counter(m for _, m in new_cells)
    say('added by master: ' + ', '.join(f'{m} {c}' for m, c in masters.most_common()))

    # CHECK
    # The patched start netlist, simulated with another seed, must equal the target at every point.
    patched = Netlist.__new__(Netlist)
    patched.library = library
    patched.ports = dict(start.ports)
    patched.assigns = list(start.assigns)
    patched.instances = {n: (m, dict(c)) for n, (m, c) in start.instances.items() if n not in removed}
    cell_masters = dict(new_cells)
    for cell, master in new_cells:
        patched.instances[cell] = (master, {})
    for cell, pin, net in connections:
        patched.instances[cell][1][pin] = net
    for key, old_net, new_net in rewired:
        if key[0] == 'port':
            raise SystemExit(f'output port {key[1]} changes: a port net is not rewired by this script')
        patched.instances[key[0]][1][key[1]] = new_net
    for name, master, pin, net in added:
        patched.instances.setdefault(name, (master, {}))[1][pin] = net
    for name in added_registers:
        sibling = siblings[name][0]
        patched.instances[name][1]['CLK'] = start.instances[sibling][1]['CLK']
    patched.index()
    if args.netlist:
        write_netlist(args.netlist, args.start, patched)
    for seed in (args.seed + 1, args.seed + 2):
        check_patched = Simulator(patched, args.width, seed, held)
        check_target = Simulator(target, args.width, seed, held)
        patched_points = compare_points(patched)
        misses = [key for key, net in target_points.items()
                  if key not in patched_points or check_patched.value(patched_points[key]) != check_target.value(net)]
        if misses and args.splice:
            groups = collections.Counter(re.sub(r'\\\[.*', '', k[0]).rsplit('.', 1)[0] for k in misses)
            say('splice misses by group: ' + ', '.join(f'{g} {c}' for g, c in groups.most_common(12)))
            say(f'splice: patched netlist equals the target at {len(target_points) - len(misses)} of '
                f'{len(target_points)} points, seed {seed}')
            break
        if misses:
            wrong = [(n, d) for n, d in realized.items()
                     if d in patched.driver and check_patched.value(d) != check_target.value(n)]
            for n, d in wrong[:15]:
                say(f'  wrong match: target {n} ({target.driver.get(n)}) as {d} ({patched.driver.get(d)})')
            say(f'  wrong matches: {len(wrong)}')
            how = {}
            for (key_inst, key_pin), old_net, new_net in rewired:
                how[(key_inst, key_pin)] = new_net
            for key in misses[:10]:
                net = patched_points[key]
                driver = patched.driver.get(net)
                say(f'  miss {key}: changed={key in changed} rewired_as_point={key in how} driver={driver}')
            raise SystemExit(f'patched netlist differs from the target at {len(misses)} points, '
                             f'such as {misses[:5]}')
        say(f'check: patched netlist equals the target at all {len(target_points)} points, '
            f'{args.width} random cycles, seed {seed}')

    # FROZEN CHECK
    # Cells that an earlier pass added are not cells of the routed start, so they are left out.
    earlier_prefix = None
    earlier_swept = []
    if args.earlier_pass:
        lines = open(args.earlier_pass).read().split('\n')
        earlier_prefix = lines[0].split(' ', 1)[1]
        earlier_swept = [line for line in lines[1:] if line]
    if args.swept_list:
        with open(args.swept_list, 'w') as out:
            out.write(f'prefix {args.prefix}\n')
            for name in swept:
                out.write(name + '\n')
    if args.frozen:
        start_swept = earlier_swept + [name for name in swept
                                       if not (earlier_prefix and name.startswith(earlier_prefix))]
        with open(args.frozen, 'w') as out:
            out.write('# Generated by scripts/eco_patch.py from the routed and the resynthesized netlists.\n')
            out.write('[frozen]\nexcept = [\n')
            for name in [args.fill] + sorted(added_registers) + sorted(start_swept):
                quoted = name.replace('\\', '\\\\').replace('"', '\\"')
                out.write(f'  "{quoted}",\n')
            out.write(']\n')

    # DATABASE EDITS
    with open(args.tcl, 'w') as out:
        out.write('# Generated by scripts/eco_patch.py from the routed and the resynthesized netlists.\n')
        for net in new_nets:
            out.write(f'eco_net {{{net}}}\n')
        for cell, master in new_cells:
            out.write(f'eco_cell {{{cell}}} {master}\n')
        registers = collections.OrderedDict()
        for name, master, pin, net in added:
            registers.setdefault(name, master)
        for name, master in registers.items():
            listed = ' '.join('{' + other + '}' for other in siblings[name])
            out.write(f'eco_register {{{name}}} {master} {{{listed}}}\n')
        for cell, pin, net in connections:
            out.write(f'eco_connect {{{cell}}} {pin} {{{net}}}\n')
        for name, master, pin, net in added:
            out.write(f'eco_connect {{{name}}} {pin} {{{net}}}\n')
        for key, old_net, new_net in rewired:
            out.write(f'eco_connect {{{key[0]}}} {key[1]} {{{new_net}}}\n')
        for instance in swept:
            out.write(f'eco_sweep {{{instance}}}\n')
        for key in changed:
            out.write(f'eco_endpoint {{{key[0]}}} {key[1]}\n')
        for name in registers:
            out.write(f'eco_endpoint {{{name}}} D\n')
    report.close()


if __name__ == '__main__':
    main()
