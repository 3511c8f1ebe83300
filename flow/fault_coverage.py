import argparse
import os
import re
import resource
import subprocess
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_faults  # noqa: E402


class ModelError(Exception):
    pass


# liberty groups

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|([{}();:,]|[^\s{}();:,"\\]+|"(?:[^"\\]|\\.)*")', re.S)


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f'Liberty text not understood near: {text[position:position + 60]!r}')
        if match.group(1) is not None:
            found.append(match.group(1))
        position = match.end()
    return found


def groups(items, position=0):
    attributes = {}
    children = []
    while position < len(items) and items[position] != '}':
        name = items[position]
        position += 1
        if position >= len(items):
            raise ModelError(f'Liberty statement {name} is cut off')
        if items[position] == ':':
            end = items.index(';', position)
            attributes[name] = ' '.join(items[position + 1:end]).strip('"')
            position = end + 1
        elif items[position] == '(':
            end = items.index(')', position)
            arguments = [item.strip('"') for item in items[position + 1:end] if item != ',']
            position = end + 1
            if position < len(items) and items[position] == '{':
                child_attributes, grandchildren, position = groups(items, position + 1)
                children.append((name, arguments, child_attributes, grandchildren))
                position += 1
            elif position < len(items) and items[position] == ';':
                position += 1
        else:
            raise ModelError(f'Liberty statement {name} {items[position]} not understood')
    return attributes, children, position


# liberty expressions

class Expression:
    def __init__(self, text):
        self.text = text
        self.items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.items):
            raise ModelError(f'cannot parse function "{text}"')

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def either(self):
        tree = self.both()
        while self.peek() in ('+', '|'):
            self.take()
            tree = ('or', tree, self.both())
        return tree

    def both(self):
        tree = self.differ()
        while True:
            item = self.peek()
            if item in ('*', '&'):
                self.take()
            elif item is None or item in ('+', '|', ')'):
                return tree
            tree = ('and', tree, self.differ())

    def differ(self):
        tree = self.unary()
        while self.peek() == '^':
            self.take()
            tree = ('xor', tree, self.unary())
        return tree

    def unary(self):
        item = self.take()
        if item == '!':
            return ('not', self.unary())
        if item == '(':
            tree = self.either()
            if self.take() != ')':
                raise ModelError(f'cannot parse function "{self.text}"')
        elif item in ('0', '1'):
            tree = ('const', int(item))
        elif item is not None and re.match(r'[A-Za-z_]', item):
            tree = ('var', item)
        else:
            raise ModelError(f'cannot parse function "{self.text}"')
        while self.peek() == "'":
            self.take()
            tree = ('not', tree)
        return tree


def parse(text):
    return Expression(text).tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def substitute(tree, names):
    if tree[0] == 'var':
        return names.get(tree[1], tree)
    if tree[0] == 'const':
        return tree
    return (tree[0],) + tuple(substitute(child, names) for child in tree[1:])


OPS = {'not': -1, 'and': -2, 'or': -3, 'xor': -4}


def compile_tree(tree, index):
    if tree[0] == 'var':
        return [index[tree[1]]]
    if tree[0] == 'const':
        return [-6 if tree[1] else -5]
    if tree[0] == 'unknown':
        return [-7]
    code = []
    for child in tree[1:]:
        code += compile_tree(child, index)
    return code + [OPS[tree[0]]]


def negate(tree):
    return ('not', tree)


def conjunction(trees):
    tree = trees[0]
    for other in trees[1:]:
        tree = ('and', tree, other)
    return tree


# cells

class Cell:
    def __init__(self, name, pins, directions):
        self.name = name
        self.pins = pins
        self.directions = directions
        self.functions = {}
        self.flop = None
        self.clock_gate = None
        self.latch = False

    @property
    def inputs(self):
        return [pin for pin in self.pins if self.directions[pin] == 'input']

    @property
    def outputs(self):
        return [pin for pin in self.pins if self.directions[pin] == 'output']

    def single_input(self):
        # a buffer or an inverter: the sense of its output, or None
        if self.flop or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        tree = self.functions.get(self.outputs[0])
        if tree == ('var', self.inputs[0]):
            return 0
        if tree == ('not', ('var', self.inputs[0])):
            return 1
        return None


def statetable_enable(arguments, table, state):
    # rows with the clock low give the latch's open value, the enable of the gated clock
    inputs = arguments[0].split()
    clock = inputs[0]
    terms = []
    for row in table.replace('\\', ' ').split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ModelError(f'cannot parse statetable row "{row.strip()}"')
        values = dict(zip(inputs, fields[0]))
        if values[clock] != 'L':
            continue
        if fields[2] == ['H']:
            literals = [('var', pin) if value == 'H' else negate(('var', pin))
                        for pin, value in values.items() if pin != clock and value in ('H', 'L')]
            terms.append(conjunction(literals) if literals else ('const', 1))
        elif fields[2] != ['L']:
            raise ModelError(f'statetable row "{row.strip()}" of {state} has an output not modelled')
    if not terms:
        return clock, ('const', 0)
    tree = terms[0]
    for term in terms[1:]:
        tree = ('or', tree, term)
    return clock, tree


def read_cells(paths):
    pins = spare_faults.liberty_pins(paths)
    cells = {}
    for path in paths:
        for name, body in spare_faults.liberty_cells(path):
            pin_directions, _ = pins[name]
            cell = Cell(name, list(pin_directions), dict(pin_directions))
            attributes, children, _ = groups(tokens(body))
            state_functions = {}
            table = None
            for kind, arguments, child, _ in children:
                if kind == 'pin' and 'function' in child:
                    cell.functions[arguments[0]] = parse(child['function'])
                elif kind == 'pin' and 'state_function' in child:
                    state_functions[arguments[0]] = child['state_function']
                elif kind == 'ff' and cell.flop is None:
                    cell.flop = {
                        'state': arguments,
                        'clock': parse(child['clocked_on']),
                        'next': parse(child['next_state']),
                        'clear': parse(child['clear']) if 'clear' in child else ('const', 0),
                        'preset': parse(child['preset']) if 'preset' in child else ('const', 0),
                    }
                elif kind == 'latch':
                    cell.latch = True
                elif kind == 'statetable':
                    table = (arguments, child.get('table', ''))
            if table and state_functions:
                output, text = next(iter(state_functions.items()))
                state = table[0][1].strip()
                clock, enable = statetable_enable(table[0], table[1], state)
                if parse(text) not in (('and', ('var', clock), ('var', state)), ('and', ('var', state), ('var', clock))):
                    raise ModelError(f'{name}: gated clock "{text}" is not the clock and the latch')
                cell.clock_gate = {'clock': clock, 'output': output, 'state': state, 'enable': enable}
            cells[name] = cell
    return cells, pins


def read_macro_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
            start = match.end()
            following = re.search(r'\bcell\s*\(', text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            directions = {}
            for pin in re.finditer(r'\b(bus|pin)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[pin.end():])
                if not direction:
                    raise ModelError(f'{path}: pin {pin.group(2)} of {match.group(1)} has no direction')
                directions.setdefault(pin.group(2), direction.group(1))
            if not any(direction == 'output' for direction in directions.values()):
                raise ModelError(f'{path}: {match.group(1)} has no output pin')
            macros[match.group(1)] = directions
    return macros


# netlist

def read_ports(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    for direction, high, low, names in re.findall(r'\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', text):
        if direction == 'inout':
            raise ModelError(f'inout port {names.strip()} is not modelled')
        for name in names.split(','):
            name = name.strip()
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f'{name}[{bit}]'] = (direction, name)
            else:
                ports[name] = (direction, name)
    if not ports:
        raise ModelError(f'no ports in {path}')
    return ports


def macro_connections(text):
    connections = {}
    for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)', text):
        nets = [net.strip() for net in value.strip('{}').split(',')] if value.startswith('{') else [value.strip()]
        connections[pin] = [net for net in nets if net]
    return connections


class Model:
    pass


def release_resets(model, reset_states, released, sites):
    # The tester releases the resets before the unload, and a clear that is still active then, or
    # becomes active, changes the state again. Every node that can see the release is copied with the
    # released values: the reset ports, and the flip-flops behind the settled states.
    cone = set()
    pending = [model.node_inputs[settled][k] for settled, (_, pins) in reset_states.items() for k in pins]
    while pending:
        index = pending.pop()
        if index in cone:
            continue
        cone.add(index)
        pending += model.node_inputs[index]
    order = []
    waiting = {index: sum(1 for source in model.node_inputs[index] if source in cone) for index in cone}
    ready = sorted(index for index, number in waiting.items() if number == 0)
    users = defaultdict(list)
    for index in sorted(cone):
        for source in model.node_inputs[index]:
            if source in cone:
                users[source].append(index)
    while ready:
        index = ready.pop()
        order.append(index)
        for user in users[index]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(cone):
        raise ModelError('the reset trees sit on a loop')

    def copy(index, inputs):
        model.node_program.append(model.node_program[index])
        model.node_inputs.append(inputs)
        model.node_names.append(model.node_names[index] + '/released')
        return len(model.node_program) - 1

    after = {}
    for index, value in sorted(released.items()):
        code = tuple(compile_tree(('const', value), {}))
        model.node_program.append(model.programs.setdefault(code, len(model.programs)))
        model.node_inputs.append([])
        model.node_names.append(model.node_names[index] + '/released')
        after[index] = len(model.node_program) - 1
    for index in order:
        if index in after:
            continue
        inputs = [after.get(source, source) for source in model.node_inputs[index]]
        if index in reset_states:
            after[index] = copy(index, inputs)
        elif inputs != model.node_inputs[index]:
            after[index] = copy(index, inputs)

    # every flip-flop's state after the release, with the settled state in place of the loaded one
    model.released = {}
    for settled, (loaded, pins) in sorted(reset_states.items()):
        if settled not in after:
            inputs = [after.get(source, source) for source in model.node_inputs[settled]]
            after[settled] = copy(settled, inputs)
        final = after[settled]
        model.node_inputs[final] = [settled if source == loaded else source for source in model.node_inputs[final]]
        model.observed.append(final)
        model.released[settled] = final

    for key in sites:
        sites[key] += [(after[index], pin) for index, pin in sites[key] if index in after]
    model.reset_cone = cone
    model.reset_pins = {(settled, k) for settled, (_, pins) in reset_states.items() for k in pins}


def build(netlist, liberty_paths, macro_paths, holds, clocks, scan_enable, scan_in, scan_out, prefix='spare_',
          library_prefix='sg13g2_', resets=None):
    cells, pins = read_cells(liberty_paths)
    macros = read_macro_pins(macro_paths)
    instances = spare_faults.netlist_instances(netlist, pins, library_prefix)
    ports = read_ports(netlist)
    resets = resets or {}
    holds = {**holds, **resets}
    for port in list(holds) + list(clocks) + [scan_enable]:
        if port not in ports or ports[port][0] != 'input':
            raise ModelError(f'no input port {port}')

    # every statement is a library cell or a memory
    memories = []
    for master, name, connections in spare_faults.netlist_statements(netlist):
        if master in cells:
            continue
        if master not in macros:
            raise ModelError(f'instance {name} of {master}, which no Liberty file holds')
        memories.append((name.strip(), master, macro_connections(connections)))
    instances = [(name.strip(), master, connections) for name, master, connections in instances]
    for name, master, _ in instances:
        if cells[master].latch and not cells[master].clock_gate:
            raise ModelError(f'instance {name} of latch {master}, which the capture model does not hold')

    # drivers and loads
    driver = {}
    loads = defaultdict(list)

    def drive(net, source):
        if net in driver:
            raise ModelError(f'net {net} has two drivers, {driver[net][0]} and {source[0]}')
        driver[net] = source

    for port, (direction, _) in ports.items():
        if direction == 'input':
            drive(port, ('port', port))
        else:
            loads[port].append(('port', port))
    for name, master, connections in instances:
        cell = cells[master]
        for pin, net in connections.items():
            if pin not in cell.directions:
                raise ModelError(f'instance {name} of {master} connects pin {pin}, which the cell has not')
            if not net:
                continue
            if cell.directions[pin] == 'output':
                drive(net, (name, pin))
            else:
                loads[net].append((name, pin))
    for name, master, connections in memories:
        for pin, nets in connections.items():
            direction = macros[master].get(pin)
            if direction is None:
                raise ModelError(f'memory {name} connects pin {pin}, which {master} has not')
            for net in nets:
                if direction == 'output':
                    drive(net, (name, pin))
                else:
                    loads[net].append((name, pin))
    undriven = sorted(net for net in loads if net not in driver)
    if undriven:
        raise ModelError(f'{len(undriven)} nets have loads and no driver, such as {undriven[0]}')

    by_name = {name: (master, connections) for name, master, connections in instances}
    memory_names = {name for name, _, _ in memories}

    # clock trees, followed from the clock ports to flip-flops, clock gates and memories
    clock_parent = {}
    clock_cells = {}
    flop_clock = {}
    negative_clocks = 0
    pending = [port for port in clocks]
    for port in clocks:
        clock_parent[port] = None
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            if name == 'port':
                raise ModelError(f'clock net {net} drives output port {pin}')
            if name in memory_names:
                clock_cells.setdefault(name, 'memory')
                continue
            master, connections = by_name[name]
            cell = cells[master]
            if cell.flop and cell.flop['clock'] in (('var', pin), ('not', ('var', pin))):
                flop_clock[name] = net
                negative_clocks += cell.flop['clock'][0] == 'not'
                continue
            if cell.clock_gate and pin == cell.clock_gate['clock']:
                output = connections.get(cell.clock_gate['output'])
            elif cell.single_input() is not None:
                output = connections.get(cell.outputs[0])
            else:
                raise ModelError(f'clock net {net} drives pin {pin} of {name} ({master}), which is not a clock pin')
            clock_cells[name] = 'gate' if cell.clock_gate else 'buffer'
            if output:
                if output in clock_parent:
                    raise ModelError(f'clock net {output} is reached twice')
                clock_parent[output] = name
                pending.append(output)

    # the clock gates on each flip-flop's path, and the tree cells that reach a flip-flop
    flop_gates = {}
    reaches_flop = set()
    for flop, net in flop_clock.items():
        gates = []
        while clock_parent.get(net) is not None:
            name = clock_parent[net]
            reaches_flop.add(name)
            master, connections = by_name[name]
            cell = cells[master]
            if cell.clock_gate:
                gates.append(name)
                net = connections[cell.clock_gate['clock']]
            else:
                net = connections[cell.inputs[0]]
        flop_gates[flop] = gates
    flops = [name for name, master, _ in instances if cells[master].flop]
    unclocked = [name for name in flops if name not in flop_clock]
    if unclocked:
        raise ModelError(f'{len(unclocked)} flip-flops have no clock from a clock port, such as {unclocked[0]}')

    # scan chains, followed back from each output like the chain flush does
    chain_cells = set()
    chain_flops = {}
    outputs = sorted((port for port, (direction, base) in ports.items() if base == scan_out),
                     key=lambda port: int(re.search(r'\[(\d+)\]', port).group(1)) if '[' in port else 0)
    for chain, port in enumerate(outputs):
        start = port.replace(scan_out, scan_in, 1)
        net = port
        while net != start:
            source = driver.get(net)
            if source is None or source[0] == 'port' or source[0] in memory_names:
                raise ModelError(f'scan chain {chain} is cut at net {net}')
            name, pin = source
            master, connections = by_name[name]
            cell = cells[master]
            if cell.flop:
                if name in chain_flops:
                    raise ModelError(f'scan chain {chain} meets {name} twice')
                chain_flops[name] = chain
                net = connections.get('SCD')
            elif cell.single_input() is not None:
                chain_cells.add(name)
                net = connections.get(cell.inputs[0])
            else:
                raise ModelError(f'scan chain {chain} is cut at {name} ({master})')
            if not net:
                raise ModelError(f'scan chain {chain} is cut at {name}, whose input is open')
    unchained = [name for name in flops if name not in chain_flops]
    if unchained:
        raise ModelError(f'{len(unchained)} flip-flops are on no scan chain, such as {unchained[0]}')

    # scan enable tree with each net's value in capture, and whether it reaches a flip-flop
    enable_value = {scan_enable: holds.get(scan_enable, 0)}
    enable_parent = {scan_enable: None}
    enable_cells = {}
    pending = [scan_enable]
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            if name == 'port' or name in memory_names:
                continue
            master, connections = by_name[name]
            sense = cells[master].single_input()
            if sense is None or name in clock_cells:
                continue
            output = connections.get(cells[master].outputs[0])
            enable_cells[name] = net
            if output:
                enable_value[output] = enable_value[net] ^ sense
                enable_parent[output] = name
                pending.append(output)
    enable_reaches_flop = set()
    for name, master, connections in instances:
        if cells[master].flop and connections.get('SCE') in enable_value:
            net = connections['SCE']
            while net is not None and net not in enable_reaches_flop:
                enable_reaches_flop.add(net)
                parent = enable_parent[net]
                net = enable_cells[parent] if parent else None

    # nodes
    model = Model()
    model.programs = {}
    model.node_program = []
    model.node_inputs = []
    model.node_names = []
    model.observed = []

    def program(tree, names):
        code = tuple(compile_tree(tree, {name: index for index, name in enumerate(names)}))
        return model.programs.setdefault(code, len(model.programs))

    def node(tree, names, inputs, label):
        model.node_program.append(-1 if tree is None else program(tree, names))
        model.node_inputs.append(inputs)
        model.node_names.append(label)
        return len(model.node_program) - 1

    unknown = node(('unknown',), [], [], 'unknown')
    net_node = {}
    free = []
    for port, (direction, base) in ports.items():
        if direction != 'input':
            continue
        if port in holds:
            net_node[port] = node(('const', holds[port]), [], [], port)
        elif port in clocks:
            net_node[port] = node(('const', 0), [], [], port)
        else:
            net_node[port] = node(None, [], [], port)
            free.append(port)
    for name, _, connections in memories:
        for pin, nets in connections.items():
            for net in nets:
                if driver.get(net) == (name, pin):
                    net_node[net] = unknown

    # each cell's output nodes are made before their inputs are joined, since the netlist is in no order
    pending_inputs = []
    sites = defaultdict(list)
    state_node = {}
    reset_states = {}

    def flop_outputs(name, cell, connections, substitution, extra):
        for pin in cell.outputs:
            tree = substitute(cell.functions[pin], substitution)
            names = sorted(variables(tree))
            index = node(tree, names, None, name + '/' + pin)
            pending_inputs.append((index, name, names, extra))
            net = connections.get(pin)
            if net:
                net_node[net] = index
            sites[(name, pin)].append((index, -1))
            for other in names:
                if not other.startswith('$'):
                    sites[(name, other)].append((index, names.index(other)))

    for name, master, connections in instances:
        cell = cells[master]
        if cell.clock_gate:
            enable = cell.clock_gate['enable']
            names = sorted(variables(enable))
            index = node(enable, names, None, name + '/' + cell.clock_gate['state'])
            pending_inputs.append((index, name, names))
            sites[(name, cell.clock_gate['state'])].append((index, -1))
            for pin in names:
                sites[(name, pin)].append((index, names.index(pin)))
            state_node[name] = index
            continue
        if name in clock_cells:
            continue
        if cell.flop and resets:
            flop = cell.flop
            state, inverse = flop['state']
            iq = node(None, [], [], name + '/' + state)
            free.append(name + '/' + state)

            # the state once the asserted resets have settled, and the outputs that follow it
            held = ('or', ('and', negate(flop['clear']), ('var', '$state')), flop['preset'])
            names = sorted(variables(held))
            settled = node(held, names, None, name + '/' + state + '/asserted')
            pending_inputs.append((settled, name, names, {'$state': iq}))
            for other in names:
                if not other.startswith('$'):
                    sites[(name, other)].append((settled, names.index(other)))
            reset_states[settled] = (iq, [names.index(other) for other in names if not other.startswith('$')])
            settled_value = ('var', '$settled')
            flop_outputs(name, cell, connections, {state: settled_value, inverse: negate(settled_value)},
                         {'$settled': settled})
            continue
        if cell.flop:
            flop = cell.flop
            state, inverse = flop['state']
            iq = node(None, [], [], name + '/' + state)
            free.append(name + '/' + state)
            held = ('and', negate(flop['clear']), ('var', '$state'))
            held = ('or', held, flop['preset'])
            flop_outputs(name, cell, connections, {state: held, inverse: negate(held)}, {'$state': iq})
            gates = flop_gates[name]
            enables = [('var', f'$enable{k}') for k in range(len(gates))]
            clocked = flop['next']
            if enables:
                enable = conjunction(enables)
                clocked = ('or', ('and', enable, clocked), ('and', negate(enable), ('var', '$state')))
            tree = ('or', ('and', negate(flop['clear']), clocked), flop['preset'])
            names = sorted(variables(tree))
            index = node(tree, names, None, name + '/capture')
            extra = {'$state': iq}
            extra.update({f'$enable{k}': ('gate', gate) for k, gate in enumerate(gates)})
            pending_inputs.append((index, name, names, extra))
            model.observed.append(index)
            for other in names:
                if not other.startswith('$'):
                    sites[(name, other)].append((index, names.index(other)))
            continue
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise ModelError(f'output {pin} of {master} has no function')
            tree = cell.functions[pin]
            names = sorted(variables(tree))
            unknown_names = [other for other in names if other not in cell.inputs]
            if unknown_names:
                raise ModelError(f'function of {master} pin {pin} reads {unknown_names[0]}, which is no input')
            index = node(tree, names, None, name + '/' + pin)
            pending_inputs.append((index, name, names))
            net = connections.get(pin)
            if net:
                net_node[net] = index
            sites[(name, pin)].append((index, -1))
            for other in names:
                sites[(name, other)].append((index, names.index(other)))

    open_pins = 0
    for entry in pending_inputs:
        index, name, names = entry[:3]
        extra = entry[3] if len(entry) > 3 else {}
        connections = by_name[name][1]
        inputs = []
        for pin in names:
            if pin in extra:
                source = extra[pin]
                inputs.append(state_node[source[1]] if isinstance(source, tuple) else source)
                continue
            net = connections.get(pin)
            if not net:
                open_pins += 1
                inputs.append(unknown)
            elif net not in net_node:
                raise ModelError(f'net {net} at {name}/{pin} comes from the clock tree or from nothing modelled')
            else:
                inputs.append(net_node[net])
        model.node_inputs[index] = inputs

    for port, (direction, _) in ports.items():
        if direction == 'output':
            model.observed.append(net_node.get(port, unknown))

    if resets:
        release_resets(model, reset_states, {net_node[port]: 1 - value for port, value in resets.items()}, sites)

    # memory inputs are not observed in capture, but a fault that reaches one is not redundant
    model.memory_inputs = sorted({net_node[net] for name, master, connections in memories
                                  for pin, nets in connections.items() if macros[master][pin] != 'output'
                                  for net in nets if net in net_node})

    # fault classes, in order: unused spare, scan flush, not modelled, by the memory clock, capture
    faults = []
    for name, master, pin, kind in spare_faults.pin_classes(instances, pins, prefix):
        cell = cells[master]
        connections = by_name[name][1]
        for value in (0, 1):
            group = None
            reason = None
            gate = cell.clock_gate
            if name in clock_cells and (not gate or pin in (gate['clock'], gate['output'])):
                if name in reaches_flop:
                    group, reason = 'flush', 'clock tree'
                else:
                    group, reason = 'undetected', 'memory clock'
            elif cell.flop and cell.flop['clock'] in (('var', pin), ('not', ('var', pin))):
                group, reason = 'flush', 'clock tree'
            elif cell.clock_gate and pin == cell.clock_gate['state'] and value == 0:
                group, reason = 'flush', 'clock tree'
            elif cell.flop and pin in ('SCD',) + tuple(cell.outputs):
                group, reason = 'flush', 'scan path'
            elif name in chain_cells:
                group, reason = 'flush', 'scan path'
            elif ((cell.flop or gate) and pin == 'SCE' or name in enable_cells) and \
                    value == enable_value.get(connections.get(pin)):
                if cell.flop and connections.get('D') == connections.get('SCD'):
                    group, reason = 'undetected', 'scan enable'
                elif cell.flop or name in enable_cells and connections.get(cell.outputs[0]) in enable_reaches_flop:
                    group, reason = 'flush', 'scan enable'
                else:
                    group, reason = 'not modelled', 'clock gate test enable'
            if group is None:
                group = 'capture'
            if kind == 'spare, tied or unloaded':
                group = 'spare'
            faults.append({'instance': name, 'master': master, 'pin': pin, 'value': value, 'group': group,
                           'reason': reason, 'sites': sites.get((name, pin), []), 'kind': kind})

    universe, _ = spare_faults.tally(instances, pins, prefix)
    if len(faults) != sum(universe.values()):
        raise ModelError(f'{len(faults)} faults listed, spare-faults counts {sum(universe.values())}')
    spares = sum(1 for fault in faults if fault['group'] == 'spare')
    if spares != universe['spare, tied or unloaded']:
        raise ModelError(f'{spares} faults on unused spares, spare-faults counts {universe["spare, tied or unloaded"]}')

    model.faults = faults
    model.free = free
    model.open_pins = open_pins
    model.instances = len(instances)
    model.memories = len(memories)
    model.flops = len(flops)
    model.chains = len(outputs)
    model.clock_gates = sum(1 for kind in clock_cells.values() if kind == 'gate')
    model.clock_buffers = sum(1 for kind in clock_cells.values() if kind == 'buffer')
    model.negative_clocks = negative_clocks
    model.holds = holds
    model.resets = resets
    model.clocks = clocks
    model.ports = ports
    return model


def write_gates(model, path):
    simulated = getattr(model, 'selected', None)
    if simulated is None:
        simulated = [index for index, fault in enumerate(model.faults) if fault['group'] in ('capture', 'spare')
                     and fault['sites']]
    elif not all(model.faults[index]['sites'] for index in simulated):
        raise ModelError('a fault chosen for simulation has no site in the model')
    codes = sorted(model.programs.items(), key=lambda item: item[1])
    with open(path, 'w') as out:
        out.write(f'gates1 {len(model.node_program)} {len(codes)} {len(model.observed)} {len(simulated)}\n')
        for code, _ in codes:
            out.write(f'{len(code)} {" ".join(map(str, code))}\n')
        for program, inputs in zip(model.node_program, model.node_inputs):
            out.write(f'{program} {len(inputs)} {" ".join(map(str, inputs))}\n')
        out.write(' '.join(map(str, model.observed)) + '\n')
        for index in simulated:
            fault = model.faults[index]
            sites = ' '.join(f'{node} {pin}' for node, pin in fault['sites'])
            out.write(f'{fault["value"]} {len(fault["sites"])} {sites}\n')
        out.write('end\n')
    return simulated


def simulate(model, engine, work, patterns, seed, threads, exhaustive=False):
    os.makedirs(work, exist_ok=True)
    gates = os.path.join(work, 'gates.txt')
    results = os.path.join(work, 'first_detection.txt')
    simulated = write_gates(model, gates)
    command = [engine, gates, results, '--threads', str(threads)]
    command += ['--exhaustive'] if exhaustive else ['--patterns', str(patterns), '--seed', str(seed)]
    output, _ = run_engine(command, 'fault simulator', model)
    first = [int(line) for line in open(results)]
    if len(first) != len(simulated):
        raise ModelError(f'fault simulator gave {len(first)} results for {len(simulated)} faults')
    for fault in model.faults:
        fault['first'] = -1
    for index, pattern in zip(simulated, first):
        model.faults[index]['first'] = pattern
    return output


def run_engine(command, what, model=None):
    start = time.time()
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        raise ModelError(f'{what} failed: {run.stderr.strip() or run.stdout.strip()}')
    peak = re.search(r'peak memory (\d+) kB', run.stdout)
    if not peak:
        raise ModelError(f'{what} gave no peak memory')
    if model is not None:
        model.peaks = getattr(model, 'peaks', []) + [(what, int(peak.group(1)))]
    return run.stdout, time.time() - start


def generation_targets(model):
    # reset faults keep their class, since no reset capture is applied
    return [index for index, fault in enumerate(model.faults)
            if fault['group'] == 'capture' and fault['sites'] and fault.get('first', -1) < 0
            and not (fault['pin'] == 'RESET_B' and fault['value'] == 1)]


def generate(model, atpg, engine, work, conflicts, seed, threads, batch=64, targets=None):
    gates = os.path.join(work, 'gates.txt')
    targets_path = os.path.join(work, 'targets.txt')
    results = os.path.join(work, 'generation.txt')
    patterns = os.path.join(work, 'patterns.txt')
    if not os.path.isfile(atpg) or not os.access(atpg, os.X_OK):
        raise ModelError(f'no test generator at {atpg}')
    simulated = write_gates(model, gates)
    position = {index: number for number, index in enumerate(simulated)}
    targets = generation_targets(model) if targets is None else targets
    with open(targets_path, 'w') as out:
        out.write(f'targets1 {len(targets)} {len(model.memory_inputs)}\n')
        group = -1
        previous = None
        for index in targets:
            instance = model.faults[index]['instance']
            group += instance != previous
            previous = instance
            out.write(f'{position[index]} {group}\n')
        out.write(' '.join(map(str, model.memory_inputs)) + '\n')
        out.write('end\n')
    command = [atpg, gates, targets_path, results, '--patterns', patterns, '--conflicts', str(conflicts),
               '--seed', str(seed), '--threads', str(threads), '--batch', str(batch)]
    output, seconds = run_engine(command, 'test generation', model)
    peak = re.search(r'peak memory (\d+) kB', output)
    if not peak:
        raise ModelError('test generation gave no peak memory')
    lines = open(results).read().split('\n')[:-1]
    if len(lines) != len(targets):
        raise ModelError(f'test generation gave {len(lines)} results for {len(targets)} faults')
    for index, line in zip(targets, lines):
        fields = line.split()
        if len(fields) != 8 or int(fields[0]) != position[index]:
            raise ModelError(f'test generation result "{line}" does not match fault {position[index]}')
        model.faults[index]['generation'] = {
            'status': fields[1], 'pattern': int(fields[2]), 'unknown': fields[3] == '1',
            'memory input': fields[4] == '1', 'inert': fields[5] == '1', 'cone': int(fields[6]),
            'known memory': fields[7]}
    model.generation = {'targets': len(targets), 'output': output, 'seconds': seconds, 'memory': int(peak.group(1)),
                        'patterns': patterns, 'conflicts': conflicts}
    return patterns


def confirm(model, engine, work, patterns, threads):
    # only the simulator's verdict counts
    results = os.path.join(work, 'confirmation.txt')
    gates = os.path.join(work, 'gates.txt')
    simulated = write_gates(model, gates)
    count = sum(1 for line in open(patterns) if line.strip())
    model.generation['pattern count'] = count
    for fault in model.faults:
        fault['confirmed'] = False
    if count == 0:
        model.generation['confirmation'] = ['no patterns to simulate']
        return
    command = [engine, gates, results, '--pattern-file', patterns, '--threads', str(threads)]
    output, seconds = run_engine(command, 'confirming simulation', model)
    first = [int(line) for line in open(results)]
    if len(first) != len(simulated):
        raise ModelError(f'confirming simulation gave {len(first)} results for {len(simulated)} faults')
    for index, pattern in zip(simulated, first):
        model.faults[index]['confirmed'] = pattern >= 0
    proved = [fault for fault in model.faults if fault['confirmed'] and
              fault.get('generation', {}).get('status') in ('untestable', 'unobserved')]
    if proved:
        fault = proved[0]
        raise ModelError(f'{len(proved)} faults proved untestable are detected, such as {fault["instance"]} '
                         f'{fault["pin"]} stuck-at-{fault["value"]}')
    model.generation['confirmation'] = output.strip().splitlines() + [f'{seconds:.0f} s']


def generated_class(fault):
    generation = fault.get('generation')
    if fault.get('confirmed') and generation:
        return 'generated'
    if generation is None:
        if fault['pin'] == 'RESET_B' and fault['value'] == 1 and fault['group'] == 'capture':
            return 'reset held'
        return 'undetected'
    status = generation['status']
    if status == 'untestable' and generation['inert']:
        return 'redundant'
    if status in ('untestable', 'unobserved'):
        if generation['memory input']:
            return 'untestable, memory'
        if generation['unknown'] and generation['known memory'] != 'untestable':
            return 'untestable, memory'
        return 'redundant'
    if status == 'aborted':
        return 'aborted'
    return 'unconfirmed'


DETECTED = ('capture', 'flush', 'generated')


def reset_targets(model, reset_model):
    # the faults that the first mode leaves on a flip-flop's clear or preset pin, or on a cell in their fan-in
    if len(model.faults) != len(reset_model.faults):
        raise ModelError(f'the reset model lists {len(reset_model.faults)} faults, '
                         f'the capture model {len(model.faults)}')
    targets = []
    for index, (fault, other) in enumerate(zip(model.faults, reset_model.faults)):
        if (fault['instance'], fault['pin'], fault['value']) != (other['instance'], other['pin'], other['value']):
            raise ModelError(f'the reset model lists fault {index} as {other["instance"]} {other["pin"]}, '
                             f'the capture model as {fault["instance"]} {fault["pin"]}')
        if fault['group'] != 'capture' or classify(fault) in DETECTED:
            continue
        if any(node in reset_model.reset_cone or (node, pin) in reset_model.reset_pins for node, pin in other['sites']):
            targets.append(index)
    return targets


def reset_class(fault):
    if fault['first'] >= 0:
        return 'random'
    generation = fault['generation']
    status = generation['status']
    if fault['confirmed']:
        return 'generated'
    if status in ('generated', 'dropped', 'unconfirmed'):
        raise ModelError(f'reset capture: the pattern for {fault["instance"]} {fault["pin"]} stuck-at-{fault["value"]} '
                         'is not confirmed by the simulator')
    if status == 'aborted':
        return 'aborted'
    if status == 'untestable' and generation['inert']:
        return 'redundant'
    if generation['memory input'] or generation['unknown'] and generation['known memory'] != 'untestable':
        return 'untestable, memory'
    return 'redundant'


def reset_capture(model, reset_model, engine, atpg, work, patterns, seed, threads, conflicts, batch=64):
    work = os.path.join(work, 'reset')
    os.makedirs(work, exist_ok=True)
    targets = reset_targets(model, reset_model)
    reset_model.selected = targets
    output = ''
    if patterns > 0:
        output = simulate(reset_model, engine, work, patterns, seed, threads)
    else:
        for fault in reset_model.faults:
            fault['first'] = -1
    left = [index for index in targets if reset_model.faults[index]['first'] < 0]
    generated = generate(reset_model, atpg, engine, work, conflicts, seed, threads, batch, targets=left)
    confirm(reset_model, engine, work, generated, threads)
    for index in targets:
        reset_model.faults[index]['reset'] = reset_class(reset_model.faults[index])
    reset_model.capture = {'targets': targets, 'random': output, 'random patterns': patterns}


def reset_report(model, reset_model, detected, testable):
    capture = reset_model.capture
    generation = reset_model.generation
    targets = capture['targets']
    classes = Counter(reset_model.faults[index]['reset'] for index in targets)
    found = classes['random'] + classes['generated']
    resets = ', '.join(f'{port} at {value}' for port, value in sorted(reset_model.resets.items()))
    lines = ['Reset capture (second test mode)']
    for port, value in sorted(reset_model.holds.items()):
        if port not in reset_model.resets:
            lines.append(f'  {port} held at {value}')
    lines.append(f'  {", ".join(reset_model.clocks)} held at 0, with no clock edge in the pattern')
    lines.append(f'  the tester loads the chains, sets scan_en to 0, asserts the resets ({resets}), strobes the '
                 'output ports, releases the resets and unloads; the clocks stay low from the last load edge until '
                 'the first unload edge')
    lines.append('  observed: the output ports while the resets are asserted, and each flip-flop state after the '
                 'release (the loaded state, cleared where a reset acted, and cleared again where a clear is still '
                 'active after the release), unloaded by the chains')
    lines.append('  memory outputs are unknown (X), three-valued as in the first mode')
    lines.append(f'  targets {len(targets)}: the faults that the first mode leaves on a flip-flop reset pin or on a '
                 'cell in the fan-in of one')
    first = Counter(classify(model.faults[index]) for index in targets)
    for kind, count in sorted(first.items()):
        lines.append(f'    first mode {kind:<40} {count:>7}')
    if capture['random patterns'] > 0:
        lines.append(f'  random patterns {capture["random patterns"]}, seed from the first mode')
        lines += ['    ' + line for line in capture['random'].strip().splitlines()]
    lines.append(f'  test generation on the {generation["targets"]} targets left, conflict limit '
                 f'{generation["conflicts"]}')
    lines += ['    ' + line for line in generation['output'].strip().splitlines()]
    lines.append('  confirming simulation of the generated patterns')
    lines += ['    ' + line for line in generation['confirmation']]
    lines.append('Reset capture classes (a generated pattern that the simulator does not confirm stops the run)')
    rows = [('targets', len(targets)),
            ('detected by random patterns, simulated', classes['random']),
            ('detected by generated patterns, confirmed', classes['generated']),
            ('untestable with memory unknown', classes['untestable, memory']),
            ('redundant under the reset model', classes['redundant']),
            ('aborted at the conflict limit', classes['aborted'])]
    for label, count in rows:
        lines.append(f'  {label:<48} {count:>8}')
    redundant = [reset_model.faults[index] for index in targets if reset_model.faults[index]['reset'] == 'redundant']
    inert = Counter(pin_kind(fault) + f' stuck-at-{fault["value"]}' for fault in redundant
                    if fault['generation']['inert'])
    lines.append(f'Of the {len(redundant)} redundant in the reset capture, {sum(inert.values())} hold their pin at the '
                 'stuck value in every pattern:')
    for kind, count in inert.most_common():
        lines.append(f'  {kind:<40} {count:>7}')
    others = [fault for fault in redundant if pin_kind(fault) not in ('flip-flop reset', 'tie output')]
    lines.append(f'Redundant in the reset capture, other than flip-flop resets and tie outputs ({len(others)}):')
    for fault in others[:20]:
        how = 'held in every pattern' if fault['generation']['inert'] else 'proved by the solver'
        lines.append(f'  {fault["instance"]} {fault["pin"]} stuck-at-{fault["value"]} ({fault["master"]}), {how}')
    peaks = ', '.join(f'{what} {peak / 1024:.0f} MB' for what, peak in reset_model.peaks)
    total = capture['random patterns'] + generation['pattern count']
    lines.append(f'reset capture patterns {total} ({capture["random patterns"]} random, '
                 f'{generation["pattern count"]} generated), time {capture["seconds"]:.0f} s with its model, '
                 f'peak memory {peaks}')
    front = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss
    lines.append(f'front end peak memory over the whole run {front / 1024:.0f} MB')
    lines.append(f'coverage with the reset capture ({detected} + {found}) / {testable} = '
                 f'{100.0 * (detected + found) / testable:.2f}%')
    targeted = set(targets)
    excluded = classes['redundant'] + sum(1 for index, fault in enumerate(model.faults)
                                          if index not in targeted and classify(fault) == 'redundant')
    lines.append(f'coverage without the faults that either mode shows redundant ({detected} + {found}) / '
                 f'({testable} - {excluded}) = {100.0 * (detected + found) / (testable - excluded):.2f}%')
    lines.append('')
    return lines


def pin_kind(fault):
    if fault['reason']:
        return fault['reason']
    if not fault['sites']:
        return 'pin without effect'
    pin = fault['pin']
    master = fault['master']
    if 'sdf' in master or 'df' in master:
        return {'D': 'flip-flop data', 'SCE': 'flip-flop scan enable', 'RESET_B': 'flip-flop reset'}.get(pin, pin)
    if 'gcp' in master:
        return 'clock gate enable'
    if 'tie' in master:
        return 'tie output'
    return 'gate output' if pin in ('X', 'Y') else 'gate input'


def module_prefix(name):
    name = name.lstrip('\\')
    return name.split('.')[0] if '.' in name else None


def fanout_modules(model):
    # a cell without a module in its name takes the module of the nearest flip-flop that it feeds
    label = {}
    queue = []
    for index, name in enumerate(model.node_names):
        if name.endswith('/capture'):
            label[index] = module_prefix(name.rsplit('/', 1)[0]) or '(top)'
            queue.append(index)
    for index in model.observed:
        if index not in label:
            label[index] = '(output ports)'
            queue.append(index)
    for index in queue:
        for source in model.node_inputs[index]:
            if source not in label:
                label[source] = label[index]
                queue.append(source)
    return label


def module_of(fault, label):
    prefix = module_prefix(fault['instance'])
    if prefix:
        return prefix
    for node, _ in fault['sites']:
        if node in label:
            return label[node] + ' (by fanout)'
    return '(unnamed, unobserved)'


def cause(fault, label):
    if fault['reason']:
        return {'memory clock': 'clock buffer that reaches only memories',
                'scan enable': 'scan enable of a flip-flop whose D is its scan input'}[fault['reason']]
    function = 'L_HI' if fault['pin'] == 'L_HI' else 'L_LO' if fault['pin'] == 'L_LO' else None
    if function and fault['value'] == (function == 'L_HI'):
        return 'tie output stuck at its own value'
    if fault['pin'] == 'RESET_B' and fault['value'] == 1:
        return 'flip-flop reset stuck inactive, resets held'
    if not any(node in label for node, _ in fault['sites']):
        return 'no path to a flip-flop or output port'
    return 'other (memory X, random-resistant or redundant)'


def classify(fault):
    if fault['group'] == 'spare':
        return 'spare'
    if fault['group'] in ('flush', 'not modelled'):
        return fault['group']
    if fault.get('first', -1) >= 0:
        return 'capture'
    return generated_class(fault) if 'confirmed' in fault else 'undetected'


NOT_DETECTED = ('undetected', 'untestable, memory', 'redundant', 'aborted', 'unconfirmed', 'reset held')


def generation_report(model, classes, testable, detected):
    generation = model.generation
    left = [fault for fault in model.faults if 'generation' in fault]
    lines = ['Test generation on the faults that the random patterns leave']
    lines.append(f'  targets {generation["targets"]}: every capture fault not detected, but for the flip-flop '
                 'resets stuck inactive, which need a reset capture that this model does not apply')
    lines.append('  the faults of one cell share a formula of the fan-in of their fan-out to the observed points, with '
                 'a good and a faulty copy on two rails each, so that a memory output stays unknown')
    lines.append('  each fault is one solve under an assumption')
    lines.append(f'  conflict limit {generation["conflicts"]} for each solve, past which a fault is aborted')
    lines.append(f'  patterns {generation["pattern count"]}, time {generation["seconds"]:.0f} s, '
                 f'peak memory {generation["memory"] / 1024:.0f} MB')
    lines += ['  ' + line for line in generation['output'].strip().splitlines()]
    lines.append('  confirming simulation of the generated patterns')
    lines += ['    ' + line for line in generation['confirmation']]
    lines.append('A fault counts as detected only when the simulator, run again on the generated patterns, detects it.')
    lines.append('Untestable with memory unknown: no pattern gives a known difference at an observed point, and the '
                 'fault either reaches a memory input, which a capture does not observe, or has a test once every '
                 'memory output that a cell reads is taken as a free known value.')
    lines.append('Redundant under the capture model: no test even with those memory outputs free, and no memory input '
                 'in the fan-out.')
    statuses = Counter((fault['generation']['status'], fault['generation']['known memory'], generated_class(fault))
                       for fault in left)
    lines.append('Generator status, status with memory outputs known, and the class that the report gives')
    for (status, known, kind), count in sorted(statuses.items()):
        lines.append(f'  {status:<12} {known:<12} {kind:<22} {count:>7}')
    redundant = [fault for fault in left if generated_class(fault) == 'redundant']
    inert = sum(1 for fault in redundant if fault['generation']['inert'])
    dangling = sum(1 for fault in redundant if fault['generation']['status'] == 'unobserved')
    lines.append(f'Of the {len(redundant)} redundant faults, {inert} hold their pin at the stuck value in every '
                 f'pattern (a tie, or a test port held), {dangling} reach no observed point, and '
                 f'{len(redundant) - inert - dangling} are proved by the solver.')
    memory = [fault for fault in left if generated_class(fault) == 'untestable, memory']
    reach = sum(1 for fault in memory if fault['generation']['memory input'])
    lines.append(f'Of the {len(memory)} untestable with memory unknown, {reach} reach a memory input and '
                 f'{len(memory) - reach} are blocked by unknown memory outputs only.')
    excluded = classes['redundant']
    lines.append(f'coverage without the redundant faults {detected} / ({testable} - {excluded}) = '
                 f'{100.0 * detected / (testable - excluded):.2f}%')
    lines.append('')
    return lines


def report(model, arguments, engine_output, seconds, reset_model=None):
    total = len(model.faults)
    classes = Counter(classify(fault) for fault in model.faults)
    testable = total - classes['spare']
    detected = classes['capture'] + classes['flush'] + classes['generated']
    generation = getattr(model, 'generation', None)
    lines = []
    lines.append(f'netlist {arguments.netlist}')
    lines.append(f'instances {model.instances}, flip-flops {model.flops} on {model.chains} scan chains, '
                 f'clock gates {model.clock_gates}, clock tree buffers {model.clock_buffers}, memories {model.memories}')
    lines.append('')
    lines.append('Fault universe')
    lines.append(f'stuck-at-0 and stuck-at-1 on every pin of every library cell with an output, uncollapsed: {total}')
    lines.append(f'spare-faults counts {total} on the same netlist, {classes["spare"]} of them on unused spares')
    lines.append('')
    lines.append('Test model (full-scan capture, one capture cycle per pattern)')
    for port, value in sorted(model.holds.items()):
        lines.append(f'  {port} held at {value}')
    lines.append(f'  {", ".join(model.clocks)} pulse once; every flip-flop captures from the loaded state, and a flip-flop '
                 'behind a clock gate captures only when the gate is enabled (GATE or SCE), else holds')
    free_ports = [name for name in model.free if '/' not in name]
    widths = Counter(model.ports[name][1] for name in free_ports)
    names = ', '.join(f'{base}[{count - 1}:0]' if count > 1 or base + '[0]' in model.ports else base
                      for base, count in widths.items())
    lines.append(f'  free primary inputs: {len(free_ports)} port bits ({names})')
    lines.append(f'  pseudo inputs: the Q state of each of the {model.flops} scan flip-flops, loaded by the chains')
    lines.append('  pseudo outputs: the value each flip-flop captures (its D through the scan multiplexer, reset and '
                 'clock gate), unloaded by the chains; every output port is observed too')
    lines.append('  memory outputs are unknown (X); three-valued simulation, so a difference that meets an X is no '
                 'detection; memory inputs are not observed')
    lines.append(f'  input pins left open: {model.open_pins}, simulated as X')
    if model.negative_clocks:
        lines.append(f'  flip-flops clocked on the falling edge: {model.negative_clocks}')
    lines.append('')
    flush = Counter(fault['reason'] for fault in model.faults if classify(fault) == 'flush')
    lines.append('Faults detected by the chain flush without simulation')
    lines.append(f'  clock tree, {flush["clock tree"]} faults: CLK of every flip-flop, both pins of each clock buffer and inverter that leads to a '
                 'flip-flop, CLK and GCLK of each clock gate, and the gate\'s latch output stuck-at-0; a stuck clock '
                 'stops the chains behind it')
    lines.append(f'  scan path, {flush["scan path"]} faults: SCD and Q of every flip-flop and both pins of each buffer and inverter on a chain; '
                 'the flush shifts both values through each of them')
    lines.append(f'  scan enable, {flush["scan enable"]} faults: flip-flop SCE pins, and buffers of the scan enable tree that reach one, stuck at '
                 'their capture value, since the flip-flop then loads D in shift; a flip-flop whose D is its own '
                 'scan input is left undetected')
    lines.append('Not modelled: a clock gate SCE pin, and scan enable buffers that reach only clock gates, stuck at '
                 'the capture value; this acts only in shift, where the gate then follows its functional enable')
    lines.append('')
    lines.append('Classes')
    rows = [('detected by capture patterns', classes['capture']),
            ('detected by the chain flush', classes['flush']),
            ('on unused spares, untestable', classes['spare']),
            ('not modelled (clock gate test enable in shift)', classes['not modelled'])]
    if generation:
        rows += [('detected by generated patterns, confirmed', classes['generated']),
                 ('untestable in one capture, memory unknown', classes['untestable, memory']),
                 ('redundant under the capture model', classes['redundant']),
                 ('aborted at the conflict limit', classes['aborted']),
                 ('pattern not confirmed by simulation', classes['unconfirmed']),
                 ('flip-flop reset stuck inactive, resets held', classes['reset held']),
                 ('not detected, not targeted', classes['undetected'])]
    else:
        rows.append(('not detected', classes['undetected']))
    for label, count in rows:
        lines.append(f'  {label:<48} {count:>8} {100.0 * count / total:6.2f}%')
    lines.append(f'  {"all":<48} {total:>8}')
    lines.append('')
    lines.append(f'coverage {detected} / ({total} - {classes["spare"]}) = {100.0 * detected / testable:.2f}%')
    patterns = arguments.patterns
    lines.append(f'patterns {patterns}, seed {arguments.seed}, threads {arguments.threads}')
    lines.append('')
    lines.append('Coverage by pattern count (the engine drops a fault in the first block of 64 that detects it)')
    checkpoints = sorted({count for count in (64, 1024, 8192, 16384, 32768, 65536, 131072) if count < patterns}
                         | {patterns})
    for count in checkpoints:
        found = sum(1 for fault in model.faults if classify(fault) == 'capture' and fault['first'] < count)
        lines.append(f'  {count:>7} patterns: capture {found:>7}, with flush {100.0 * (found + classes["flush"]) / testable:6.2f}%')
    spare_hits = sum(1 for fault in model.faults if fault['group'] == 'spare' and fault.get('first', -1) >= 0)
    lines.append(f'of the unused-spare faults, the capture patterns would detect {spare_hits} (chained spare '
                 'flip-flops with tied D or reset); they stay in the spare class')
    lines.append('')
    if generation:
        lines += generation_report(model, classes, testable, detected)
    else:
        lines.append('The faults not detected are unclassified: no test generation or proof was run on them, so '
                     'they are neither proven redundant nor shown testable.')
    undetected = [fault for fault in model.faults if classify(fault) in NOT_DETECTED]
    label = fanout_modules(model)
    by_cause = Counter(cause(fault, label) for fault in undetected)
    by_module = Counter(module_of(fault, label) for fault in undetected)
    by_kind = Counter(pin_kind(fault) + f' stuck-at-{fault["value"]}' for fault in undetected)
    by_group = Counter((module_of(fault, label), pin_kind(fault), fault['value']) for fault in undetected)
    lines.append('')
    lines.append('Not detected, by cause')
    for reason, count in by_cause.most_common():
        lines.append(f'  {reason:<56} {count:>7}')
        if generation:
            kinds = Counter(classify(fault) for fault in undetected if cause(fault, label) == reason)
            for kind, number in kinds.most_common():
                lines.append(f'    {kind:<54} {number:>7}')
    lines.append('')
    lines.append('A cell without a module in its instance name is counted under the module of the nearest '
                 'flip-flop that it feeds, marked "by fanout".')
    lines.append('Not detected, by module')
    for module, count in by_module.most_common():
        lines.append(f'  {module:<44} {count:>7}')
    lines.append('')
    lines.append('Not detected, by pin kind')
    for kind, count in by_kind.most_common():
        lines.append(f'  {kind:<40} {count:>7}')
    lines.append('')
    lines.append('Not detected, 20 largest groups (module, pin kind, stuck value)')
    for (module, kind, value), count in by_group.most_common(20):
        lines.append(f'  {module:<40} {kind:<28} sa{value} {count:>7}')
    lines.append('')
    lines.append('Engine')
    lines += ['  ' + line for line in engine_output.strip().splitlines()]
    lines.append(f'  whole run {seconds:.0f} s')
    if reset_model is not None:
        lines.append('')
        lines += reset_report(model, reset_model, detected, testable)
    return '\n'.join(lines) + '\n'


def port_values(items):
    values = {}
    for item in items:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            raise ModelError(f'hold {item} is not PORT=0 or PORT=1')
        values[port] = int(value)
    return values


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--macro-liberty', action='append', default=[])
    parser.add_argument('--engine', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--expect-faults', type=int)
    parser.add_argument('--atpg')
    parser.add_argument('--atpg-conflicts', type=int, default=1000000)
    parser.add_argument('--atpg-batch', type=int, default=64)
    parser.add_argument('--reset', action='append', default=[])
    parser.add_argument('--reset-patterns', type=int, default=64)
    arguments = parser.parse_args(argv)
    start = time.time()
    reset_model = None
    try:
        if arguments.reset and not arguments.atpg:
            raise ModelError('the reset capture needs the test generator (--atpg)')
        model = build(arguments.netlist, arguments.liberty, arguments.macro_liberty, port_values(arguments.hold),
                      arguments.clock, arguments.scan_enable, arguments.scan_in, arguments.scan_out)
        if arguments.expect_faults is not None and arguments.expect_faults != len(model.faults):
            raise ModelError(f'{len(model.faults)} faults, {arguments.expect_faults} expected')
        output = simulate(model, arguments.engine, arguments.work, arguments.patterns, arguments.seed,
                          arguments.threads)
        if arguments.atpg:
            patterns = generate(model, arguments.atpg, arguments.engine, arguments.work, arguments.atpg_conflicts,
                                arguments.seed, arguments.threads, arguments.atpg_batch)
            confirm(model, arguments.engine, arguments.work, patterns, arguments.threads)
        if arguments.reset:
            reset_start = time.time()
            reset_model = build(arguments.netlist, arguments.liberty, arguments.macro_liberty,
                                port_values(arguments.hold), arguments.clock, arguments.scan_enable,
                                arguments.scan_in, arguments.scan_out, resets=port_values(arguments.reset))
            reset_capture(model, reset_model, arguments.engine, arguments.atpg, arguments.work,
                          arguments.reset_patterns, arguments.seed, arguments.threads, arguments.atpg_conflicts,
                          arguments.atpg_batch)
            reset_model.capture['seconds'] = time.time() - reset_start
    except (OSError, ValueError, ModelError, spare_faults.TallyError) as error:
        print(f'fault-coverage: {error}')
        return 1
    text = report(model, arguments, output, time.time() - start, reset_model)
    with open(arguments.report, 'w') as out:
        out.write(text)
    print(text, end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
