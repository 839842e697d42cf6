#!/usr/bin/env python3
"""Functional difference of the patched synthesis against the frozen one, written as the ECO's patch; an instance reference may also name a frozen synthesis cell (counter name) proved equivalent."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

TOOL = 'decision-diff'
COUNTER = re.compile(r'_\d+_')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
SIMULATION_WIDTH = 2048


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def say(message):
    print(f"{TOOL}: {message}", flush=True)


# liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([^\s(){};:,"\[]+(?:\[[^\]]*\])?)|([(){};:,]))', re.S)


def liberty_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = []
    lines = []
    line = 1
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            fail(f"{path}:{line}: text not understood: {text[position:position + 40]!r}")
        line += text.count('\n', position, match.start(match.lastindex))
        tokens.append(match.group(match.lastindex))
        lines.append(line)
        line += text.count('\n', match.start(match.lastindex), match.end())
        position = match.end()
    return tokens, lines


def liberty_groups(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    tokens, lines = liberty_tokens(path)
    position = 0

    def body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != '}':
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ':':
                # A simple attribute ends at its semicolon or at the end of its line.
                line = lines[position]
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ';' and \
                        (not value or lines[position] == line) and tokens[position] not in ('{', '}'):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
                attributes.setdefault(name, ' '.join(value).strip('"'))
            elif tokens[position] == '(':
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ')':
                    if tokens[position] != ',':
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    inner_attributes, inner_children = body()
                    if position >= len(tokens) or tokens[position] != '}':
                        fail(f"{path}: group {name} is not closed")
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                elif position < len(tokens) and tokens[position] == ';':
                    position += 1
                else:
                    fail(f"{path}: statement {name} not understood")
            else:
                fail(f"{path}: statement {name} {tokens[position]} not understood")
        return attributes, children

    _, top = body()
    if position != len(tokens) or len(top) != 1 or top[0][0] != 'library':
        fail(f"{path}: one library group expected")
    return top[0]


def bus_range(types, name):
    if name not in types:
        fail(f"bus type {name} is not defined")
    attributes = types[name]
    try:
        start = int(attributes['bit_from'])
        stop = int(attributes['bit_to'])
    except (KeyError, ValueError):
        fail(f"bus type {name} has no bit range")
    step = -1 if start >= stop else 1
    return list(range(start, stop + step, step))


def read_liberty(paths):
    """Cells by name: pins in order (name, direction, function, bits), class and clock pins."""
    cells = {}
    for path in paths:
        _, _, attributes, children = liberty_groups(path)
        types = {arguments[0]: attributes for kind, arguments, attributes, _ in children if kind == 'type'}
        for kind, arguments, attributes, members in children:
            if kind != 'cell':
                continue
            name = arguments[0]
            cell = {'name': name, 'pins': {}, 'order': [], 'ff': None, 'latch': False,
                    'statetable': False, 'clock_pins': set(), 'reset_pins': set(),
                    'gate': 'clock_gating_integrated_cell' in attributes}
            local_types = dict(types)
            local_types.update({arguments[0]: attributes for kind, arguments, attributes, _ in members
                                if kind == 'type'})
            for member, member_arguments, member_attributes, _ in members:
                if member in ('pin', 'bus'):
                    pin = member_arguments[0]
                    direction = member_attributes.get('direction')
                    if direction not in ('input', 'output', 'internal', 'inout'):
                        fail(f"{path}: pin {pin} of {name} has no direction")
                    bits = None
                    if member == 'bus':
                        bits = bus_range(local_types, member_attributes.get('bus_type'))
                    cell['pins'][pin] = {'direction': direction, 'function': member_attributes.get('function'),
                                         'bits': bits}
                    cell['order'].append(pin)
                    if member_attributes.get('clock') == 'true' or \
                            member_attributes.get('clock_gate_clock_pin') == 'true':
                        cell['clock_pins'].add(pin)
                elif member in ('ff', 'ff_bank'):
                    cell['ff'] = (member_arguments, member_attributes)
                elif member in ('latch', 'latch_bank'):
                    cell['latch'] = True
                elif member == 'statetable':
                    cell['statetable'] = True
            if cell['ff']:
                ff_attributes = cell['ff'][1]
                for pin in expression_names(ff_attributes.get('clocked_on', '')):
                    cell['clock_pins'].add(pin)
                for field in ('clear', 'preset'):
                    for pin in expression_names(ff_attributes.get(field, '')):
                        cell['reset_pins'].add(pin)
            classify(cell)
            cells[name] = cell
    return cells


def expression_names(text):
    return set(re.findall(r'[A-Za-z_][A-Za-z0-9_\[\]]*', text))


def classify(cell):
    pins = cell['pins']
    inputs = [pin for pin in cell['order'] if pins[pin]['direction'] == 'input']
    outputs = [pin for pin in cell['order'] if pins[pin]['direction'] == 'output']
    cell['inputs'] = inputs
    cell['outputs'] = outputs
    functions = [pins[pin]['function'] for pin in outputs]
    if cell['ff'] and not cell['latch'] and not cell['statetable']:
        cell['kind'] = 'register'
    elif cell['ff'] or cell['latch'] or cell['statetable'] or cell['gate'] or not outputs \
            or any(function is None for function in functions) \
            or any(pins[pin]['bits'] for pin in cell['order']) \
            or any(pins[pin]['direction'] == 'inout' for pin in cell['order']):
        cell['kind'] = 'blackbox'
    else:
        cell['kind'] = 'logic'
        cell['evaluate'] = {}
        for pin, function in zip(outputs, functions):
            tree = parse_function(function, inputs, cell['name'])
            code = f"lambda M, {', '.join(inputs)}: {python_expression(tree)}" if inputs \
                else f"lambda M: {python_expression(tree)}"
            cell['evaluate'][pin] = eval(code)
        if len(inputs) == 1 and len(outputs) == 1 and parse_function(functions[0], inputs, cell['name']) \
                == ('var', inputs[0]):
            cell['kind'] = 'buffer'
        elif not inputs and len(outputs) == 1:
            value = cell['evaluate'][outputs[0]](1)
            cell['kind'] = 'constant'
            cell['value'] = value
        else:
            cell['symmetry'] = symmetric_classes(cell)
            cell['onset'] = onset_rows(cell)


# Liberty functions: ! and ' are NOT, * & and juxtaposition AND, + | OR, ^ XOR

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text, inputs, cell):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"function {text!r} of {cell} not understood")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            left = ('or', left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = ('xor', left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            left = ('and', left, parse_unary())
        return left

    def parse_unary():
        if peek() == '!':
            take()
            node = ('not', parse_unary())
        elif peek() == '(':
            take()
            node = parse_or()
            if take() != ')':
                fail(f"function {text!r} of {cell}: ) expected")
        else:
            token = take()
            if token in ('0', '1'):
                node = ('const', int(token))
            elif token in inputs:
                node = ('var', token)
            else:
                fail(f"function {text!r} of {cell}: {token} is not an input")
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if index != len(tokens):
        fail(f"function {text!r} of {cell} not understood")
    return tree


def python_expression(tree):
    kind = tree[0]
    if kind == 'var':
        return tree[1]
    if kind == 'const':
        return 'M' if tree[1] else '0'
    if kind == 'not':
        return f"(M ^ {python_expression(tree[1])})"
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f"({python_expression(tree[1])} {operator} {python_expression(tree[2])})"


def truth_patterns(count):
    size = 1 << count
    patterns = []
    for position in range(count):
        value = 0
        for row in range(size):
            if row >> position & 1:
                value |= 1 << row
        patterns.append(value)
    return size, patterns


def onset_rows(cell):
    """Rows of each output's truth table that give 1, as BLIF cubes over the inputs in order."""
    count = len(cell['inputs'])
    size, patterns = truth_patterns(count)
    mask = (1 << size) - 1
    rows = {}
    for pin in cell['outputs']:
        table = cell['evaluate'][pin](mask, *patterns)
        rows[pin] = [''.join(str(row >> position & 1) for position in range(count))
                     for row in range(size) if table >> row & 1]
    return rows


def symmetric_classes(cell):
    """Inputs that can be swapped without changing any output, as groups."""
    inputs = cell['inputs']
    count = len(inputs)
    if count > 8:
        return [[pin] for pin in inputs]
    size, patterns = truth_patterns(count)
    mask = (1 << size) - 1

    def tables(order):
        arguments = [patterns[order[position]] for position in range(count)]
        return tuple(cell['evaluate'][pin](mask, *arguments) for pin in cell['outputs'])

    reference = tables(list(range(count)))
    groups = []
    for position, pin in enumerate(inputs):
        for group in groups:
            other = inputs.index(group[0])
            order = list(range(count))
            order[position], order[other] = order[other], order[position]
            if tables(order) == reference:
                group.append(pin)
                break
        else:
            groups.append([pin])
    return groups


# netlist

DECLARATION = re.compile(r'(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)')
INSTANCE = re.compile(r'([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)', re.S)
CONNECTION = re.compile(r'\s*\.([A-Za-z_][\w$]*)\s*\(\s*(.*?)\s*\)\s*', re.S)
REFERENCE = re.compile(r"\\(\S+)|(\d+)'[bB]([01]+)|([A-Za-z_][\w$]*)\s*(?:\[(\d+)\])?")


class Netlist:
    def __init__(self, path, cells, read=True):
        self.path = path
        self.library = cells
        self.module = None
        self.widths = {}
        self.port_order = []
        self.port_direction = {}
        self.port_bits = {}
        self.names = []
        self.masters = []
        self.pins = []
        if read:
            self.read()
            self.connect()

    def bits(self, expression, where):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            if not expression.endswith('}'):
                fail(f"{where}: connection not understood: {expression[:80]}")
            parts = [part.strip() for part in expression[1:-1].split(',')]
        else:
            parts = [expression]
        names = []
        for part in parts:
            match = REFERENCE.fullmatch(part)
            if not match:
                fail(f"{where}: connection not understood: {part[:80]}")
            if match.group(1):
                names.append(match.group(1))
            elif match.group(2):
                digits = match.group(3)
                if len(digits) != int(match.group(2)):
                    fail(f"{where}: constant not understood: {part}")
                names.extend(f"1'b{digit}" for digit in digits)
            elif match.group(5) is not None:
                name = match.group(4)
                if name not in self.widths:
                    fail(f"{where}: {name} is not a declared vector")
                names.append(f"{name}[{match.group(5)}]")
            else:
                name = match.group(4)
                if name in self.widths:
                    high, low = self.widths[name]
                    step = -1 if high >= low else 1
                    names.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    names.append(name)
        return names

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        line = 1
        modules = 0
        declared = {}
        scalars = set()
        for statement in text.split(';'):
            where = f"{self.path}:{line + len(statement) - len(statement.lstrip())}"
            line += statement.count('\n')
            body = statement.strip()
            if not body:
                continue
            if body.startswith('endmodule'):
                body = body[len('endmodule'):].strip()
                if not body:
                    continue
            if body.startswith('module '):
                modules += 1
                match = re.fullmatch(r'module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)', body, re.S)
                if not match:
                    fail(f"{where}: module header not understood")
                self.module = match.group(1).lstrip('\\')
                self.port_order = [name.strip().lstrip('\\') for name in match.group(2).split(',') if name.strip()]
                continue
            if body.startswith('assign'):
                fail(f"{where}: assign statement in a mapped netlist: {body[:80]}")
            declaration = DECLARATION.fullmatch(body)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = name.lstrip('\\')
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                else:
                    scalars.add(name)
                if kind == 'inout':
                    fail(f"{where}: inout port {name}")
                if kind in ('input', 'output'):
                    declared[name] = kind
                continue
            instance = INSTANCE.fullmatch(body)
            if not instance:
                fail(f"{where}: statement not understood: {' '.join(body.split())[:100]}")
            master, name, inner = instance.groups()
            name = name.lstrip('\\')
            cell = self.library.get(master)
            if cell is None:
                fail(f"{where}: cell {master} of {name} is in no Liberty file")
            connections = {}
            for item in re.split(r',\s*(?=\.)', inner.strip()):
                if not item.strip():
                    continue
                connection = CONNECTION.fullmatch(item)
                if not connection:
                    fail(f"{where}: pin connection not understood: {item.strip()[:80]}")
                pin, expression = connection.groups()
                if pin not in cell['pins']:
                    fail(f"{where}: {pin} is not a pin of {master}")
                nets = self.bits(expression, where)
                pin_bits = cell['pins'][pin]['bits']
                if pin_bits is None:
                    if len(nets) > 1:
                        fail(f"{where}: {len(nets)} nets on pin {pin} of {name}")
                    if nets:
                        connections[pin] = nets[0]
                else:
                    if nets and len(nets) != len(pin_bits):
                        fail(f"{where}: {len(nets)} nets on bus {pin} of {name}, {len(pin_bits)} expected")
                    for index, net in zip(pin_bits, nets):
                        connections[f"{pin}[{index}]"] = net
            self.names.append(name)
            self.masters.append(master)
            self.pins.append(connections)
        if modules != 1:
            fail(f"{self.path} holds {modules} modules, one flat module expected")
        for name in self.port_order:
            if name not in declared:
                fail(f"{self.path}: port {name} is not declared")
            self.port_direction[name] = declared[name]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                self.port_bits[name] = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                self.port_bits[name] = [name]
        for name, (high, low) in self.widths.items():
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                if f"{name}[{index}]" in scalars:
                    fail(f"{self.path}: wire {name}[{index}] is both a scalar and a vector bit")

    def connect(self):
        """Drivers and loads by net; a driver is (cell index, pin), ('port', name) or ('const', value)."""
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        for name in self.port_order:
            for bit in self.port_bits[name]:
                if self.port_direction[name] == 'input':
                    self.driver[bit] = ('port', bit)
                    self.inputs.append(bit)
                else:
                    self.loads.setdefault(bit, []).append(('port', bit))
                    self.outputs.append(bit)
        for value in (0, 1):
            self.driver[f"1'b{value}"] = ('const', value)
        for index, (master, connections) in enumerate(zip(self.masters, self.pins)):
            cell = self.library[master]
            for pin, net in connections.items():
                direction = cell['pins'][pin.split('[')[0]]['direction']
                if direction == 'output':
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers ({self.names[index]} and {self.describe(net)})")
                    self.driver[net] = (index, pin)
                elif direction == 'input':
                    self.loads.setdefault(net, []).append((index, pin))
                else:
                    fail(f"{self.path}: pin {pin} of {master} has direction {direction}")
        for net, loads in self.loads.items():
            if net not in self.driver:
                fail(f"{self.path}: net {net} has loads and no driver")
        self.index = {name: index for index, name in enumerate(self.names)}
        if len(self.index) != len(self.names):
            fail(f"{self.path}: two instances share a name")
        self.kinds = [self.library[master]['kind'] for master in self.masters]

    def describe(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return 'nothing'
        if driver[0] in ('port', 'const'):
            return f"{driver[0]} {driver[1]}"
        return f"{self.names[driver[0]]}.{driver[1]}"

    def through_buffers(self, net):
        seen = 0
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] in ('port', 'const'):
                return net
            index = driver[0]
            if self.kinds[index] != 'buffer':
                return net
            cell = self.library[self.masters[index]]
            net = self.pins[index].get(cell['inputs'][0])
            if net is None:
                fail(f"{self.path}: buffer {self.names[index]} has no input")
            seen += 1
            if seen > 100000:
                fail(f"{self.path}: buffer loop at {net}")


def is_counter(name):
    return COUNTER.fullmatch(name) is not None


def register_base(name):
    return REGISTER_SUFFIX.sub('', name)


# registers and named instances on both sides

class Side:
    """One netlist with its registers and named instances keyed across both netlists."""

    def __init__(self, netlist, prefix=None):
        self.netlist = netlist
        self.registers = {}
        self.instances = {}
        for index, name in enumerate(netlist.names):
            kind = netlist.kinds[index]
            if kind == 'register':
                self.registers[name] = index
            elif kind == 'blackbox':
                if is_counter(name):
                    fail(f"{netlist.path}: {netlist.masters[index]} {name} has no name of its own")
                self.instances[name] = index
            elif not is_counter(name) and not (prefix and name.startswith(prefix)):
                self.instances[name] = index
        self.uid = {}

    def index_of(self, name):
        return self.netlist.index[name]

    def q_net(self, name):
        index = self.registers[name]
        cell = self.netlist.library[self.netlist.masters[index]]
        nets = [self.netlist.pins[index].get(pin) for pin in cell['outputs']]
        return nets[0] if nets and nets[0] and not is_counter(nets[0]) else None


def match_registers(frozen, patched):
    """Pairs frozen and patched registers: by name without the type suffix, and by output net where
    one side has a counter name."""
    # A register whose output net has several names (seq.north_drops[14] drives apb.north_drops[14])
    # can lose its name to the counter in one synthesis and keep it in the other. Such a pair is
    # matched by its output net, and only where one of the two names is a counter, so that a real
    # rename still fails.
    patched_by_base = {}
    for name in patched.registers:
        if not is_counter(name):
            base = register_base(name)
            if base in patched_by_base:
                fail(f"{patched.netlist.path}: two registers named {base}")
            patched_by_base[base] = name
    frozen_bases = set()
    for name in frozen.registers:
        if not is_counter(name):
            base = register_base(name)
            if base in frozen_bases:
                fail(f"{frozen.netlist.path}: two registers named {base}")
            frozen_bases.add(base)
    patched_by_q = {}
    for name in patched.registers:
        net = patched.q_net(name)
        if net:
            patched_by_q.setdefault(net, []).append(name)

    pairs = {}
    taken = set()
    for name in frozen.registers:
        if not is_counter(name) and register_base(name) in patched_by_base:
            other = patched_by_base[register_base(name)]
            pairs[name] = other
            taken.add(other)
    by_output = []
    for name in frozen.registers:
        if name in pairs:
            continue
        net = frozen.q_net(name)
        candidates = [other for other in patched_by_q.get(net, []) if other not in taken
                      and (is_counter(name) or is_counter(other)) and
                      (is_counter(other) or register_base(other) not in frozen_bases)]
        if len(candidates) == 1:
            pairs[name] = candidates[0]
            taken.add(candidates[0])
            by_output.append((name, candidates[0]))
    missing = sorted(name for name in frozen.registers if name not in pairs)
    if missing:
        shown = ', '.join(missing[:10])
        fail(f"{len(missing)} frozen registers are not in the patched netlist (renamed or removed): {shown}")
    for name, other in pairs.items():
        if frozen.netlist.masters[frozen.registers[name]] != patched.netlist.masters[patched.registers[other]]:
            fail(f"register {name} is {frozen.netlist.masters[frozen.registers[name]]} in the frozen netlist "
                 f"and {patched.netlist.masters[patched.registers[other]]} in the patched one")
    new = sorted(name for name in patched.registers if name not in taken)
    for name in new:
        if is_counter(name):
            fail(f"new register {name} of the patched netlist has no name of its own")
        if register_base(name) in frozen_bases:
            fail(f"new register {name} has the name of a frozen register")

    for name, other in pairs.items():
        frozen.uid[name] = ('frozen', name)
        patched.uid[other] = ('frozen', name)
    for name in new:
        patched.uid[name] = ('new', name)

    for name in frozen.instances:
        if name not in patched.instances:
            fail(f"named instance {name} of the frozen netlist is not in the patched netlist")
        if frozen.netlist.masters[frozen.instances[name]] != patched.netlist.masters[patched.instances[name]]:
            fail(f"named instance {name} changed master")
    new_instances = sorted(name for name in patched.instances if name not in frozen.instances)
    for name in new_instances:
        cell = patched.netlist.library[patched.netlist.masters[patched.instances[name]]]
        if not cell['gate']:
            fail(f"new named instance {name} ({cell['name']}) is not a clock gate")
    return pairs, by_output, new, new_instances


# leaves, keys and structure classes

class Structure:
    """Structure classes shared by both netlists: equal class, equal structure over the same leaves."""

    def __init__(self):
        self.table = {}
        self.nodes = []

    def intern(self, node):
        number = self.table.get(node)
        if number is None:
            number = len(self.nodes)
            self.table[node] = number
            self.nodes.append(node)
        return number


def leaf_of(side, net):
    """The leaf that drives a net (buffers seen through), or None for a logic cell."""
    netlist = side.netlist
    driver = netlist.driver.get(net)
    if driver is None:
        fail(f"{netlist.path}: net {net} has no driver")
    if driver[0] == 'port':
        return ('port', driver[1])
    if driver[0] == 'const':
        return ('const', driver[1])
    index, pin = driver
    name = netlist.names[index]
    kind = netlist.kinds[index]
    if kind == 'register':
        return ('register', side.uid[name], pin)
    if name in side.instances:
        return ('instance', name, pin)
    if kind == 'constant':
        return ('const', netlist.library[netlist.masters[index]]['value'])
    if kind == 'logic':
        return None
    fail(f"{netlist.path}: {netlist.masters[index]} {name} cannot be placed in a cone")


def classify_nets(side, structure, roots):
    """Structure class of every net that the roots reach, buffers seen through."""
    netlist = side.netlist
    classes = side.classes
    for root in roots:
        stack = [netlist.through_buffers(root)]
        while stack:
            net = stack[-1]
            if net in classes:
                stack.pop()
                continue
            leaf = leaf_of(side, net)
            if leaf is not None:
                classes[net] = structure.intern(('leaf', leaf))
                stack.pop()
                continue
            index, pin = netlist.driver[net]
            cell = netlist.library[netlist.masters[index]]
            inputs = []
            pending = False
            for input_pin in cell['inputs']:
                source = netlist.pins[index].get(input_pin)
                if source is None:
                    fail(f"{netlist.path}: input {input_pin} of {netlist.names[index]} is not connected")
                source = netlist.through_buffers(source)
                inputs.append(source)
                if source not in classes:
                    pending = True
                    if source in side.visiting:
                        fail(f"{netlist.path}: combinational loop through {netlist.names[index]}")
                    stack.append(source)
            if pending:
                side.visiting.add(net)
                continue
            side.visiting.discard(net)
            stack.pop()
            by_pin = {input_pin: classes[source] for input_pin, source in zip(cell['inputs'], inputs)}
            arguments = []
            for group in cell['symmetry']:
                arguments.append(tuple(sorted(by_pin[input_pin] for input_pin in group)))
            classes[net] = structure.intern(('cell', cell['name'], pin, tuple(arguments)))


def key_nets(side):
    """Every cone's root: register inputs, named instances' inputs, output ports."""
    netlist = side.netlist
    keys = {}
    roles = {}
    for name, index in side.registers.items():
        cell = netlist.library[netlist.masters[index]]
        for pin in cell['inputs']:
            net = netlist.pins[index].get(pin)
            if net is None:
                fail(f"{netlist.path}: pin {pin} of register {name} is not connected")
            key = ('register', side.uid[name], pin)
            keys[key] = net
            roles[key] = 'clock' if pin in cell['clock_pins'] else 'reset' if pin in cell['reset_pins'] else 'data'
    for name, index in side.instances.items():
        cell = netlist.library[netlist.masters[index]]
        for pin, net in netlist.pins[index].items():
            if cell['pins'][pin.split('[')[0]]['direction'] != 'input':
                continue
            key = ('instance', name, pin)
            keys[key] = net
            roles[key] = 'clock' if pin in cell['clock_pins'] else 'data'
    for bit in netlist.outputs:
        keys[('port', bit)] = bit
        roles[('port', bit)] = 'data'
    return keys, roles


def key_text(key):
    if key[0] == 'register':
        return f"{key[1][1]}/{key[2]}"
    if key[0] == 'instance':
        return f"{key[1]}/{key[2]}"
    return key[1]


# function comparison

def simulate(structure, library, roots, width, leaf_value):
    """Values of the classes under the roots, width patterns at once; leaf_value gives a leaf class's."""
    mask = (1 << width) - 1
    values = {}
    for root in roots:
        stack = [root]
        while stack:
            number = stack[-1]
            if number in values:
                stack.pop()
                continue
            node = structure.nodes[number]
            if node[0] == 'leaf':
                leaf = node[1]
                if leaf[0] == 'const':
                    values[number] = mask if leaf[1] else 0
                else:
                    values[number] = leaf_value(number)
                stack.pop()
                continue
            _, master, pin, arguments = node
            missing = [argument for group in arguments for argument in group if argument not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            cell = library[master]
            by_pin = {}
            for group, members in zip(cell['symmetry'], arguments):
                for input_pin, argument in zip(group, members):
                    by_pin[input_pin] = values[argument]
            values[number] = cell['evaluate'][pin](mask, *[by_pin[input_pin] for input_pin in cell['inputs']])
    return values


def cone_leaves(structure, roots):
    leaves = set()
    seen = set()
    stack = list(roots)
    while stack:
        number = stack.pop()
        if number in seen:
            continue
        seen.add(number)
        node = structure.nodes[number]
        if node[0] == 'leaf':
            if node[1][0] != 'const':
                leaves.add(number)
        else:
            stack.extend(argument for group in node[3] for argument in group)
    return leaves, seen


def verilog_name(text):
    return '\\' + text + ' '


def write_blif(path, model, structure, library, roots, leaves):
    """Cones as a BLIF model over the leaf classes (l<class>), one output per root."""
    _, nodes = cone_leaves(structure, [root for _, root in roots])
    with open(path, 'w') as out:
        out.write(f".model {model}\n.inputs {' '.join(f'l{number}' for number in sorted(leaves))}\n")
        out.write(f".outputs {' '.join(name for name, _ in roots)}\n")
        for number in sorted(nodes):
            node = structure.nodes[number]
            if node[0] == 'leaf':
                if node[1][0] == 'const':
                    out.write(f".names n{number}\n{'1' if node[1][1] else ''}\n")
                else:
                    out.write(f".names l{number} n{number}\n1 1\n")
                continue
            _, master, pin, arguments = node
            cell = library[master]
            by_pin = {}
            for group, members in zip(cell['symmetry'], arguments):
                by_pin.update(zip(group, members))
            out.write(f".names {' '.join(f'n{by_pin[input_pin]}' for input_pin in cell['inputs'])} n{number}\n")
            for row in cell['onset'][pin]:
                out.write(f"{row} 1\n")
        for name, root in roots:
            out.write(f".names n{root} {name}\n1 1\n")
        out.write(".end\n")


def run_tool(command, log_path, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{what}: {command[0]} timed out")
    with open(log_path, 'w') as log:
        log.write(result.stdout)
        log.write(result.stderr)
    if result.returncode != 0:
        fail(f"{what}: {command[0]} failed, see {log_path}")
    return result.stdout + result.stderr


def run_tools(commands, what):
    """Runs (command, log) pairs side by side."""
    running = []
    for command, log_path in commands:
        log = open(log_path, 'w')
        try:
            running.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, command, log_path))
        except FileNotFoundError:
            fail(f"{what}: {command[0]} is not installed")
    for process, log, command, log_path in running:
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{what}: {command[0]} timed out, see {log_path}")
        finally:
            log.close()
        if status != 0:
            fail(f"{what}: {command[0]} failed, see {log_path}")


def abc_cec(first, second, log_path, what, seconds=1200):
    """ABC's equivalence check of two BLIF files, outputs and inputs matched by name:
    ('equal', None), ('different', input pattern) or ('undecided', None)."""
    text = run_tool(['yosys-abc', '-c', f"cec -T {seconds} -C 1000000 {first} {second}"], log_path, what)
    if 'Reading network from file has failed' in text or 'Cannot' in text:
        fail(f"{what}: ABC could not read the networks, see {log_path}")
    if re.search(r'Networks are equivalent', text):
        return 'equal', None
    if re.search(r'Networks are NOT EQUIVALENT', text):
        match = re.search(r'Input pattern:\s*(.*)', text)
        pattern = {}
        if match:
            for item in match.group(1).split():
                name, _, value = item.partition('=')
                if value not in ('0', '1'):
                    fail(f"{what}: input pattern not understood in {log_path}: {item}")
                pattern[name] = int(value)
        failing = re.search(r'Output (\S+): Value in Network1', text)
        return 'different', (pattern, failing.group(1) if failing else None)
    return 'undecided', None


def prove_equal(structure, library, pending, work, generator, label='cones', seconds=1200, strict=True):
    """Splits the pending (key, first class, second class) into equal, different and undecided: ABC
    proves the remaining outputs equal, or gives an input pattern that simulation confirms. Outside
    strict mode a time limit, a round limit or a counterexample that simulation misses leaves the
    rest undecided instead of failing."""
    what = 'cone proof' if label == 'cones' else f'{label} proof'
    changed = []
    undecided = []
    rounds = 0
    while pending:
        rounds += 1
        if rounds > 200:
            if strict:
                fail(f"{what}: more than 200 rounds of counterexamples")
            return [], changed, rounds - 1, undecided + pending
        leaves, _ = cone_leaves(structure, [number for _, first, second in pending for number in (first, second)])
        first_path = os.path.join(work, f'{label}_frozen.blif')
        second_path = os.path.join(work, f'{label}_patched.blif')
        write_blif(first_path, 'frozen', structure, library,
                   [(f"k{index}", first) for index, (_, first, _) in enumerate(pending)], leaves)
        write_blif(second_path, 'patched', structure, library,
                   [(f"k{index}", second) for index, (_, _, second) in enumerate(pending)], leaves)
        log_path = os.path.join(work, f'{label}_cec_{rounds}.log')
        verdict, witness = abc_cec(first_path, second_path, log_path, what, seconds)
        if verdict == 'equal':
            return pending, changed, rounds, undecided
        if verdict == 'undecided':
            if strict:
                fail(f"{what}: ABC decided nothing (undecided or time limit), see {log_path}")
            return [], changed, rounds, undecided + pending
        pattern, failing = witness

        values_by_class = {}
        for name, value in pattern.items():
            if not re.fullmatch(r'l\d+', name):
                fail(f"{what}: unknown input {name} in the counterexample")
            values_by_class[int(name[1:])] = value
        width = 256
        mask = (1 << width) - 1
        random_values = {}

        def leaf_value(number):
            if number in values_by_class:
                return mask if values_by_class[number] else 0
            if number not in random_values:
                random_values[number] = generator.getrandbits(width)
            return random_values[number]

        roots = [number for _, first, second in pending for number in (first, second)]
        values = simulate(structure, library, roots, width, leaf_value)
        still = []
        refuted = set()
        for index, (key, first, second) in enumerate(pending):
            if values[first] != values[second]:
                changed.append(key)
                refuted.add(f"k{index}")
            else:
                still.append((key, first, second))
        if failing not in refuted:
            if strict:
                fail(f"{what}: ABC's counterexample for {failing} does not show in simulation")
            if failing is None or not re.fullmatch(r'k\d+', failing) or int(failing[1:]) >= len(pending):
                return [], changed, rounds, undecided + still
            undecided.append(pending[int(failing[1:])])
            still.remove(pending[int(failing[1:])])
        pending = still
    return [], changed, rounds, undecided


def compare(frozen, patched, structure, library, work):
    """Changed keys, new keys and the count of each way a comparison was decided."""
    frozen_keys, frozen_roles = key_nets(frozen)
    patched_keys, _ = key_nets(patched)
    for side, keys in ((frozen, frozen_keys), (patched, patched_keys)):
        side.classes = {}
        side.visiting = set()
        classify_nets(side, structure, keys.values())
    counts = {'structure': 0, 'simulation': 0, 'counterexample': 0, 'proof': 0}

    lost = sorted(key_text(key) for key in frozen_keys if key not in patched_keys)
    if lost:
        fail(f"{len(lost)} pins of the frozen netlist have no partner in the patched one: {', '.join(lost[:10])}")
    new_keys = sorted((key for key in patched_keys if key not in frozen_keys), key=key_text)
    pending = []
    for key, net in frozen_keys.items():
        frozen_class = frozen.classes[frozen.netlist.through_buffers(net)]
        patched_class = patched.classes[patched.netlist.through_buffers(patched_keys[key])]
        if frozen_class == patched_class:
            counts['structure'] += 1
        else:
            pending.append((key, frozen_class, patched_class))
    pending.sort(key=lambda item: key_text(item[0]))
    say(f"{len(frozen_keys)} cones compared, {counts['structure']} equal in structure, "
        f"{len(pending)} left for simulation and proof")

    # Random simulation refutes most changed cones at once; ABC decides the rest.
    changed = []
    generator = random.Random(20261226)
    random_values = {}

    def leaf_value(number):
        if number not in random_values:
            random_values[number] = generator.getrandbits(SIMULATION_WIDTH)
        return random_values[number]

    roots = [number for _, frozen_class, patched_class in pending for number in (frozen_class, patched_class)]
    values = simulate(structure, library, roots, SIMULATION_WIDTH, leaf_value)
    still = []
    for key, frozen_class, patched_class in pending:
        if values[frozen_class] != values[patched_class]:
            changed.append(key)
        else:
            still.append((key, frozen_class, patched_class))
    counts['simulation'] = len(changed)
    proven, refuted, rounds, _ = prove_equal(structure, library, still, work, generator)
    counts['counterexample'] = len(refuted)
    counts['proof'] = len(proven)
    counts['proof_rounds'] = rounds
    changed.extend(refuted)
    return set(changed), new_keys, counts, frozen_keys, patched_keys, frozen_roles


# patch

class Patch:
    def __init__(self, patched, prefix, new_instances, equivalents):
        self.patched = patched
        self.prefix = prefix
        self.new_instances = set(new_instances)
        self.equivalents = equivalents
        self.reused = set()
        self.net_names = {}
        self.cell_names = {}
        self.cells = []
        self.nets = 0

    def new_net(self, net):
        if net not in self.net_names:
            self.nets += 1
            self.net_names[net] = f"{self.prefix}_net_{self.nets}"
        return self.net_names[net]

    def reference(self, net):
        """Net reference of a patched net: a frozen cell's output proved equivalent, or else the logic
        behind it, copied on first use."""
        netlist = self.patched.netlist
        net = netlist.through_buffers(net)
        leaf = leaf_of(self.patched, net)
        if leaf is None:
            number = self.patched.classes[net]
            if number in self.equivalents:
                self.reused.add(number)
                name, pin = self.equivalents[number]
                return {'instance': name, 'pin': pin}
            self.copy(net)
            return {'new': self.net_names[net]}
        if leaf[0] == 'register':
            if leaf[1][0] == 'new':
                return {'new': self.new_net(net)}
            return {'register': leaf[1][1], 'pin': leaf[2]}
        if leaf[0] == 'instance':
            if leaf[1] in self.new_instances:
                return {'new': self.new_net(net)}
            return {'instance': leaf[1], 'pin': leaf[2]}
        if leaf[0] == 'port':
            return {'port': leaf[1]}
        return {'const': leaf[1]}

    def copy(self, root):
        """Copies the logic cells behind a net, leaves first, each cell once."""
        netlist = self.patched.netlist
        stack = [root]
        while stack:
            net = stack[-1]
            index, _ = netlist.driver[net]
            if index in self.cell_names:
                stack.pop()
                continue
            cell = netlist.library[netlist.masters[index]]
            sources = [netlist.through_buffers(netlist.pins[index][pin]) for pin in cell['inputs']]
            waiting = [source for source in sources if leaf_of(self.patched, source) is None
                       and self.patched.classes[source] not in self.equivalents
                       and netlist.driver[source][0] not in self.cell_names]
            if waiting:
                stack.extend(reversed(waiting))
                continue
            stack.pop()
            name = f"{self.prefix}_cell_{len(self.cells) + 1}"
            self.cell_names[index] = name
            pins = {}
            for pin in cell['inputs']:
                pins[pin] = self.reference(netlist.pins[index][pin])
            for pin in cell['outputs']:
                output = netlist.pins[index].get(pin)
                if output is not None:
                    pins[pin] = {'new': self.new_net(output)}
            self.cells.append({'name': name, 'master': netlist.masters[index], 'pins': pins,
                               'patched_cell': netlist.names[index]})


def changed_sinks(frozen, changed):
    """The frozen pins of the changed keys and the nets on them."""
    netlist = frozen.netlist
    sinks = set()
    roots = []
    for key in changed:
        if key[0] == 'port':
            sinks.add(('port', key[1]))
            roots.append(key[1])
        else:
            name = key[1][1] if key[0] == 'register' else key[1]
            index = netlist.index[name]
            sinks.add((index, key[2]))
            roots.append(netlist.pins[index][key[2]])
    return sinks, roots


def removable_cells(frozen, changed_sinks, roots, kept=()):
    """Frozen cells whose whole fan-out lies in the changed cones (buffers and tie cells included),
    none of the kept cells among them."""
    netlist = frozen.netlist
    candidates = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver[net]
        if driver[0] in ('port', 'const'):
            continue
        index = driver[0]
        kind = netlist.kinds[index]
        name = netlist.names[index]
        if kind not in ('logic', 'buffer', 'constant') or name in frozen.instances or index in kept:
            continue
        candidates.add(index)
        cell = netlist.library[netlist.masters[index]]
        stack.extend(netlist.pins[index][pin] for pin in cell['inputs'])
    changed = True
    while changed:
        changed = False
        for index in sorted(candidates):
            cell = netlist.library[netlist.masters[index]]
            for pin in cell['outputs']:
                net = netlist.pins[index].get(pin)
                for load in netlist.loads.get(net, []):
                    if load in changed_sinks or load[0] in candidates:
                        continue
                    candidates.discard(index)
                    changed = True
                    break
                if index not in candidates:
                    break
    return candidates


# nets proved equivalent

def reuse_candidates(frozen, removed, database):
    """Frozen nets that new logic may take, by structure class, each as (cell, output pin): the output
    of a counter-named logic cell that the database holds and the patch does not remove."""
    netlist = frozen.netlist
    by_class = {}
    for net, number in frozen.classes.items():
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ('port', 'const'):
            continue
        index, pin = driver
        name = netlist.names[index]
        if netlist.kinds[index] != 'logic' or not is_counter(name) or name not in database or index in removed:
            continue
        if number not in by_class or name < by_class[number][0]:
            by_class[number] = (name, pin)
    return by_class


def patch_cone_classes(patched, roots):
    """Structure classes of the logic nets that the patch would copy below the roots."""
    netlist = patched.netlist
    seen = set()
    classes = set()
    stack = [netlist.through_buffers(net) for net in roots]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if leaf_of(patched, net) is not None:
            continue
        classes.add(patched.classes[net])
        index, _ = netlist.driver[net]
        cell = netlist.library[netlist.masters[index]]
        stack.extend(netlist.through_buffers(netlist.pins[index][pin]) for pin in cell['inputs'])
    return classes


def find_equivalents(structure, library, wanted, by_class, work):
    """Frozen cell outputs equal in function to the wanted patched classes, same polarity, as a map
    from class to (cell, pin), and the count of each way a match was decided."""
    # Equal structure is a proof. Other candidates share the patched net's random signature and
    # are proven by ABC. A net whose signature is constant (a wide decode, say) is taken only
    # when ABC also shows a pattern on which it differs from that constant, because constants
    # are never matched and a near-constant signature says little.
    width = SIMULATION_WIDTH
    mask = (1 << width) - 1
    generator = random.Random(20261227)
    random_values = {}

    def leaf_value(number):
        if number not in random_values:
            random_values[number] = generator.getrandbits(width)
        return random_values[number]

    wanted = sorted(wanted)
    values = simulate(structure, library, list(by_class) + wanted, width, leaf_value)
    by_signature = {}
    for number in sorted(by_class, key=lambda number: by_class[number]):
        by_signature.setdefault(values[number], []).append(number)

    leaf_sets = {}

    def leaves_of(number):
        if number not in leaf_sets:
            leaf_sets[number], _ = cone_leaves(structure, [number])
        return leaf_sets[number]

    candidates = {}
    pending = []
    for number in wanted:
        value = values[number]
        if number in by_class:
            candidates[number] = [number]
        elif value in (0, mask):
            candidates[number] = [other for other in by_signature.get(value, [])
                                  if leaves_of(other) == leaves_of(number)][:8]
        else:
            candidates[number] = by_signature.get(value, [])[:8]
        for other in candidates[number]:
            if other != number:
                pending.append((('match', number, other), other, number))
        if candidates[number] and value in (0, mask):
            constant = structure.intern(('leaf', ('const', 1 if value else 0)))
            # The constant goes second: ABC's input pattern covers the first network's output.
            pending.append((('varies', number), number, constant))

    proven, refuted, rounds, undecided = prove_equal(structure, library, pending, work, generator,
                                                     label='reuse', seconds=120, strict=False)
    proven = set(proven_key for proven_key, _, _ in proven)
    refuted = set(refuted)
    equivalents = {}
    counts = {'structure': 0, 'proof': 0, 'refuted': 0, 'undecided': len(undecided), 'rounds': rounds}
    for number in wanted:
        if values[number] in (0, mask) and ('varies', number) not in refuted:
            continue
        for other in candidates[number]:
            if other == number or ('match', number, other) in proven:
                equivalents[number] = by_class[other]
                counts['structure' if other == number else 'proof'] += 1
                break
    counts['refuted'] = sum(1 for key in refuted if key[0] == 'match')
    return equivalents, counts


# The patch description, one JSON object:
#   changed_keys            pins whose cone changed: {"register", "patched_name", "pin", "role"},
#                           {"instance", "pin", "role"} or {"port", "role"}
#   new_registers           {"name", "key", "master", "pins"}, pins by name to net references, CLK included
#   new_clock_gates         {"name", "master", "pins"}
#   new_cells               {"name", "master", "pins", "patched_cell"}, the last one for reference only
#   changed_register_pins   {"register", "patched_name", "pin", "net"}: the new driver of an existing pin
#   changed_instance_pins   {"instance", "pin", "net"}
#   changed_ports           {"port", "net"}
#   removed_cells           {"name", "master"}: frozen synthesis cells whose whole fan-out is in changed
#                           cones, by their synthesis names
# A net reference is {"new": net}, {"register": name, "pin": pin} (a frozen register's output, by its
# database name), {"instance": name, "pin": pin}, {"port": name} or {"const": 0 or 1}. An instance is
# a named instance or a frozen synthesis cell with a counter name (such as _299167_) whose output is
# proved equivalent to the patched net, the same name in the database.

def build_patch(frozen, patched, pairs, by_output, new_registers, new_instances, changed,
                patched_keys, roles, prefix, equivalents):
    patch = Patch(patched, prefix, new_instances, equivalents)
    netlist = patched.netlist

    # outputs of the new registers and clock gates first
    for name in sorted(new_registers) + sorted(new_instances):
        index = patched.index_of(name)
        cell = netlist.library[netlist.masters[index]]
        for pin in cell['outputs']:
            if netlist.pins[index].get(pin) is not None:
                patch.new_net(netlist.pins[index][pin])

    changed_registers, changed_instances, changed_ports = [], [], []
    for key in sorted(changed, key=key_text):
        reference = patch.reference(patched_keys[key])
        if key[0] == 'register':
            name = key[1][1]
            changed_registers.append({'register': name, 'patched_name': pairs[name], 'pin': key[2],
                                      'net': reference})
        elif key[0] == 'instance':
            changed_instances.append({'instance': key[1], 'pin': key[2], 'net': reference})
        else:
            changed_ports.append({'port': key[1], 'net': reference})

    def instance_entry(name, label):
        index = patched.index_of(name)
        cell = netlist.library[netlist.masters[index]]
        pins = {}
        for pin, net in sorted(netlist.pins[index].items()):
            if cell['pins'][pin.split('[')[0]]['direction'] == 'input':
                pins[pin] = patch.reference(net)
            else:
                pins[pin] = {'new': patch.new_net(net)}
        return {label: name, 'master': netlist.masters[index], 'pins': pins}

    registers = [instance_entry(name, 'name') for name in sorted(new_registers)]
    for entry in registers:
        entry['key'] = register_base(entry['name'])
    gates = [instance_entry(name, 'name') for name in sorted(new_instances)]

    # frozen cells that only feed changed cones, none that drives a reused net
    frozen_netlist = frozen.netlist
    kept = {frozen_netlist.index[equivalents[number][0]] for number in patch.reused}
    sinks, roots = changed_sinks(frozen, changed)
    removed = removable_cells(frozen, sinks, roots, kept)
    removed_cells = sorted(({'name': frozen_netlist.names[index], 'master': frozen_netlist.masters[index]}
                            for index in removed if frozen_netlist.kinds[index] != 'buffer'),
                           key=lambda entry: entry['name'])
    removed_buffers = sum(1 for index in removed if frozen_netlist.kinds[index] == 'buffer')

    changed_keys = []
    for key in sorted(changed, key=key_text):
        if key[0] == 'register':
            changed_keys.append({'register': key[1][1], 'patched_name': pairs[key[1][1]], 'pin': key[2],
                                 'role': roles[key]})
        elif key[0] == 'instance':
            changed_keys.append({'instance': key[1], 'pin': key[2], 'role': roles[key]})
        else:
            changed_keys.append({'port': key[1], 'role': roles[key]})

    return {
        'format': 'decision-patch 1',
        'prefix': prefix,
        'changed_keys': changed_keys,
        'new_registers': registers,
        'new_clock_gates': gates,
        'new_cells': patch.cells,
        'changed_register_pins': changed_registers,
        'changed_instance_pins': changed_instances,
        'changed_ports': changed_ports,
        'removed_cells': removed_cells,
        'removed_buffers': removed_buffers,
        'renamed_registers': [{'frozen': name, 'patched': other} for name, other in sorted(pairs.items())
                              if name != other],
        'registers_matched_by_output': [{'frozen': name, 'patched': other} for name, other in sorted(by_output)],
    }, len(patch.reused)


# self-check: the patch applied to the frozen netlist

def apply_patch(frozen, patch):
    """The frozen netlist with the patch applied and the dead cells swept."""
    source = frozen.netlist
    library = source.library
    prefix = patch['prefix']
    names = list(source.names)
    masters = list(source.masters)
    pins = [dict(connections) for connections in source.pins]
    index = dict(source.index)
    inputs = set(source.inputs)
    new_nets = set()

    def net_of(reference, where):
        if not isinstance(reference, dict) or len(set(reference) - {'pin'}) != 1:
            fail(f"self-check: {where}: net reference {reference} not understood")
        if 'new' in reference:
            if not str(reference['new']).startswith(prefix):
                fail(f"self-check: {where}: new net {reference['new']} lacks the prefix {prefix}")
            return reference['new']
        if 'const' in reference:
            if reference['const'] not in (0, 1):
                fail(f"self-check: {where}: constant {reference['const']}")
            return f"1'b{reference['const']}"
        if 'port' in reference:
            if reference['port'] not in inputs:
                fail(f"self-check: {where}: {reference['port']} is not an input port")
            return reference['port']
        kind = 'register' if 'register' in reference else 'instance' if 'instance' in reference else None
        if kind is None or 'pin' not in reference:
            fail(f"self-check: {where}: net reference {reference} not understood")
        number = source.index.get(reference[kind])
        if number is None:
            fail(f"self-check: {where}: no {kind} {reference[kind]} in the frozen netlist")
        # An instance is a named one or a logic cell of the frozen synthesis.
        if (kind == 'register') != (source.kinds[number] == 'register') or \
                (kind == 'instance' and reference[kind] not in frozen.instances
                 and not (is_counter(reference[kind]) and source.kinds[number] == 'logic')):
            fail(f"self-check: {where}: {reference[kind]} is not a {kind}")
        cell = library[masters[number]]
        if reference['pin'] not in cell['outputs'] or reference['pin'] not in pins[number]:
            fail(f"self-check: {where}: {reference['pin']} is not a connected output of {reference[kind]}")
        return pins[number][reference['pin']]

    def add(entry, where):
        name = entry['name']
        if name in index:
            fail(f"self-check: {where}: instance {name} is already in the frozen netlist")
        cell = library.get(entry['master'])
        if cell is None:
            fail(f"self-check: {where}: unknown master {entry['master']}")
        connections = {}
        for pin, reference in entry['pins'].items():
            if pin.split('[')[0] not in cell['pins']:
                fail(f"self-check: {where}: {pin} is not a pin of {entry['master']}")
            net = net_of(reference, f"{name}/{pin}")
            if cell['pins'][pin.split('[')[0]]['direction'] == 'output':
                if 'new' not in reference or net in new_nets:
                    fail(f"self-check: {where}: output {name}/{pin} must drive a new net of its own")
                new_nets.add(net)
            connections[pin] = net
        index[name] = len(names)
        names.append(name)
        masters.append(entry['master'])
        pins.append(connections)

    for entry in patch['new_cells']:
        add(entry, 'new cell')
    for entry in patch['new_registers']:
        add(entry, 'new register')
    for entry in patch['new_clock_gates']:
        add(entry, 'new clock gate')
    for entry in patch['changed_register_pins'] + patch['changed_instance_pins']:
        kind = 'register' if 'register' in entry else 'instance'
        number = source.index.get(entry[kind])
        if number is None or entry['pin'] not in pins[number]:
            fail(f"self-check: no pin {entry[kind]}/{entry['pin']} to reconnect")
        pins[number][entry['pin']] = net_of(entry['net'], f"{entry[kind]}/{entry['pin']}")

    # An output port keeps its loads inside the block on a detached net, and a
    # buffer (a wire here) drives the port from its new net.
    buffer = next(name for name, cell in sorted(library.items()) if cell['kind'] == 'buffer')
    for number, entry in enumerate(patch['changed_ports'], 1):
        port = entry['port']
        if port not in source.outputs:
            fail(f"self-check: {port} is not an output port")
        detached = f"{prefix}_detached_{number}"
        for connections in pins:
            for pin, net in connections.items():
                if net == port:
                    connections[pin] = detached
        cell = library[buffer]
        index[f"{prefix}_port_{number}"] = len(names)
        names.append(f"{prefix}_port_{number}")
        masters.append(buffer)
        pins.append({cell['inputs'][0]: net_of(entry['net'], port), cell['outputs'][0]: port})

    # sweep
    kinds = [library[master]['kind'] for master in masters]
    loads = {}
    drivers = {}
    for number, connections in enumerate(pins):
        cell = library[masters[number]]
        for pin, net in connections.items():
            if cell['pins'][pin.split('[')[0]]['direction'] == 'input':
                loads[net] = loads.get(net, 0) + 1
            else:
                drivers.setdefault(net, []).append(number)
    for port in source.outputs:
        loads[port] = loads.get(port, 0) + 1
    alive = [True] * len(names)
    named = set(frozen.instances)
    pending = list(range(len(names)))
    while pending:
        number = pending.pop()
        if not alive[number] or kinds[number] not in ('logic', 'buffer', 'constant') or names[number] in named:
            continue
        cell = library[masters[number]]
        if any(loads.get(pins[number].get(pin), 0) for pin in cell['outputs']):
            continue
        alive[number] = False
        for pin in cell['inputs']:
            net = pins[number].get(pin)
            loads[net] -= 1
            if loads[net] == 0:
                pending.extend(drivers.get(net, []))
    swept = {names[number] for number in range(len(source.names)) if not alive[number]}
    added_dead = [names[number] for number in range(len(source.names), len(names)) if not alive[number]]
    if added_dead:
        fail(f"self-check: {len(added_dead)} added cells drive nothing: {', '.join(added_dead[:10])}")

    applied = Netlist(f"{source.path} with the patch", library, read=False)
    applied.module = source.module
    applied.widths = source.widths
    applied.port_order = source.port_order
    applied.port_direction = source.port_direction
    applied.port_bits = source.port_bits
    for number in range(len(names)):
        if alive[number]:
            applied.names.append(names[number])
            applied.masters.append(masters[number])
            applied.pins.append(pins[number])
    applied.connect()
    return applied, swept


def leaf_port(leaf):
    if leaf[0] == 'register':
        return f"leaf:{leaf[1][0]}:{leaf[1][1]}/{leaf[2]}"
    if leaf[0] == 'instance':
        return f"leaf:instance:{leaf[1]}/{leaf[2]}"
    return f"leaf:port:{leaf[1]}"


def key_port(key):
    if key[0] == 'register':
        return f"key:{key[1][0]}:{key[1][1]}/{key[2]}"
    if key[0] == 'instance':
        return f"key:instance:{key[1]}/{key[2]}"
    return f"key:port:{key[1]}"


def write_cut_module(side, module, keys, leaf_ports, out):
    """A netlist cut at its registers and named instances, internal nets named by structure class."""
    netlist = side.netlist
    names = {}
    used = {}
    cells = []
    stack = [netlist.through_buffers(net) for net in keys.values()]
    while stack:
        net = stack.pop()
        if net in names:
            continue
        leaf = leaf_of(side, net)
        if leaf is not None:
            names[net] = f"1'b{leaf[1]}" if leaf[0] == 'const' else verilog_name(leaf_port(leaf))
            continue
        number = side.classes[net]
        count = used.get(number, 0)
        used[number] = count + 1
        names[net] = f"s{number}" if count == 0 else f"s{number}_{count}"
        index, _ = netlist.driver[net]
        cells.append(index)
        cell = netlist.library[netlist.masters[index]]
        stack.extend(netlist.through_buffers(netlist.pins[index][pin]) for pin in cell['inputs'])
    ports = sorted(leaf_ports) + sorted(key_port(key) for key in keys)
    out.write(f"module {module} ({', '.join(verilog_name(port) for port in ports)});\n")
    for port in sorted(leaf_ports):
        out.write(f"  input {verilog_name(port)};\n")
    for key in sorted(keys, key=key_port):
        out.write(f"  output {verilog_name(key_port(key))};\n")
    for net, name in names.items():
        if name.startswith('s'):
            out.write(f"  wire {name};\n")
    for count, index in enumerate(sorted(set(cells))):
        cell = netlist.library[netlist.masters[index]]
        connections = []
        for pin in cell['inputs']:
            connections.append(f".{pin}({names[netlist.through_buffers(netlist.pins[index][pin])]})")
        for pin in cell['outputs']:
            net = netlist.pins[index].get(pin)
            if net is not None and net in names:
                connections.append(f".{pin}({names[net]})")
        out.write(f"  {netlist.masters[index]} c{count} ({', '.join(connections)});\n")
    for key, net in sorted(keys.items(), key=lambda item: key_port(item[0])):
        out.write(f"  assign {verilog_name(key_port(key))} = {names[netlist.through_buffers(net)]};\n")
    out.write("endmodule\n")


def blif_ports(path):
    counts = {'.inputs': 0, '.outputs': 0}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in counts:
                current = words[0]
                words = words[1:]
            if current is not None:
                continuing = bool(words) and words[-1] == '\\'
                counts[current] += len(words) - continuing
                if not continuing:
                    current = None
            elif words and words[0] == '.names':
                break
    return counts['.inputs'], counts['.outputs']


def self_check(frozen, patched, patch, structure, liberty, work, new_registers):
    applied_netlist, swept = apply_patch(frozen, patch)
    listed = {entry['name'] for entry in patch['removed_cells']}
    swept_logic = {name for name in swept
                   if frozen.netlist.kinds[frozen.netlist.index[name]] != 'buffer'}
    if swept_logic != listed:
        extra = sorted(swept_logic - listed)[:5]
        missing = sorted(listed - swept_logic)[:5]
        fail(f"self-check: the sweep removed {len(swept_logic)} cells, the patch lists {len(listed)} "
             f"(swept only: {extra}, listed only: {missing})")

    applied = Side(applied_netlist, patch['prefix'])
    for name in applied.registers:
        applied.uid[name] = ('frozen', name) if name in frozen.registers else ('new', name)
    if set(applied.registers) - set(frozen.registers) != set(new_registers):
        fail("self-check: the patch's new registers differ from the patched netlist's")
    if set(applied.instances) != set(patched.instances):
        fail("self-check: the patch's named instances differ from the patched netlist's")
    applied_keys, _ = key_nets(applied)
    patched_keys, _ = key_nets(patched)
    if set(applied_keys) != set(patched_keys):
        only = sorted(key_text(key) for key in set(applied_keys) ^ set(patched_keys))
        fail(f"self-check: {len(only)} pins differ between the patched frozen netlist and the patched one: "
             f"{', '.join(only[:10])}")
    applied.classes = {}
    applied.visiting = set()
    classify_nets(applied, structure, applied_keys.values())
    different = sum(1 for key in patched_keys if applied.classes[applied_netlist.through_buffers(applied_keys[key])]
                    != patched.classes[patched.netlist.through_buffers(patched_keys[key])])

    leaf_ports = set()
    for side in (applied, patched):
        for net, number in side.classes.items():
            node = structure.nodes[number]
            if node[0] == 'leaf' and node[1][0] != 'const':
                leaf_ports.add(leaf_port(node[1]))
    # Yosys reads the cells from the Liberty file and writes each side as BLIF,
    # the two sides side by side, and ABC proves them equal with registers and
    # ports matched by name.
    blifs = {}
    commands = []
    for side, module, keys in ((patched, 'patched', patched_keys), (applied, 'applied', applied_keys)):
        path = os.path.join(work, f'self_check_{module}.v')
        with open(path, 'w') as out:
            write_cut_module(side, module, keys, leaf_ports, out)
        blifs[module] = os.path.join(work, f'self_check_{module}.blif')
        script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {path}; hierarchy -check -top {module}; "
                  f"flatten; delete sg13g2_*; write_blif {blifs[module]}")
        commands.append((['yosys', '-q', '-p', script], os.path.join(work, f'self_check_{module}_yosys.log')))
    run_tools(commands, 'self-check')
    for module, path in blifs.items():
        inputs, outputs = blif_ports(path)
        if inputs != len(leaf_ports) or outputs != len(patched_keys):
            fail(f"self-check: {path} has {inputs} inputs and {outputs} outputs, "
                 f"{len(leaf_ports)} and {len(patched_keys)} expected")
    patched_blif, applied_blif = blifs['patched'], blifs['applied']
    verdict, witness = abc_cec(patched_blif, applied_blif, os.path.join(work, 'self_check_cec.log'), 'self-check')
    if verdict == 'undecided':
        fail(f"self-check: ABC decided nothing (undecided or time limit), see {os.path.join(work, 'self_check_cec.log')}")
    if verdict != 'equal':
        fail(f"self-check: the frozen netlist with the patch differs from the patched netlist at {witness[1]}, "
             f"see {os.path.join(work, 'self_check_cec.log')}")
    return {'cells': len(applied_netlist.names), 'swept': len(swept), 'keys': len(patched_keys),
            'keys_not_equal_in_structure': different}


# database names

DATABASE_INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def database_names(path):
    """The database netlist's text and its instances by name, each as (master, end of its name)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the database netlist {path}: {error}")
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    instances = {}
    for match in DATABASE_INSTANCE.finditer(text):
        if match.group(1) != 'module':
            instances[match.group(2).lstrip('\\')] = (match.group(1), match.end())
    if not instances:
        fail(f"no instance in the database netlist {path}")
    return text, instances


def same_function(library, first, second, pin):
    """Whether output pin of master second computes what it computes in master first."""
    one, other = library.get(first), library.get(second)
    if one is None or other is None or one['kind'] != 'logic' or other['kind'] != 'logic' \
            or sorted(one['inputs']) != sorted(other['inputs']) or pin not in other['evaluate']:
        return False
    size, patterns = truth_patterns(len(one['inputs']))
    mask = (1 << size) - 1
    by_pin = dict(zip(one['inputs'], patterns))
    return one['evaluate'][pin](mask, *patterns) == \
        other['evaluate'][pin](mask, *[by_pin[input_pin] for input_pin in other['inputs']])


def check_database(patch, database, frozen, library):
    path, text, instances = database
    prefix = patch['prefix']
    if re.search(r'(?<![\w$.\[\]])\\?' + re.escape(prefix), text):
        fail(f"the database netlist {path} already holds a name that starts with {prefix}")
    for entry in patch['new_registers'] + patch['new_clock_gates']:
        if entry['name'] in instances:
            fail(f"new instance {entry['name']} is already in the database netlist")
    referenced = set()
    outputs = set()
    for entry in patch['new_cells'] + patch['new_registers'] + patch['new_clock_gates']:
        for reference in entry['pins'].values():
            for kind in ('register', 'instance'):
                if kind in reference:
                    referenced.add(reference[kind])
                    outputs.add((reference[kind], reference.get('pin')))
    for entry in patch['changed_register_pins'] + patch['changed_instance_pins'] + patch['changed_ports']:
        if 'port' not in entry:
            referenced.add(entry.get('register', entry.get('instance')))
        for kind in ('register', 'instance'):
            if kind in entry['net']:
                referenced.add(entry['net'][kind])
                outputs.add((entry['net'][kind], entry['net'].get('pin')))
    missing = sorted(name for name in referenced if name not in instances)
    if missing:
        fail(f"{len(missing)} instances of the patch are not in the database netlist: {', '.join(missing[:10])}")

    # A frozen synthesis cell that the patch takes must still compute the same function at
    # that pin in the database (repair only resizes, buffers, clones and swaps pins).
    cells = 0
    for name, pin in sorted(outputs, key=str):
        if not is_counter(name):
            continue
        cells += 1
        master, start = instances[name]
        statement = text[start:text.index(';', start)]
        index = frozen.netlist.index.get(name)
        if index is None or not same_function(library, frozen.netlist.masters[index], master, pin):
            fail(f"instance {name} ({master} in the database) does not compute at {pin} what the frozen "
                 f"netlist's cell computes")
        if not re.search(r'\.' + re.escape(pin) + r'\s*\(\s*[^\s)]', statement):
            fail(f"output {pin} of {name} is not connected in the database netlist")
    return len(referenced), cells


# main

def reused_count(patch):
    names = set()
    for entry in patch['new_cells'] + patch['new_registers'] + patch['new_clock_gates']:
        names.update(reference['instance'] for reference in entry['pins'].values()
                     if 'instance' in reference and is_counter(reference['instance']))
    for entry in patch['changed_register_pins'] + patch['changed_instance_pins'] + patch['changed_ports']:
        if 'instance' in entry['net'] and is_counter(entry['net']['instance']):
            names.add(entry['net']['instance'])
    return len(names)


def grouped(names):
    """Names that differ only in their last index, as one name with a list of indices."""
    groups = {}
    for name in names:
        match = re.fullmatch(r'(.*)\[(\d+)\](.*)', name)
        if match:
            groups.setdefault((match.group(1), match.group(3)), []).append(int(match.group(2)))
        else:
            groups.setdefault((name, None), [])
    lines = []
    for (head, tail), indices in sorted(groups.items()):
        if tail is None:
            lines.append(head)
            continue
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        text = ','.join(f"{first}" if first == last else f"{first},{last}" if last == first + 1
                        else f"{first}..{last}" for first, last in runs)
        lines.append(f"{head}[{text}]{tail}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='frozen synthesis netlist')
    parser.add_argument('--patched', required=True, help='synthesis netlist of the patched RTL')
    parser.add_argument('--liberty', action='append', required=True, help='cell Liberty, the first one for yosys')
    parser.add_argument('--database', help='Verilog netlist of the database that the patch goes on')
    parser.add_argument('--work', required=True, help='folder for the proof files')
    parser.add_argument('--prefix', default='decision_eco')
    parser.add_argument('--out', help='patch description to write')
    parser.add_argument('--check', help='self-check this patch description instead of writing one')
    arguments = parser.parse_args()
    if bool(arguments.out) == bool(arguments.check):
        parser.error('give exactly one of --out and --check')
    os.makedirs(arguments.work, exist_ok=True)
    start = time.time()

    library = read_liberty(arguments.liberty)
    frozen_netlist = Netlist(arguments.frozen, library)
    patched_netlist = Netlist(arguments.patched, library)
    say(f"read {len(frozen_netlist.names)} frozen and {len(patched_netlist.names)} patched instances "
        f"({time.time() - start:.0f} s)")
    for label, first, second in (('inputs', frozen_netlist.inputs, patched_netlist.inputs),
                                 ('outputs', frozen_netlist.outputs, patched_netlist.outputs)):
        if sorted(first) != sorted(second):
            fail(f"the port {label} differ between the netlists")
    for netlist in (frozen_netlist, patched_netlist):
        names = [name for name in netlist.names if name.startswith(arguments.prefix)]
        if names:
            fail(f"{netlist.path} already has names that start with {arguments.prefix}: {names[0]}")

    frozen = Side(frozen_netlist)
    patched = Side(patched_netlist)
    pairs, by_output, new_registers, new_instances = match_registers(frozen, patched)
    say(f"{len(pairs)} registers matched ({len(by_output)} by their output net), {len(new_registers)} new "
        f"registers, {len(new_instances)} new named instances")

    structure = Structure()
    changed, new_keys, counts, frozen_keys, patched_keys, roles = \
        compare(frozen, patched, structure, library, arguments.work)
    for key in changed:
        if roles[key] in ('clock', 'reset'):
            fail(f"the {roles[key]} of {key_text(key)} changed: frozen {frozen_netlist.describe(frozen_netlist.through_buffers(frozen_keys[key]))}, "
                 f"patched {patched_netlist.describe(patched_netlist.through_buffers(patched_keys[key]))}")
    owners = {('new', name) for name in new_registers}
    for key in new_keys:
        if not ((key[0] == 'register' and key[1] in owners) or (key[0] == 'instance' and key[1] in new_instances)):
            fail(f"pin {key_text(key)} of the patched netlist belongs to nothing new")
    say(f"{len(changed)} cones changed ({counts['simulation']} by random simulation, {counts['counterexample']} by "
        f"ABC's counterexamples), {counts['proof']} proven equal by ABC in {counts['proof_rounds']} rounds, "
        f"{len(new_keys)} pins of new registers and clock gates ({time.time() - start:.0f} s)")

    database = None
    if arguments.database:
        text, instances = database_names(arguments.database)
        database = (arguments.database, text, instances)

    if arguments.check:
        try:
            with open(arguments.check) as handle:
                patch = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read {arguments.check}: {error}")
        if patch.get('format') != 'decision-patch 1':
            fail(f"{arguments.check} is not a decision patch description")
    else:
        plain, _ = build_patch(frozen, patched, pairs, by_output, new_registers, new_instances, changed,
                               patched_keys, roles, arguments.prefix, {})
        equivalents = {}
        if database:
            removed = removable_cells(frozen, *changed_sinks(frozen, changed))
            by_class = reuse_candidates(frozen, removed, database[2])
            roots = [patched_keys[key] for key in changed]
            for name in list(new_registers) + list(new_instances):
                index = patched.index_of(name)
                cell = library[patched_netlist.masters[index]]
                roots.extend(net for pin, net in patched_netlist.pins[index].items()
                             if cell['pins'][pin.split('[')[0]]['direction'] == 'input')
            wanted = patch_cone_classes(patched, roots)
            equivalents, found = find_equivalents(structure, library, wanted, by_class, arguments.work)
            say(f"{len(wanted)} nets of the patched cones, {len(equivalents)} of them equal to frozen cells "
                f"({found['structure']} in structure, {found['proof']} proven by ABC in {found['rounds']} rounds, "
                f"{found['refuted']} candidates refuted, {found['undecided']} left undecided) "
                f"({time.time() - start:.0f} s)")
        else:
            say("no database netlist, so no frozen cell is taken for its output")
        patch, reused = build_patch(frozen, patched, pairs, by_output, new_registers, new_instances, changed,
                                    patched_keys, roles, arguments.prefix, equivalents)
        say(f"{reused} nets taken from frozen cells: {len(patch['new_cells'])} new cells "
            f"({len(plain['new_cells'])} without them), {len(patch['removed_cells'])} cells removed "
            f"({len(plain['removed_cells'])} without them)")
        patch['frozen'] = arguments.frozen
        patch['patched'] = arguments.patched
        patch['comparison'] = dict(counts, changed=len(changed), cones=len(frozen_keys))
    if database:
        referenced, cells = check_database(patch, database, frozen, library)
        say(f"database netlist {arguments.database}: no name with the prefix, {referenced} referenced "
            f"instances present, {cells} frozen synthesis cells among them with the same function at the "
            "pin taken, no new name taken")

    result = self_check(frozen, patched, patch, structure, arguments.liberty[0], arguments.work, new_registers)
    say(f"self-check: the frozen netlist with the patch applied ({result['swept']} cells swept) is proven "
        f"equal to the patched netlist on {result['keys']} cones, {result['keys_not_equal_in_structure']} of them "
        f"not equal in structure ({time.time() - start:.0f} s)")

    for text in grouped([register_base(entry['register']) + '/' + entry['pin'] if 'register' in entry else
                         entry['instance'] + '/' + entry['pin'] if 'instance' in entry else entry['port']
                         for entry in patch['changed_keys']]):
        say(f"changed {text}")
    for text in grouped([register_base(entry['name']) for entry in patch['new_registers']]):
        say(f"new register {text}")
    for entry in patch['new_clock_gates']:
        say(f"new clock gate {entry['name']}")

    if arguments.out:
        patch['self_check'] = result
        with open(arguments.out + '.next', 'w') as out:
            json.dump(patch, out, indent=1, sort_keys=False)
            out.write('\n')
        os.replace(arguments.out + '.next', arguments.out)
    summary = (f"{len(patch['changed_keys'])} changed pins ({len(patch['changed_register_pins'])} register, "
               f"{len(patch['changed_instance_pins'])} instance, {len(patch['changed_ports'])} port), "
               f"{len(patch['new_registers'])} new registers, {len(patch['new_clock_gates'])} new clock gates, "
               f"{len(patch['new_cells'])} new cells, {len(patch['removed_cells'])} cells removed, "
               f"{reused_count(patch)} frozen synthesis cells taken for their output")
    print(f"PASS {TOOL}: {summary}")


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f"FAIL {TOOL}: {failure}", flush=True)
        sys.exit(1)
