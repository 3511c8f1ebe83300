import argparse
import re
import sys
from collections import Counter, defaultdict


class TallyError(Exception):
    pass


def liberty_cells(path):
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 0
        end = match.end() - 1
        for position in range(match.end() - 1, len(text)):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
                if depth == 0:
                    end = position
                    break
        yield match.group(1), text[match.end():end]


def liberty_pins(paths):
    cells = {}
    for path in paths:
        for name, body in liberty_cells(path):
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else 'unknown'
            sequential = re.search(r'\b(ff|latch)\s*\(', body) is not None
            cells[name] = (pins, sequential)
    return cells


def netlist_statements(path):
    text = open(path).read()
    body = text[text.index('module '):]
    body = re.sub(r'//[^\n]*', '', body)
    statements = []
    statement = re.compile(r'^\s*(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\)\s*;\s*$', re.S)
    for chunk in body.split(';')[1:]:
        chunk = chunk.strip()
        if not chunk or chunk.startswith(('wire', 'input', 'output', 'inout', 'assign', 'endmodule', 'reg', 'supply')):
            continue
        match = statement.match(chunk + ';')
        if not match:
            raise TallyError(f'unparsed statement: {chunk[:120]}')
        statements.append(match.groups())
    return statements


def netlist_instances(path, cells, library_prefix):
    instances = []
    for master, name, connections in netlist_statements(path):
        if not master.startswith(library_prefix):
            continue
        if master not in cells:
            raise TallyError(f'instance {name} of {master}, which no Liberty file holds')
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
            pins[pin] = net
        instances.append((name, master, pins))
    if not instances:
        raise TallyError(f'no instances in {path}')
    return instances


def pin_classes(instances, cells, prefix):
    net_users = defaultdict(set)
    for name, master, pins in instances:
        for net in pins.values():
            if net:
                net_users[net].add(name.startswith(prefix))
    # spare gates in use: on a net of the logic, or on one of another spare gate in use
    gates = {}
    for name, master, pins in instances:
        if name.startswith(prefix) and not cells[master][1] and 'tie' not in master:
            gates[name] = {net for net in pins.values() if net}
    used = {name for name, nets in gates.items() if any(net_users[net] != {True} for net in nets)}
    nets_in_use = set().union(*(gates[name] for name in used)) if used else set()
    grown = True
    while grown:
        grown = False
        for name, nets in gates.items():
            if name not in used and nets & nets_in_use:
                used.add(name)
                nets_in_use |= nets
                grown = True

    for name, master, pins in instances:
        cell_pins, flop = cells[master]
        if not any(direction == 'output' for direction in cell_pins.values()):
            continue
        spare = name.startswith(prefix)
        shared = {pin for pin, net in pins.items() if net and net_users[net] != {True}}
        for pin in cell_pins:
            if not spare:
                kind = 'logic'
            elif flop and pin in shared:
                kind = 'spare flip-flop pins on the chains'
            elif name in used:
                kind = 'spare gates in use'
            else:
                kind = 'spare, tied or unloaded'
            yield name, master, pin, kind


def tally(instances, cells, prefix):
    faults = Counter()
    kinds = Counter()
    for name, master, pin, kind in pin_classes(instances, cells, prefix):
        faults[kind] += 2
        if kind == 'spare, tied or unloaded':
            kinds[master] += 2
    return faults, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--library-prefix', default='sg13g2_')
    arguments = parser.parse_args()
    try:
        cells = liberty_pins(arguments.liberty)
        instances = netlist_instances(arguments.netlist, cells, arguments.library_prefix)
    except (OSError, ValueError, TallyError) as error:
        print(f'spare-faults: {error}')
        return 1
    faults, kinds = tally(instances, cells, arguments.prefix)
    total = sum(faults.values())
    spares = sum(1 for name, _, _ in instances if name.startswith(arguments.prefix))
    if spares == 0:
        print(f'spare-faults: no instance named {arguments.prefix}*')
        return 1
    print(f'instances {len(instances)}, spare instances {spares}')
    print(f'stuck-at faults on cell pins, uncollapsed {total}')
    for kind in sorted(faults):
        print(f'{kind} {faults[kind]} ({100.0 * faults[kind] / total:.2f}%)')
    for master, count in sorted(kinds.items()):
        print(f'  {master} {count}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
