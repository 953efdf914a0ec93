#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bench.py: scan chain trace and shift bench files
# ----------------------------------------------------------------------------
"""Trace the scan chains of a gate-level netlist and write its shift bench files."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ============================================================================
# Liberty
# ============================================================================


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.direction = {}
        self.function = {}
        self.ff = None
        self.latch = None
        self.clock_gate = None


GROUP_RE = re.compile(r'^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE_RE = re.compile(r'^\s*(direction|function|state_function|clocked_on|next_state|enable|'
                          r'data_in|clear|preset|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted):
    """Cells named in wanted, from the Liberty files, read line by line."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            depth = 0
            cell = None
            cell_depth = 0
            group = None
            group_depth = 0
            for line in stream:
                match = GROUP_RE.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    if kind == 'cell' and argument in wanted:
                        cell = LibertyCell(argument)
                        cells[argument] = cell
                        cell_depth = depth
                    elif cell is not None and kind in ('pin', 'ff', 'latch'):
                        group = (kind, argument)
                        group_depth = depth
                        if kind == 'pin':
                            cell.pins.append(argument)
                        elif kind == 'ff':
                            cell.ff = {'states': [name.strip() for name in argument.split(',')]}
                        else:
                            cell.latch = {'states': [name.strip() for name in argument.split(',')]}
                elif cell is not None:
                    match = ATTRIBUTE_RE.match(line)
                    if match and group is not None:
                        key, value = match.group(1), match.group(2).strip()
                        kind, argument = group
                        if kind == 'pin' and key == 'direction':
                            cell.direction[argument] = value
                        elif kind == 'pin' and key in ('function', 'state_function'):
                            cell.function[argument] = value
                        elif kind == 'ff':
                            cell.ff[key] = value
                        elif kind == 'latch':
                            cell.latch[key] = value
                    elif match and match.group(1) == 'clock_gating_integrated_cell':
                        cell.clock_gate = match.group(2).strip()
                depth += line.count('{') - line.count('}')
                if group is not None and depth <= group_depth:
                    group = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Boolean expressions
# Liberty writes ! or a trailing ' for not, * & or a blank for and, + | for or
# and ^ for xor.
TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ValueError(f'cannot read Liberty expression "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == ' ':
            position += 1

    def parse_or(index):
        node, index = parse_xor(index)
        while index < len(tokens) and tokens[index] in ('+', '|'):
            right, index = parse_xor(index + 1)
            node = ('or', node, right)
        return node, index

    def parse_xor(index):
        node, index = parse_and(index)
        while index < len(tokens) and tokens[index] == '^':
            right, index = parse_and(index + 1)
            node = ('xor', node, right)
        return node, index

    def parse_and(index):
        node, index = parse_unary(index)
        while index < len(tokens):
            if tokens[index] in ('*', '&'):
                right, index = parse_unary(index + 1)
            elif tokens[index] not in ('+', '|', '^', ')', "'"):
                right, index = parse_unary(index)
            else:
                break
            node = ('and', node, right)
        return node, index

    def parse_unary(index):
        if tokens[index] == '!':
            node, index = parse_unary(index + 1)
            node = ('not', node)
        elif tokens[index] == '(':
            node, index = parse_or(index + 1)
            if index >= len(tokens) or tokens[index] != ')':
                raise ValueError(f'unbalanced Liberty expression "{text}"')
            index += 1
        elif tokens[index] in ('0', '1'):
            node, index = ('const', int(tokens[index])), index + 1
        else:
            node, index = ('name', tokens[index]), index + 1
        while index < len(tokens) and tokens[index] == "'":
            node, index = ('not', node), index + 1
        return node, index

    node, index = parse_or(0)
    if index != len(tokens):
        raise ValueError(f'trailing tokens in Liberty expression "{text}"')
    return node


def expression_text(node):
    kind = node[0]
    if kind == 'const':
        return f"1'b{node[1]}"
    if kind == 'name':
        return node[1]
    if kind == 'not':
        return f'~{expression_text(node[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({expression_text(node[1])} {operator} {expression_text(node[2])})'


def evaluate(node, values):
    kind = node[0]
    if kind == 'const':
        return node[1]
    if kind == 'name':
        return values[node[1]]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def names_in(node):
    if node[0] == 'name':
        return {node[1]}
    if node[0] == 'const':
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


# ============================================================================
# Cell roles on a chain
# ============================================================================


class Role:
    """What a cell does to a scan bit: pass it from one input pin to one output."""

    def __init__(self, kind, input_pin=None, output_pin=None, invert=0):
        self.kind = kind
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.invert = invert


def outputs_of(cell):
    return [pin for pin in cell.pins if cell.direction.get(pin) == 'output']


def inputs_of(cell):
    return [pin for pin in cell.pins if cell.direction.get(pin) == 'input']


def role_of(cell):
    outputs = outputs_of(cell)
    inputs = inputs_of(cell)

    if cell.ff is not None:
        if 'SI' not in inputs or 'SE' not in inputs:
            return Role('plain_flop')
        next_state = parse_expression(cell.ff['next_state'])
        first, second = cell.ff['states']
        if len(outputs) != 1:
            raise ValueError(f'{cell.name}: scan flop with {len(outputs)} outputs')
        output = outputs[0]
        output_function = parse_expression(cell.function[output])
        seen = set()
        for scan_bit in (0, 1):
            for data_bit in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({'SE': 1, 'SI': scan_bit, 'D': data_bit})
                state = evaluate(next_state, values)
                seen.add((scan_bit, evaluate(output_function, {first: state, second: 1 - state})))
        if len(seen) != 2:
            raise ValueError(f'{cell.name}: shifted state depends on D with SE high')
        invert = dict(seen)[1] ^ 1
        return Role('scan_flop', 'SI', output, invert)

    if cell.latch is not None:
        enable = parse_expression(cell.latch['enable'])
        data = parse_expression(cell.latch['data_in'])
        clock_pins = names_in(enable)
        data_pins = names_in(data)
        if len(clock_pins) != 1 or len(data_pins) != 1 or len(outputs) != 1:
            return Role('other')
        clock = clock_pins.pop()
        open_low = evaluate(enable, {clock: 0}) == 1 and evaluate(enable, {clock: 1}) == 0
        first, second = cell.latch['states']
        output_function = parse_expression(cell.function[outputs[0]])
        data_pin = data_pins.pop()
        invert = evaluate(output_function, {first: evaluate(data, {data_pin: 1}),
                                            second: 1 - evaluate(data, {data_pin: 1})}) ^ 1
        return Role('lockup' if open_low else 'latch_open_high', data_pin, outputs[0], invert)

    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.function:
        function = parse_expression(cell.function[outputs[0]])
        if names_in(function) == {inputs[0]}:
            table = (evaluate(function, {inputs[0]: 0}), evaluate(function, {inputs[0]: 1}))
            if table == (0, 1):
                return Role('buffer', inputs[0], outputs[0], 0)
            if table == (1, 0):
                return Role('buffer', inputs[0], outputs[0], 1)
    return Role('other')


# ============================================================================
# Cell models
# ============================================================================


def cell_model(cell):
    ports = ', '.join(pin for pin in cell.pins if cell.direction.get(pin) in ('input', 'output'))
    lines = [f'module {cell.name} ({ports});']
    for pin in cell.pins:
        direction = cell.direction.get(pin)
        if direction in ('input', 'output'):
            lines.append(f'  {direction} {pin};')
    states = []
    if cell.ff is not None:
        if 'clear' in cell.ff or 'preset' in cell.ff:
            raise ValueError(f'{cell.name}: flops with clear or preset have no model here')
        first, second = cell.ff['states']
        clock = parse_expression(cell.ff['clocked_on'])
        if clock[0] != 'name':
            raise ValueError(f'{cell.name}: clock "{cell.ff["clocked_on"]}" has no model here')
        states = [first, second]
        lines.append(f'  reg {first};')
        lines.append(f'  wire {second} = ~{first};')
        lines.append(f'  always @(posedge {clock[1]}) {first} <= '
                     f'{expression_text(parse_expression(cell.ff["next_state"]))};')
    elif cell.latch is not None:
        first, second = cell.latch['states']
        states = [first, second]
        lines.append(f'  reg {first};')
        lines.append(f'  wire {second} = ~{first};')
        lines.append(f'  always_latch if ({expression_text(parse_expression(cell.latch["enable"]))}) '
                     f'{first} = {expression_text(parse_expression(cell.latch["data_in"]))};')
    elif cell.clock_gate is not None:
        # The Liberty gives the gate as a state table, so the latch of each
        # kind is written out here.
        if cell.clock_gate != 'latch_posedge_precontrol':
            raise ValueError(f'{cell.name}: clock gate kind {cell.clock_gate} has no model here')
        lines.append('  reg IQ;')
        lines.append('  always_latch if (~CLK) IQ = ENA | SE;')
    for pin in outputs_of(cell):
        if pin not in cell.function:
            raise ValueError(f'{cell.name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {expression_text(parse_expression(cell.function[pin]))};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# ============================================================================
# Macro models
# ============================================================================

PORT_RE = re.compile(r'\b(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)')


def read_macro_models(paths):
    """Module name to its one-bit inputs other than clocks, which are its enables."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\bmodule\s+([A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);', text, re.S):
            enables = []
            for port in PORT_RE.finditer(match.group(2)):
                direction, width, name = port.groups()
                if direction == 'input' and width is None and not name.endswith('clk'):
                    enables.append(name)
            macros[match.group(1)] = enables
    return macros


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def find(self, bit):
        parent = self.parent
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == 'const':
                first, second = second, first
            self.parent[first] = second

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip('sS')
    base, digits = rest[0].lower(), rest[1:].replace('_', '').strip()
    if base == 'b':
        text = digits
    elif base == 'h':
        text = ''.join(format(int(digit, 16), '04b') if digit not in 'xXzZ' else digit * 4 for digit in digits)
    elif base == 'o':
        text = ''.join(format(int(digit, 8), '03b') if digit not in 'xXzZ' else digit * 3 for digit in digits)
    else:
        text = format(int(digits), 'b')
    width = int(size) if size else len(text)
    text = text.rjust(width, '0')[-width:]
    return [('const', bit.lower()) for bit in text]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        tokens = NETLIST_TOKEN_RE.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != 'module':
                position += 1
                continue
            module, position = read_module(tokens, position + 1, path)
            if module.name in modules:
                raise ValueError(f'module {module.name} is defined twice')
            modules[module.name] = module
    return modules


def read_module(tokens, position, path):
    module = Module(tokens[position].lstrip('\\'))
    position += 1
    if tokens[position] == '(':
        depth = 0
        while True:
            token = tokens[position]
            if token == '(':
                depth += 1
            elif token == ')':
                depth -= 1
                if depth == 0:
                    break
            elif token not in (',',):
                module.ports.append(token.lstrip('\\'))
            position += 1
        position += 1
    if tokens[position] != ';':
        raise ValueError(f'{path}: module {module.name}: ANSI port lists are not read here')
    position += 1

    def statement_end(index):
        while tokens[index] != ';':
            index += 1
        return index

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def read_expression(index):
        token = tokens[index]
        if token == '{':
            bits = []
            index += 1
            if re.fullmatch(r'\d+', tokens[index]) and tokens[index + 1] == '{':
                count = int(tokens[index])
                inner, index = read_expression(index + 1)
                bits = inner * count
                return bits, index + 1
            while True:
                part, index = read_expression(index)
                bits.extend(part)
                if tokens[index] == ',':
                    index += 1
                    continue
                if tokens[index] == '}':
                    return bits, index + 1
                raise ValueError(f'{path}: unexpected {tokens[index]} in a concatenation')
        if "'" in token:
            return constant_bits(token), index + 1
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == '[':
            first = int(tokens[index + 1])
            if tokens[index + 2] == ':':
                last = int(tokens[index + 3])
                step = -1 if first >= last else 1
                return [(name, bit) for bit in range(first, last + step, step)], index + 5
            return [(name, first)], index + 3
        return module.bits(name), index

    while tokens[position] != 'endmodule':
        keyword = tokens[position]
        end = statement_end(position)
        if keyword in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
            index = position + 1
            bus = None
            if tokens[index] == '[':
                bus = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            for token in tokens[index:end]:
                if token == ',':
                    continue
                name = name_of(token)
                if bus is not None:
                    module.ranges[name] = bus
                if keyword in ('input', 'output', 'inout'):
                    module.direction[name] = keyword
                if keyword in ('supply0', 'supply1'):
                    for bit in module.bits(name):
                        module.union(bit, ('const', keyword[-1]))
        elif keyword == 'assign':
            left, index = read_expression(position + 1)
            if tokens[index] != '=':
                raise ValueError(f'{path}: cannot read an assign in {module.name}')
            right, index = read_expression(index + 1)
            if len(left) != len(right):
                raise ValueError(f'{path}: assign of {len(right)} bits to {len(left)} in {module.name}')
            module.assigns.append((left, right))
        else:
            instance = Instance(name_of(keyword), None)
            index = position + 1
            if tokens[index] == '#':
                depth = 0
                index += 1
                while True:
                    if tokens[index] == '(':
                        depth += 1
                    elif tokens[index] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                index += 1
            instance.name = name_of(tokens[index])
            index += 1
            if tokens[index] != '(':
                raise ValueError(f'{path}: cannot read instance {instance.name} in {module.name}')
            index += 1
            while tokens[index] != ')':
                if tokens[index] == ',':
                    index += 1
                    continue
                if tokens[index] != '.':
                    raise ValueError(f'{path}: {instance.name} in {module.name} is connected by order')
                pin = name_of(tokens[index + 1])
                if tokens[index + 2] != '(':
                    raise ValueError(f'{path}: cannot read pin {pin} of {instance.name}')
                if tokens[index + 3] == ')':
                    instance.pins[pin] = []
                    index += 4
                    continue
                bits, index = read_expression(index + 3)
                if tokens[index] != ')':
                    raise ValueError(f'{path}: cannot read pin {pin} of {instance.name}')
                instance.pins[pin] = bits
                index += 1
            module.instances.append(instance)
        position = end + 1

    for left, right in module.assigns:
        for first, second in zip(left, right):
            module.union(first, second)
    return module, position + 1


# ============================================================================
# Chain trace
# ============================================================================


class TraceError(Exception):
    pass


class Tracer:
    """Chains from scan_in to scan_out through SI pins, lockup latches, buffers,
    inverters and the scan ports of partition instances."""

    def __init__(self, modules, cells, macros, scan_in='scan_in', scan_out='scan_out'):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.roles = {name: role_of(cell) for name, cell in cells.items()}
        self.sinks = {}
        self.memo = {}

    def sink_map(self, module):
        if module.name not in self.sinks:
            sinks = defaultdict(list)
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for offset, bit in enumerate(bits):
                        sinks[module.find(bit)].append((instance, pin, len(bits) - 1 - offset))
            self.sinks[module.name] = sinks
        return self.sinks[module.name]

    def port_bit(self, module, port, index):
        bits = module.bits(port)
        for bit in bits:
            if bit[1] == index or (bit[1] is None and index == 0):
                return module.find(bit)
        raise TraceError(f'{module.name} has no port bit {port}[{index}]')

    def instance_bit(self, module, instance, pin, index):
        bits = instance.pins.get(pin)
        if not bits:
            raise TraceError(f'{module.name}/{instance.name}: pin {pin} is not connected')
        return module.find(bits[len(bits) - 1 - index])

    def next_elements(self, module, start, invert):
        """Chain elements reached from a net through buffers and inverters."""
        sinks = self.sink_map(module)
        outputs = {module.find(bit): bit for bit in module.bits(self.scan_out)} \
            if module.direction.get(self.scan_out) == 'output' else {}
        found = []
        stack = [(start, invert, 0)]
        seen = set()
        while stack:
            net, parity, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(('out', None, outputs[net][1] or 0, parity, depth))
            for instance, pin, index in sinks.get(net, []):
                master = instance.master
                role = self.roles.get(master)
                if role is not None:
                    if role.kind == 'buffer' and pin == role.input_pin:
                        stack.append((self.instance_bit(module, instance, role.output_pin, 0),
                                      parity ^ role.invert, depth + 1))
                    elif role.kind == 'scan_flop' and pin == role.input_pin:
                        found.append(('flop', instance, 0, parity, depth))
                    elif role.kind in ('lockup', 'latch_open_high') and pin == role.input_pin:
                        found.append((role.kind, instance, 0, parity, depth))
                elif master in self.modules and pin == self.scan_in:
                    found.append(('module', instance, index, parity, depth))
        return found

    def trace(self, module_name, chain):
        """Scan flops, inversion, latches and buffers from scan_in[chain] to scan_out of one module."""
        key = (module_name, chain)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        net = self.port_bit(module, self.scan_in, chain)
        parity = 0
        flops = []
        latches = 0
        buffers = 0
        visited = set()
        where = f'{module_name} scan_in[{chain}]'
        while True:
            found = self.next_elements(module, net, parity)
            if not found:
                raise TraceError(f'{module_name} chain {chain}: broken after {where}, '
                                 f'{len(flops)} flops traced')
            if len(found) > 1:
                names = ', '.join(element[1].name if element[1] else f'{self.scan_out}[{element[2]}]'
                                  for element in found)
                raise TraceError(f'{module_name} chain {chain}: forks after {where} into {names}')
            kind, instance, index, parity, depth = found[0]
            buffers += depth
            if kind == 'out':
                if index != chain:
                    raise TraceError(f'{module_name} chain {chain}: leaves on {self.scan_out}[{index}]')
                result = (flops, parity, latches, buffers)
                self.memo[key] = result
                return result
            if instance.name in visited:
                raise TraceError(f'{module_name} chain {chain}: loops back to {instance.name}')
            visited.add(instance.name)
            where = instance.name
            if kind == 'flop':
                role = self.roles[instance.master]
                flops.append(instance.name)
                parity ^= role.invert
                net = self.instance_bit(module, instance, role.output_pin, 0)
            elif kind == 'lockup':
                role = self.roles[instance.master]
                latches += 1
                parity ^= role.invert
                net = self.instance_bit(module, instance, role.output_pin, 0)
            elif kind == 'latch_open_high':
                raise TraceError(f'{module_name} chain {chain}: latch {instance.name} is open while '
                                 f'the clock is high, which passes a bit in the cycle it was shifted')
            else:
                inner_flops, inner_parity, inner_latches, inner_buffers = self.trace(instance.master, index)
                flops.extend(f'{instance.name}/{name}' for name in inner_flops)
                parity ^= inner_parity
                latches += inner_latches
                buffers += inner_buffers
                net = self.instance_bit(module, instance, self.scan_out, index)

    def count(self, module_name, counts=None, prefix=''):
        """Scan flops, plain flops and macros below a module, every instance counted."""
        if counts is None:
            counts = defaultdict(int)
            counts['scan_flop_names'] = []
        for instance in self.modules[module_name].instances:
            role = self.roles.get(instance.master)
            if instance.master in self.modules:
                self.count(instance.master, counts, f'{prefix}{instance.name}/')
            elif instance.master in self.macros:
                counts['macros'] += 1
            elif role is not None and role.kind in ('scan_flop', 'plain_flop'):
                counts[role.kind] += 1
                if role.kind == 'scan_flop':
                    counts['scan_flop_names'].append(prefix + instance.name)
        return counts


# ============================================================================
# Bench files
# ============================================================================


def masters_below(modules, top, found=None):
    found = found if found is not None else set()
    for instance in modules[top].instances:
        if instance.master in modules:
            if instance.master not in found:
                found.add(instance.master)
                masters_below(modules, instance.master, found)
        else:
            found.add(instance.master)
    return found


def write_models(out, modules, cells, macros, top_name):
    """Liberty models of every cell below the top, and the physical cells without ports."""
    out.mkdir(parents=True, exist_ok=True)
    used = masters_below(modules, top_name)
    missing = []
    physical = []
    models = ['// Generated by scripts/scan_bench.py from the Liberty functions\n',
              '`timescale 1ns / 1ps\n']
    for master in sorted(used):
        if master in cells:
            models.append(cell_model(cells[master]))
        elif master in macros or master in modules:
            continue
        else:
            connected = any(instance.pins for module in modules.values()
                            for instance in module.instances if instance.master == master)
            if connected:
                missing.append(master)
            else:
                physical.append(master)
                models.append(f'module {master};\nendmodule\n')
    if missing:
        raise TraceError(f'no model for {", ".join(sorted(missing))}')
    (out / 'cells.sv').write_text('\n'.join(models))
    return used, physical


def write_bench(args, modules, cells, macros, chains, counts):
    out = Path(args.out)
    top = modules[args.top]
    used, physical = write_models(out, modules, cells, macros, args.top)

    # Chain parameters
    lengths = [len(flops) for flops, _, _, _ in chains]
    inverts = [parity for _, parity, _, _ in chains]
    parameters = [
        '// Generated by scripts/scan_bench.py',
        f'localparam string LEVEL      = "{args.top}";',
        f'localparam int    CHAINS     = {len(chains)};',
        f'localparam int    SCAN_FLOPS = {counts["scan_flop"]};',
        f'localparam int    MACROS     = {counts["macros"]};',
        f"localparam int    LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam bit    INVERT [CHAINS] = '{{{', '.join(str(invert) for invert in inverts)}}};",
        '',
    ]
    (out / 'scan_level.svh').write_text('\n'.join(parameters))

    # Design under test
    clocks = args.clocks
    stimulus = []
    connections = []
    width_total = 0
    for port in top.ports:
        direction = top.direction.get(port)
        width = len(top.bits(port))
        if port in clocks:
            connections.append(f'    .{port} (clock)')
        elif port == 'scan_en':
            connections.append(f'    .{port} (scan_en)')
        elif port == 'test_mode':
            connections.append(f'    .{port} (test_mode)')
        elif port == args.scan_in_port:
            connections.append(f'    .{port} (scan_in)')
        elif port == args.scan_out_port:
            connections.append(f'    .{port} (scan_out)')
        elif direction == 'input':
            connections.append(f'    .{port} (stimulus[{width_total + width - 1}:{width_total}])')
            stimulus.append(port)
            width_total += width
        else:
            connections.append(f'    .{port} ()')
    for name in clocks:
        if name not in top.ports:
            raise TraceError(f'{args.top} has no clock port {name}')
    for name in ('scan_en', 'test_mode'):
        if name not in top.ports:
            raise TraceError(f'{args.top} has no port {name}')
    dut = ['// Generated by scripts/scan_bench.py',
           f'localparam int STIMULUS_BITS = {max(width_total, 1)};',
           'logic [STIMULUS_BITS-1:0] stimulus;',
           '',
           f'{args.top} dut (',
           ',\n'.join(connections),
           ');',
           '']
    (out / 'scan_dut.svh').write_text('\n'.join(dut))

    # Enable monitors on every macro
    binds = ['// Generated by scripts/scan_bench.py']
    for master in sorted(used & set(macros)):
        enables = macros[master]
        if not enables:
            raise TraceError(f'macro model {master} has no enable inputs')
        binds.append(f'bind {master} bwt_scan_enable_monitor #(.WIDTH({len(enables)})) '
                     f'u_scan_enable_monitor (.enables({{{", ".join(enables)}}}));')
    (out / 'scan_binds.sv').write_text('\n'.join(binds) + '\n')

    return physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro-model', nargs='*', default=[])
    parser.add_argument('--clocks', nargs='+', default=['core_clk'])
    parser.add_argument('--scan-in-port', default='scan_in')
    parser.add_argument('--scan-out-port', default='scan_out')
    parser.add_argument('--out', required=True)
    parser.add_argument('--models-only', action='store_true',
                        help='write only the cell models, for other gate-level benches')
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise TraceError(f'no module {args.top} in {" ".join(args.netlist)}')
        macros = read_macro_models(args.macro_model)
        masters = {instance.master for module in modules.values() for instance in module.instances}
        cells = read_liberty(args.liberty, masters - set(modules) - set(macros))
        if args.models_only:
            write_models(Path(args.out), modules, cells, macros, args.top)
            print(f'cell models of {args.top} written to {args.out}')
            return

        tracer = Tracer(modules, cells, macros, args.scan_in_port, args.scan_out_port)
        top = modules[args.top]
        if top.direction.get(args.scan_in_port) != 'input':
            raise TraceError(f'{args.top} has no input {args.scan_in_port}')
        chain_count = len(top.bits(args.scan_in_port))
        chains = [tracer.trace(args.top, chain) for chain in range(chain_count)]
        counts = tracer.count(args.top)

        print(f'scan chains of {args.top} from {" ".join(args.netlist)}')
        print(f'{"chain":>5}  {"flops":>6}  {"latches":>7}  {"buffers":>7}  {"inverts":>7}')
        for chain, (flops, parity, latches, buffers) in enumerate(chains):
            print(f'{chain:>5}  {len(flops):>6}  {latches:>7}  {buffers:>7}  {"yes" if parity else "no":>7}')
        traced = sum(len(flops) for flops, _, _, _ in chains)
        names = [name for flops, _, _, _ in chains for name in flops]
        print(f'traced {traced} flops on {chain_count} chains, {counts["scan_flop"]} scan flops and '
              f'{counts["plain_flop"]} plain flops in the netlist, {counts["macros"]} macros')

        failures = []
        if len(set(names)) != len(names):
            failures.append(f'{len(names) - len(set(names))} flops lie on two chains')
        if traced != counts['scan_flop']:
            unchained = sorted(set(counts['scan_flop_names']) - set(names))
            failures.append(f'the chains hold {traced} flops and the netlist {counts["scan_flop"]} scan flops, '
                            f'off every chain: {", ".join(unchained[:5])}'
                            f'{" and more" if len(unchained) > 5 else ""}')
        if counts['plain_flop']:
            failures.append(f'{counts["plain_flop"]} flops have no scan input')
        if failures:
            raise TraceError('; '.join(failures))

        physical = write_bench(args, modules, cells, macros, chains, counts)
        if physical:
            print(f'physical cells without ports: {", ".join(sorted(physical))}')
        print(f'bench files written to {args.out}')
    except (TraceError, ValueError, OSError) as error:
        print(f'SCAN-TRACE FAIL: {error}')
        sys.exit(1)
    print('SCAN-TRACE PASS')


if __name__ == '__main__':
    main()
