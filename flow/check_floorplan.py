#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

MEMORIES = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (r"u_table_bank\\?\[(\d+)\\?\]|u_setpoint_buffer\\?\[(\d+)\\?\]", 20),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (r"u_record_buffer\\?\[(\d+)\\?\]", 4),
}
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")
PASS_THROUGH = {"A": "X"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CORE_CHAINS = 16
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"Metal2", "Metal3"}
MANUFACTURING_GRID = 0.005
SPARE_PREFIX = "spare_"
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


SOUTH_ORDER = (["mover_valid", "mover_ready", "mover_last"] + bus("mover_data", 64)
               + ["setpoint_valid", "setpoint_ready", "setpoint_last"] + bus("setpoint_data", 256))
WEST_PORTS = set(["clk", "rst_n", "update_strobe", "ring_clk", "ring_rst_n", "ring_in_valid",
                  "ring_out_valid", "scan_en", "test_mode"]
                 + bus("ring_in_data", 8) + bus("ring_out_data", 8)
                 + bus("scan_in", 17) + bus("scan_out", 17))


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.kinds = defaultdict(int)

    def fail(self, message, kind=None):
        kind = kind or message
        self.kinds[kind] += 1
        if self.kinds[kind] <= 5:
            self.failures.append(message)
        elif self.kinds[kind] == 6:
            self.failures.append(f"more of the same as: {message}")

    def note(self, message):
        self.notes.append(message)


def plain(name):
    return name.replace("\\", "")


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "wiring_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9])))
                elif re.match(r"^(COMPONENTS|PINS|NETS|BLOCKAGES)\s+\d+", stripped):
                    section = stripped.split()[0]
                    body = []
            elif stripped == f"END {section}":
                parse_section(design, section, body)
                section = None
            else:
                body.append(stripped)
    for key in ("dbu", "die"):
        if key not in design:
            raise ValueError(f"{path} has no {key}")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if match:
                name, master, status, x, y, orientation = match.groups()
                design["components"][name] = (master, status, int(x), int(y), orientation)
            else:
                match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                design["components"][match.group(1)] = (match.group(2), "UNPLACED", 0, 0, "N")
        elif section == "PINS":
            name = re.match(r"-\s+(\S+)", statement).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            pin = {"layer": None, "box": None, "orientation": None, "use": use.group(1) if use else "SIGNAL"}
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                x1, y1, x2, y2 = (int(value) for value in layer.group(2, 3, 4, 5))
                pin.update(layer=layer.group(1), orientation=place.group(4),
                           box=(x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
            design["pins"][plain(name)] = pin
        elif section == "NETS":
            name = re.match(r"-\s+(\S+)", statement).group(1)
            head = statement.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"][name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                design["wiring_layers"].add(layer)
        elif section == "BLOCKAGES":
            if not statement.startswith("- PLACEMENT"):
                continue
            numbers = [int(value) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for value in pair]
            kind = "soft" if "+ SOFT" in statement else "partial" if "+ PARTIAL" in statement else "hard"
            for index in range(0, len(numbers), 4):
                x1, y1, x2, y2 = numbers[index:index + 4]
                design["blockages"].append((kind, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def outline(component, sizes, dbu):
    master, _, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(check, config):
    core = [float(value) for value in config.get("CORE_AREA", "").split()]
    if len(core) != 4:
        check.fail("flow/config.mk sets no CORE_AREA")
        return None
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    if not 1.5 <= ratio <= 1.7:
        check.fail(f"core {width:.2f} x {height:.2f} um has an aspect ratio of {ratio:.2f}, outside 1.5 to 1.7")
    check.note(f"core {width:.2f} x {height:.2f} um, aspect {ratio:.2f}")
    return core


def check_layers(check, config, design):
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        check.fail(f"routing layers {low} to {high} are not within Metal1 to Metal5")
    elif high != "Metal5":
        check.note(f"signals stop at {high}")
    for layer in design["wiring_layers"]:
        if layer not in SIGNAL_LAYERS:
            check.fail(f"signal wiring on {layer}, above Metal5")


def check_utilization(check, design, sizes, core, low, high):
    dbu = design["dbu"]
    cells = 0.0
    memories = 0.0
    spares = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if master not in sizes:
            check.fail(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if master in MEMORIES:
            memories += width * height
        elif not NOT_COUNTED.match(master):
            cells += width * height
            if plain(name).startswith(SPARE_PREFIX):
                spares += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + memories) / core_area
    check.note(f"cells {cells / 1e6:.3f} mm2, memories {memories / 1e6:.3f} mm2, "
               f"core {core_area / 1e6:.3f} mm2, utilization {utilization:.1f}%")
    check.note(f"spare cells {spares / 1e6:.4f} mm2, utilization without them "
               f"{100.0 * (cells - spares + memories) / core_area:.2f}%, with them {utilization:.2f}%")
    if not low <= utilization <= high:
        check.fail(f"utilization {utilization:.1f}% is outside {low:.0f} to {high:.0f}%")
    rows = design["rows"]
    if rows:
        left = min(row[0] for row in rows) / dbu
        bottom = min(row[1] for row in rows) / dbu
        if abs(left - core[0]) > 0.01 or abs(bottom - core[1]) > 0.01:
            check.fail(f"rows start at ({left}, {bottom}), not at the core corner ({core[0]}, {core[1]}) of flow/config.mk")


def check_memories(check, design, sizes, halo):
    dbu = design["dbu"]
    found = defaultdict(list)
    outlines = {}
    for name, component in design["components"].items():
        master, status, x, y, orientation = component
        if master not in MEMORIES:
            continue
        pattern, _ = MEMORIES[master]
        if not re.search(pattern, name) or not plain(name).endswith("u_macro"):
            check.fail(f"{name} is a {master} under an unexpected name")
        found[master].append(name)
        if orientation not in LEGAL_ORIENTATIONS:
            check.fail(f"{name} is turned {orientation}; memories stand only in N, S, FN or FS")
        if status not in ("FIXED", "FIRM"):
            check.fail(f"{name} is {status}, not fixed")
        grid = round(MANUFACTURING_GRID * dbu)
        if x % grid or y % grid:
            check.fail(f"{name} at ({x / dbu}, {y / dbu}) is off the manufacturing grid")
        outlines[name] = outline(component, sizes, dbu)
    for master, (_, count) in MEMORIES.items():
        if len(found[master]) != count:
            check.fail(f"{len(found[master])} instances of {master}, expected {count}")

    # each memory's keep-out is a hard placement blockage, and no cell sits in it
    reach = round(halo * dbu)
    hard = [box[1:] for box in design["blockages"] if box[0] == "hard"]
    keepouts = []
    for name, (x1, y1, x2, y2) in outlines.items():
        keepout = (x1 - reach, y1 - reach, x2 + reach, y2 + reach)
        keepouts.append(keepout)
        if not any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3] for b in hard):
            check.fail(f"{name} has no hard blockage over its {halo} um keep-out")
    inside = 0
    for name, component in design["components"].items():
        master = component[0]
        if master in MEMORIES or component[1] == "UNPLACED" or master not in sizes:
            continue
        x1, y1, x2, y2 = outline(component, sizes, dbu)
        for k in keepouts:
            if x1 < k[2] and x2 > k[0] and y1 < k[3] and y2 > k[1]:
                inside += 1
                if inside <= 5:
                    check.fail(f"cell {name} lies within a memory keep-out")
                break
    if inside > 5:
        check.fail(f"{inside} cells in all lie within memory keep-outs")
    soft = sum(1 for box in design["blockages"] if box[0] in ("soft", "partial"))
    if soft == 0:
        check.fail("no soft or partial blockage keeps logic out of the channels")
    check.note(f"{len(outlines)} memories, {len(hard)} hard and {soft} soft or partial blockages")


def check_pins(check, design):
    die = design["die"]
    south = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None:
            check.fail(f"port {name} is not placed", "unplaced")
            continue
        if pin["orientation"] != "N":
            check.fail(f"port {name} is turned {pin['orientation']}", "turned")
        if pin["layer"] not in PIN_LAYERS:
            check.fail(f"port {name} is on {pin['layer']}, not Metal2 or Metal3", "layer")
        x1, y1, x2, _ = pin["box"]
        if y1 == die[1] and name not in WEST_PORTS:
            south.append(((x1 + x2) / 2, name))
        elif name in WEST_PORTS and x1 != die[0]:
            check.fail(f"port {name} is not on the west edge", "west")
        elif name not in WEST_PORTS:
            check.fail(f"port {name} is not on the south edge", "south")
    for name in WEST_PORTS:
        if name not in design["pins"]:
            check.fail(f"port {name} is missing")
    order = [name for _, name in sorted(south)]
    if order != SOUTH_ORDER:
        for index, (got, wanted) in enumerate(zip(order, SOUTH_ORDER)):
            if got != wanted:
                check.fail(f"south edge pin {index} from the west is {got}, expected {wanted}")
                break
        else:
            check.fail(f"south edge has {len(order)} pins, expected {len(SOUTH_ORDER)}")
    else:
        check.note(f"{len(order)} pins on the south edge in order")


def trace_chains(check, design, balance):
    components = design["components"]
    pin_nets = defaultdict(list)
    port_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[plain(pin)] = net
            else:
                pin_nets[instance].append((pin, net))
    net_of = {(instance, pin): net for instance, pins in pin_nets.items() for pin, net in pins}

    flops = {name for name, component in components.items() if SCAN_FLOP.match(component[0])}
    plain_flops = [name for name, component in components.items() if PLAIN_FLOP.match(component[0])]
    if plain_flops:
        check.fail(f"{len(plain_flops)} flip-flops have no scan, such as {plain_flops[0]}")

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                return ("PIN", plain(pin))
            if pin in OUTPUT_PINS:
                return (instance, pin)
        return None

    def clock_root(net):
        for _ in range(32):
            source = driver(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            master = components[instance][0]
            if re.match(r"sg13g2_s?lgcp", master):
                net = net_of.get((instance, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = net_of.get((instance, "A"))
            else:
                return None
            if net is None:
                return None
        return None

    # the scan path may pass buffers and pairs of inverters that repair put in
    def scan_successors(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if plain(pin).startswith("scan_out[") and not inverted:
                        found.append(("PIN", plain(pin)))
                elif pin == "SCD" and instance in flops and not inverted:
                    found.append((instance, pin))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", components[instance][0]):
                    output = net_of.get((instance, "X"))
                    if output:
                        frontier.append((output, inverted))
                elif pin == "A" and re.match(r"sg13g2_inv_", components[instance][0]):
                    output = net_of.get((instance, "Y"))
                    if output:
                        frontier.append((output, 1 - inverted))
        return found

    chained = set()
    lengths = {}
    for index in range(CORE_CHAINS + 1):
        start = port_nets.get(f"scan_in[{index}]")
        if start is None:
            check.fail(f"scan_in[{index}] drives nothing")
            continue
        wanted_domain = "ring_clk" if index == CORE_CHAINS else "clk"
        net = start
        order = []
        while True:
            successors = scan_successors(net)
            if len(successors) != 1:
                check.fail(f"chain {index} splits or stops after {len(order)} flip-flops "
                           f"({len(successors)} scan loads)")
                break
            instance, pin = successors[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    check.fail(f"chain {index} ends on {pin}")
                break
            if instance in chained:
                check.fail(f"chain {index} reaches {instance} a second time")
                break
            chained.add(instance)
            order.append(instance)
            domain = clock_root(net_of.get((instance, "CLK"), ""))
            if domain != wanted_domain:
                check.fail(f"chain {index} ({wanted_domain}) holds {instance}, clocked from {domain}")
            net = net_of.get((instance, "Q"))
            if net is None:
                check.fail(f"{instance} in chain {index} drives nothing from Q")
                break
        lengths[index] = len(order)
        for position, instance in enumerate(order):
            if "first_stage" not in plain(instance):
                continue
            if position == len(order) - 1:
                check.fail(f"chain {index} ends on the synchronizer stage {instance}")
                continue
            following = order[position + 1]
            if net_of.get((following, "D")) != net_of.get((instance, "Q")):
                check.fail(f"synchronizer stage {instance} in chain {index} is followed by {following}, "
                           f"not by its own next stage")

    missing = flops - chained
    if missing:
        check.fail(f"{len(missing)} scan flip-flops are in no chain, such as {sorted(missing)[0]}")
    core_lengths = [lengths[index] for index in range(CORE_CHAINS) if index in lengths]
    if core_lengths:
        spread = max(core_lengths) - min(core_lengths)
        if spread > balance:
            check.fail(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flip-flops, "
                       f"more than {balance} apart")
    check.note("chain lengths: " + " ".join(f"{index}:{length}" for index, length in sorted(lengths.items())))


def read_spares(path):
    spares = {}
    for line in open(path):
        words = line.split()
        if len(words) < 5 or not words[0].startswith(SPARE_PREFIX):
            continue
        try:
            x, y = float(words[2]), float(words[3])
        except ValueError:
            raise ValueError(f"{path}: unreadable line: {line.strip()}")
        connections = dict(word.split("=", 1) for word in words[5:] if "=" in word)
        spares[words[0]] = (words[1], x, y, words[4], connections)
    if not spares:
        raise ValueError(f"{path} lists no spare cells")
    return spares


# every spare stays as the placement stage made it: same master, place and orientation,
# fixed, and its inputs on its island's own tie nets
def check_spares(check, design, spares):
    dbu = design["dbu"]
    components = {plain(name): component for name, component in design["components"].items()}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(plain(instance), pin)] = plain(net)
    for name, (master, x, y, orientation, connections) in spares.items():
        component = components.get(name)
        if component is None:
            check.fail(f"spare {name} is missing", "spare missing")
            continue
        found_master, status, found_x, found_y, found_orientation = component
        if found_master != master:
            check.fail(f"spare {name} is a {found_master}, listed as {master}", "spare master")
        if (found_x, found_y) != (round(x * dbu), round(y * dbu)) \
                or found_orientation != ORIENTATIONS.get(orientation, orientation):
            check.fail(f"spare {name} stands at ({found_x / dbu}, {found_y / dbu}) {found_orientation}, "
                       f"listed at ({x}, {y}) {orientation}", "spare moved")
        if status != "FIXED":
            check.fail(f"spare {name} is {status}, not fixed", "spare status")
        for pin, net in connections.items():
            if net.startswith(SPARE_PREFIX) and net_of.get((name, pin)) != net:
                check.fail(f"spare {name} pin {pin} is on {net_of.get((name, pin))}, listed on {net}",
                           "spare tie")
    extra = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in spares)
    if extra:
        check.fail(f"{len(extra)} spare cells are not on the island list, such as {extra[0]}")
    check.note(f"{len(spares)} spare cells checked against the island list")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2", "lef"))
    # the routed target is 58%; the clock tree and repair add 15 to 20% of the cell area after placement
    parser.add_argument("--utilization", nargs=2, type=float, default=(50.0, 58.0), metavar=("LOW", "HIGH"),
                        help="range of placed cells and memories over the core, in percent")
    parser.add_argument("--balance", type=int, default=3, help="largest difference between core chain lengths")
    parser.add_argument("--spares", help="island list of the placement stage, to hold the spare cells to")
    parser.add_argument("--spares-only", action="store_true",
                        help="check the spare cells and report utilization only, as on the routed DEF")
    args = parser.parse_args()

    check = Check()
    try:
        config = read_config(args.config)
        lefs = [os.path.join(args.lef_dir, name) for name in
                ["sg13g2_stdcell.lef"] + [master + ".lef" for master in MEMORIES]]
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        spares = read_spares(args.spares) if args.spares else None
    except (OSError, ValueError) as error:
        print(f"FLOORPLAN CHECK FAIL: cannot read the inputs: {error}")
        return 1

    if args.spares_only and spares is None:
        check.fail("--spares-only needs the island list (--spares)")
    core = check_outline(check, config)
    if args.spares_only:
        if core:
            check_utilization(check, design, sizes, core, 0.0, 100.0)
    else:
        check_layers(check, config, design)
        if core:
            check_utilization(check, design, sizes, core, *args.utilization)
        halo = float(config.get("MACRO_PLACE_HALO", "0").split()[0])
        if halo <= 0:
            check.fail("flow/config.mk sets no memory keep-out (MACRO_PLACE_HALO)")
        check_memories(check, design, sizes, halo)
        check_pins(check, design)
        trace_chains(check, design, args.balance)
    if spares is not None:
        check_spares(check, design, spares)

    for note in check.notes:
        print(f"note: {note}")
    for failure in check.failures:
        print(f"FAIL: {failure}")
    if check.failures:
        print(f"FLOORPLAN CHECK FAIL: {len(check.failures)} faults")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
