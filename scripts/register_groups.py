#!/usr/bin/env python3
# Register groups of a gate netlist

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL_GROUPS = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
NET = re.compile(r"(\\\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*)(\[\d+\])?|(\d+'[bhd][0-9a-fA-FxXzZ]+)")
RANGE = re.compile(r'\[(\d+):(\d+)\]')
# Black boxes may be written with their parameters
INSTANCE = re.compile(r'(\S+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\\\S+|[\w$]+)\s*\((.*)\)\s*$', flags=re.S)


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.outputs = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as lines:
            for line in lines:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), LibraryCell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(2)
                elif 'direction' in line and 'output' in line and pin:
                    cell.outputs.add(pin)
                elif SEQUENTIAL_GROUPS.match(line) or 'clock_gating_integrated_cell' in line:
                    cell.sequential = True
                elif line.strip().startswith('area') and not cell.area:
                    cell.area = float(line.split(':')[1].strip(' ;\n'))
    return cells


class Instance:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


def net_bits(expression, buses):
    bits = []
    for match in NET.finditer(expression):
        escaped, escaped_index, plain, plain_index, constant = match.groups()
        if constant:
            bits.append(constant)
        elif escaped:
            bits.append(escaped[1:] + (escaped_index.strip() if escaped_index else ''))
        elif plain_index is None and plain in buses:
            high, low = buses[plain]
            step = -1 if high >= low else 1
            bits.extend(f'{plain}[{i}]' for i in range(high, low + step, step))
        else:
            bits.append(plain + (plain_index or ''))
    return bits


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    inputs, outputs, buses, instances = [], [], {}, []
    header_done = False
    for statement in text.split(';'):
        statement = statement.strip()
        if not header_done:
            header_done = statement.startswith('module')
            continue
        words = statement.split(None, 1)
        if not words or words[0] in ('endmodule', 'wire'):
            continue
        if words[0] in ('input', 'output'):
            declaration = words[1]
            found = RANGE.search(declaration)
            names = [name.strip() for name in RANGE.sub('', declaration).split(',')]
            for name in names:
                if found:
                    high, low = int(found.group(1)), int(found.group(2))
                    buses[name] = (high, low)
                    step = -1 if high >= low else 1
                    bits = [f'{name}[{i}]' for i in range(high, low + step, step)]
                else:
                    bits = [name]
                (inputs if words[0] == 'input' else outputs).extend(bits)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)):
            pins[pin] = net_bits(expression, buses)
        instances.append(Instance(match.group(1), match.group(2).lstrip('\\'), pins))
    return inputs, outputs, instances


def is_mux_like(kind, pins):
    # AND-OR and OR-AND cells with two or more terms of two or more distinct nets
    base = kind.split('_')[0]
    if not re.match(r'^(AO|AOI|OA|OAI)\d', base):
        return False
    terms = defaultdict(set)
    for pin, bits in pins.items():
        if re.fullmatch(r'[A-Z]\d?', pin) and pin != 'Y':
            terms[pin[0]].update(bits)
    return sum(1 for term in terms.values() if len(term) >= 2) >= 2


class Design:
    def __init__(self, netlist, library):
        self.inputs, self.outputs, self.instances = read_netlist(netlist)
        self.library = library
        self.driver = {}
        self.flops = []
        self.boxes = []
        for port in self.inputs:
            self.driver[port] = None
        for instance in self.instances:
            cell = library.get(instance.kind)
            if cell is None:
                self.boxes.append(instance)
                continue
            if cell.sequential:
                self.flops.append(instance)
            for pin in cell.outputs:
                for bit in instance.pins.get(pin, []):
                    self.driver[bit] = instance

        # Pins of a black box on nets that nothing else drives are its outputs
        self.box_inputs = []
        for box in self.boxes:
            for pin, bits in box.pins.items():
                if any(bit in self.driver for bit in bits):
                    self.box_inputs.append((f'{box.name}/{pin}', bits))
                else:
                    for bit in bits:
                        self.driver[bit] = box

        # Inverters after the flops' QN
        flop_set = set(id(flop) for flop in self.flops)
        self.flop_inverters = set()
        for instance in self.instances:
            if instance.kind.startswith('INV') and self.combinational(instance):
                source = self.driver.get(instance.pins.get('A', [None])[0])
                if source is not None and id(source) in flop_set:
                    self.flop_inverters.add(id(instance))

    def combinational(self, instance):
        cell = self.library.get(instance.kind)
        return cell is not None and not cell.sequential and not instance.kind.startswith('TIE')

    def input_bits(self, instance):
        cell = self.library[instance.kind]
        return [bit for pin, bits in instance.pins.items() if pin not in cell.outputs and pin != 'CLK'
                for bit in bits]

    def cone(self, bits):
        seen = {}
        pending = list(bits)
        while pending:
            source = self.driver.get(pending.pop())
            if source is None or id(source) in seen or id(source) in self.flop_inverters:
                continue
            if not self.combinational(source):
                continue
            seen[id(source)] = source
            pending.extend(self.input_bits(source))
        return seen

    def sources(self, instance):
        # Registers and ports that a cell reads through logic, by identity
        if not hasattr(self, 'source_memo'):
            self.source_memo = {}
        key = id(instance)
        if key in self.source_memo:
            return self.source_memo[key]
        found = set()
        for bit in self.input_bits(instance):
            source = self.driver.get(bit)
            if source is None:
                found.add(bit)
            elif id(source) in self.flop_inverters:
                found.add(id(self.driver[source.pins['A'][0]]))
            elif self.combinational(source):
                found |= self.sources(source)
            else:
                found.add(id(source))
        self.source_memo[key] = found
        return found

    def fanout(self, bits):
        if not hasattr(self, 'readers'):
            self.readers = defaultdict(list)
            for instance in self.instances:
                if self.combinational(instance) and id(instance) not in self.flop_inverters:
                    for bit in self.input_bits(instance):
                        self.readers[bit].append(instance)
        seen = set()
        pending = list(bits)
        while pending:
            for reader in self.readers.get(pending.pop(), []):
                if id(reader) not in seen:
                    seen.add(id(reader))
                    cell = self.library[reader.kind]
                    pending.extend(bit for pin in cell.outputs for bit in reader.pins.get(pin, []))
        return seen


def register_name(instance):
    return instance.name.split('$')[0]


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r'\*', '.*').replace(r'\?', '.') + '$')


def read_groups(path):
    groups = []
    with open(path) as lines:
        for line in lines:
            words = line.split('#')[0].split()
            if words:
                groups.append((words[0], [glob(word) for word in words[1:]], words[1:]))
    return groups


def main():
    parser = argparse.ArgumentParser(description='Flops and fan-in cells of register groups in a gate netlist')
    parser.add_argument('netlist')
    parser.add_argument('groups', help='lines of a group name and its patterns: registers, >output ports, '
                        '@box/pin inputs of black boxes')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--title', default='')
    parser.add_argument('--joint', nargs=3, action='append', default=[], metavar=('LABEL', 'FIRST', 'SECOND'),
                        help='count the cells that read both register sets and nothing else (comma-separated patterns)')
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    design = Design(arguments.netlist, library)
    groups = read_groups(arguments.groups)
    print(f'register_groups: {len(design.instances)} instances, {len(design.flops)} flops, '
          f'{len(design.boxes)} black boxes in {arguments.netlist}', file=sys.stderr)

    # Sort the end points into groups
    endpoints = [(register_name(flop), 'register', design.input_bits(flop)) for flop in design.flops]
    endpoints += [(f'>{port}', 'port', [port]) for port in design.outputs]
    endpoints += [(f'@{name}', 'box', bits) for name, bits in design.box_inputs]
    members = defaultdict(list)
    failed = False
    for name, patterns, words in groups:
        for endpoint in endpoints:
            if any(pattern.match(endpoint[0]) for pattern in patterns):
                members[name].append(endpoint)
        if not members[name]:
            print(f'register_groups: group {name} matches nothing ({" ".join(words)})', file=sys.stderr)
            failed = True
    if failed:
        sys.exit(1)
    claimed = set(endpoint[0] for group in members.values() for endpoint in group)
    others = [endpoint for endpoint in endpoints if endpoint[0] not in claimed and endpoint[1] == 'register']
    order = [name for name, _, _ in groups]
    if others:
        members['other registers'] = others
        order.append('other registers')

    # Walk back from each group's end points
    owners = defaultdict(set)
    cells = {}
    for name in order:
        for endpoint in members[name]:
            for key, cell in design.cone(endpoint[2]).items():
                owners[key].add(name)
                cells[key] = cell
    print(f'register_groups: {len(cells)} cells in the cones of {len(order)} groups', file=sys.stderr)

    # Registers whose D is a select of their own output
    flop_outputs = {}
    for flop in design.flops:
        outputs = [bit for pin in library[flop.kind].outputs for bit in flop.pins.get(pin, [])]
        flop_outputs[id(flop)] = set(outputs)
    for instance in design.instances:
        if id(instance) in design.flop_inverters:
            source = design.driver[instance.pins['A'][0]]
            flop_outputs[id(source)].update(instance.pins['Y'])
    held = Counter()
    by_name = {register_name(flop): flop for flop in design.flops}
    for name in order:
        for endpoint in members[name]:
            if endpoint[1] != 'register':
                continue
            flop = by_name[endpoint[0]]
            source = design.driver.get(flop.pins.get('D', [None])[0])
            if source is not None and design.combinational(source) and is_mux_like(source.kind, source.pins) \
                    and flop_outputs[id(flop)] & set(design.input_bits(source)):
                held[name] += 1

    # Count each group's own cells, the shared ones and those outside every cone
    lookup = {id(instance): instance for instance in design.instances}

    def tally(keys):
        chosen = [lookup[key] for key in keys]
        area = sum(library[cell.kind].area for cell in chosen)
        mux = sum(1 for cell in chosen if is_mux_like(cell.kind, cell.pins))
        return len(chosen), mux, area

    own = defaultdict(list)
    shared = []
    for key, names in owners.items():
        (own[next(iter(names))] if len(names) == 1 else shared).append(key)
    outside = [id(instance) for instance in design.instances if design.combinational(instance)
               and id(instance) not in owners and id(instance) not in design.flop_inverters]

    flop_inverter_owner = Counter()
    for instance in design.instances:
        if id(instance) in design.flop_inverters:
            source = design.driver[instance.pins['A'][0]]
            flop_inverter_owner[register_name(source)] += 1

    rows = []
    for name in order:
        registers = [endpoint for endpoint in members[name] if endpoint[1] == 'register']
        inverters = sum(flop_inverter_owner[endpoint[0]] for endpoint in registers)
        ends = len(registers) if registers else sum(len(endpoint[2]) for endpoint in members[name])
        count, mux, area = tally(own[name])
        rows.append([name, str(len(registers)), str(ends if not registers else ''), str(inverters), str(count),
                     str(mux), str(held[name]), f'{area:.1f}'])
    count, mux, area = tally(shared)
    rows.append(['shared by groups', '', '', '', str(count), str(mux), '', f'{area:.1f}'])
    count, mux, area = tally(outside)
    rows.append(['outside every cone', '', '', '', str(count), str(mux), '', f'{area:.1f}'])
    total_flops = len(design.flops)
    total_inverters = len(design.flop_inverters)
    combinational = [id(instance) for instance in design.instances if design.combinational(instance)]
    count, mux, area = tally(combinational)
    rows.append(['all', str(total_flops), '', str(total_inverters), str(count - total_inverters), str(mux),
                 str(sum(held.values())), f'{area:.1f}'])

    header = ['Group', 'Flops', 'Pin bits', 'Flop inverters', 'Own cells', 'Mux-like', 'Held by a mux',
              'Own area (um2)']
    if arguments.title:
        print(arguments.title)
        print()
    print_table(header, rows)

    # Cells that read both of two register sets, such as the two sides of a compare
    for label, first, second in arguments.joint:
        reach = []
        for patterns in (first, second):
            matched = [glob(word) for word in patterns.split(',')]
            chosen = [flop for flop in design.flops if any(p.match(register_name(flop)) for p in matched)]
            if not chosen:
                print(f'register_groups: {label} matches no register ({patterns})', file=sys.stderr)
                sys.exit(1)
            reach.append(design.fanout(bit for flop in chosen for bit in flop_outputs[id(flop)]))
        allowed = set(id(flop) for flop in design.flops
                      if any(glob(word).match(register_name(flop)) for word in (first + ',' + second).split(',')))
        both = set(key for key in reach[0] & reach[1] if design.sources(lookup[key]) <= allowed)
        where = Counter(' + '.join(sorted(owners[key], key=order.index)) or 'outside every cone' for key in both)
        count, mux, area = tally(both)
        print()
        print(f'{label}: {count} cells read both sets alone ({mux} mux-like, {area:.1f} um2), by owner: '
              + ', '.join(f'{names} {number}' for names, number in where.most_common()))

    # Commonest sets of groups among the shared cells
    sets = Counter(' + '.join(sorted(owners[key], key=order.index)) for key in shared)
    if sets:
        print()
        print('Shared cells by groups:')
        print()
        for names, count in sets.most_common(8):
            print(f'- {names}: {count}')


def print_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    line = lambda row: ' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


if __name__ == '__main__':
    main()
