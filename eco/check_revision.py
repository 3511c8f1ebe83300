#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TOUCHED_PERCENT = 3.0
HOLD_AREA_PERCENT = 2.0
MOVE_SITES = 10


class DefError(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []
    if text:
        raise DefError("statement without its closing ';': " + " ".join(text)[:80])


def read_def(path, spare):
    sections = {"COMPONENTS": [], "SPECIALNETS": []}
    declared = {}
    rows = []
    units = None
    current = None
    nets = NetReader(path, spare)
    offset = 0
    # one character a byte, so that a net's statement can be read again by its offsets
    with open(path, encoding="latin-1", newline="") as file:
        for line in file:
            start = offset
            offset += len(line)
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections or words[0] == "NETS":
                    current = words[0]
                    declared[current] = int(words[1]) if words[1:2] and words[1].isdigit() else None
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                continue
            if words[:2] == ["END", current]:
                if current == "NETS":
                    nets.finish(start)
                else:
                    sections[current].append(None)
                current = None
                continue
            if current == "NETS":
                nets.read(words, start)
            else:
                sections[current].append(line)
    for name, lines in sections.items():
        if not lines or lines[-1] is not None:
            raise DefError(f"{path}: no complete {name} section")
    if not nets.finished:
        raise DefError(f"{path}: no complete NETS section")
    if units is None or not rows:
        raise DefError(f"{path}: no UNITS or ROW statements")
    found = {
        "path": path,
        "units": units,
        "site": row_step(path, rows),
        "components": components(path, sections["COMPONENTS"][:-1]),
        "grid": special_wiring(path, sections["SPECIALNETS"][:-1]),
        "spare_nets": nets.kept,
        "net_pins": nets.pins,
        "net_spans": nets.spans,
        "clock_marked": nets.clock,
    }
    counts = {"COMPONENTS": len(found["components"]), "SPECIALNETS": len(found["grid"]), "NETS": nets.count}
    for name, count in counts.items():
        if declared[name] != count:
            raise DefError(f"{path}: {name} declares {declared[name]} entries and holds {count}")
    return found


class NetReader:
    """Keeps the pins of every net, where its statement lies and whether it is marked USE CLOCK;
    the wiring is skipped."""

    def __init__(self, path, spare):
        self.path = path
        self.spare = spare
        self.count = 0
        self.kept = {}
        self.pins = {}
        self.spans = {}
        self.clock = set()
        self.name = None
        self.start = None
        self.members = []
        self.open_pin = None
        self.in_pins = False
        self.finished = False

    def read(self, words, offset):
        if words[0] == "-":
            if self.in_pins:
                raise DefError(f"{self.path}: net {self.name} has no end to its pins")
            if len(words) < 2:
                raise DefError(f"{self.path}: net without a name")
            self.end(offset)
            self.count += 1
            self.name = words[1]
            if self.name in self.pins:
                raise DefError(f"{self.path}: net {self.name} given twice")
            self.start = offset
            self.members = []
            self.in_pins = True
            words = words[2:]
        if self.name is None:
            return
        if not self.in_pins:
            if "USE" in words:
                self.use(words)
            return
        for index, word in enumerate(words):
            if self.open_pin is not None:
                if word == ")":
                    if len(self.open_pin) < 2:
                        raise DefError(f"{self.path}: unreadable pin of net {self.name}")
                    self.members.append((sys.intern(self.open_pin[0]), sys.intern(self.open_pin[1])))
                    self.open_pin = None
                else:
                    self.open_pin.append(word)
            elif word == "(":
                self.open_pin = []
            elif word == "+" or word.endswith(";"):
                self.close()
                self.use(words[index:])
                return
            else:
                raise DefError(f"{self.path}: unreadable pins of net {self.name}: {' '.join(words)[:80]}")

    def use(self, words):
        for index, word in enumerate(words[:-1]):
            if word == "USE" and words[index + 1] == "CLOCK":
                self.clock.add(self.name)

    def close(self):
        self.pins[self.name] = tuple(self.members)
        if any(self.spare.match(cell) for cell, _ in self.members):
            self.kept[self.name] = frozenset(self.members)
        self.in_pins = False

    def end(self, offset):
        if self.name is not None:
            self.spans[self.name] = (self.start, offset)

    def finish(self, offset):
        if self.in_pins or self.open_pin is not None:
            raise DefError(f"{self.path}: NETS ends inside the pins of a net")
        self.end(offset)
        self.finished = True


def row_step(path, rows):
    steps = set()
    for words in rows:
        try:
            steps.add(int(words[words.index("STEP") + 1]))
        except (ValueError, IndexError):
            raise DefError(f"{path}: row without a step: {' '.join(words)}")
    if len(steps) != 1:
        raise DefError(f"{path}: rows of several site widths {sorted(steps)}")
    return steps.pop()


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path, lines):
    found = {}
    for statement in statements(lines):
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        if name in found:
            raise DefError(f"{path}: component {name} given twice")
        found[name] = (master, location, place.group(1) if place else None)
    if not found:
        raise DefError(f"{path}: no components")
    return found


def special_wiring(path, lines):
    # connections are left out, since new cells join the supply nets
    nets = {}
    for statement in statements(lines):
        if not statement.startswith("- "):
            raise DefError(f"{path}: unreadable special net: {statement[:80]}")
        name = statement.split()[1]
        body = statement.split(" + ", 1)[1] if " + " in statement else ""
        wiring = re.split(r" NEW | \+ (?=ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)", " + " + body)
        nets[name] = Counter(part.strip(" +;") for part in wiring if part.strip(" +;"))
    if not nets:
        raise DefError(f"{path}: no special nets")
    return nets


def read_cells(paths):
    areas = {}
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master is not None:
                    areas[master] = (float(words[1]) * float(words[3]), areas.get(master, (0, ""))[1])
                elif words[:1] == ["CLASS"] and master is not None and pin is None:
                    areas[master] = (areas.get(master, (0.0, ""))[0], words[1])
                elif words[:1] == ["PIN"] and master is not None:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin is not None:
                    directions.setdefault(master, {})[pin] = words[1]
                elif words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    if not areas:
        raise DefError("no cell sizes in the LEF files")
    return areas, directions


def changes(base, eco, ignored):
    old = {name: value for name, value in base["components"].items() if not ignored.match(value[0])}
    new = {name: value for name, value in eco["components"].items() if not ignored.match(value[0])}
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    resized = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    moved = sorted(name for name in set(old) & set(new) if old[name][1] != new[name][1])
    return old, new, added, removed, resized, moved


def connections(design):
    found = {}
    for net, members in design["net_pins"].items():
        for cell, pin in members:
            if cell != "PIN":
                found[(cell, pin)] = net
    return found


# instances kept in both whose pins join another net, or lose or gain one: a load moved
# behind a new buffer, or a spare or register that a metal fix wires into the logic; a net
# renamed with all its pins would count its cells too, which errs on the safe side
def rewired_cells(base, eco, kept):
    before, after = connections(base), connections(eco)
    changed = {cell for (cell, pin), net in before.items() if cell in kept and after.get((cell, pin)) != net}
    changed |= {cell for (cell, pin) in after if cell in kept and (cell, pin) not in before}
    return changed


def check_touched(base, eco, options):
    old, new, added, removed, resized, moved = changes(base, eco, options.ignored)
    changed = set(added) | set(removed) | set(resized) | set(moved)
    rewired = rewired_cells(base, eco, set(old) & set(new)) - changed
    touched = changed | rewired
    share = 100.0 * len(touched) / len(old)
    detail = (f"{len(touched)} of {len(old)} instances ({share:.2f}%): {len(added)} added, "
              f"{len(resized)} resized, {len(moved)} moved, {len(removed)} removed, {len(rewired)} only rewired")
    return share < TOUCHED_PERCENT, detail, f"under {TOUCHED_PERCENT}%"


def check_hold_area(base, eco, options):
    areas = options.areas
    old, new, added, removed, resized, moved = changes(base, eco, options.ignored)
    missing = sorted({master for master, *_ in new.values() if master not in areas})
    if missing:
        raise DefError("no LEF size for " + ", ".join(missing[:5]))
    cells = sum(areas[master][0] for master, *_ in new.values() if areas[master][1] == "CORE")
    buffers = [name for name in added if options.hold.match(name) or "dlygate" in new[name][0]]
    area = sum(areas[new[name][0]][0] for name in buffers)
    share = 100.0 * area / cells
    detail = f"{len(buffers)} hold buffers of {area:.1f} um2 in {cells:.0f} um2 of cells ({share:.3f}%)"
    return share < HOLD_AREA_PERCENT, detail, f"under {HOLD_AREA_PERCENT}%"


def check_moves(base, eco, options):
    old, new, added, removed, resized, moved = changes(base, eco, options.ignored)
    if base["site"] != eco["site"] or base["units"] != eco["units"]:
        raise DefError("the two DEFs differ in site width or units")
    largest = 0.0
    worst = "none"
    other_rows = []
    for name in moved:
        if old[name][1] is None or new[name][1] is None:
            return False, f"{name} lost or gained its placement", f"at most {MOVE_SITES} sites"
        (x0, y0, _), (x1, y1, _) = old[name][1], new[name][1]
        if y0 != y1:
            other_rows.append(name)
        sites = abs(x1 - x0) / base["site"]
        if sites > largest:
            largest, worst = sites, name
    detail = f"largest move {largest:.1f} sites ({worst}), {len(moved)} cells moved, {len(other_rows)} to another row"
    if other_rows:
        detail += f" ({', '.join(other_rows[:3])})"
    return largest <= MOVE_SITES and not other_rows, detail, f"at most {MOVE_SITES} sites along the row"


def check_grid(base, eco, options):
    old, new = base["grid"], eco["grid"]
    faults = []
    for net in sorted(set(old) | set(new)):
        if net not in new or net not in old:
            faults.append(f"{net} only in the {'start' if net in old else 'revision'}")
            continue
        lost = old[net] - new[net]
        gained = new[net] - old[net]
        if lost or gained:
            faults.append(f"{net}: {sum(lost.values())} shapes lost, {sum(gained.values())} gained")
    shapes = sum(sum(counts.values()) for counts in old.values())
    detail = "; ".join(faults) if faults else f"{len(old)} special nets, {shapes} shapes and vias unchanged"
    return not faults, detail, "unchanged"


# a spare counts as used when one of its pins joins another net or none, or when a net of
# spares alone (the ties of an island) gains or loses a pin; a net that spares share with
# the logic, as the scan stitch makes, may be repaired while every spare pin stays on it
def check_spares(base, eco, options):
    old = {name: value for name, value in base["components"].items() if options.spare.match(name)}
    new = {name: value for name, value in eco["components"].items() if options.spare.match(name)}
    if not old:
        return False, f"no spare instances (names {options.spare.pattern}) in the start", "unchanged"
    old_pins, new_pins = {}, {}
    for design, pins in ((base, old_pins), (eco, new_pins)):
        for net, members in design["spare_nets"].items():
            for cell, pin in members:
                if options.spare.match(cell):
                    pins.setdefault(cell, {})[pin] = (net, members)
    own = {net for net, members in base["spare_nets"].items()
           if all(cell != "PIN" and options.spare.match(cell) for cell, _ in members)}
    faults = {"used": [], "moved": [], "resized": [], "removed": [], "added": []}
    examples = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            faults["removed"].append(name)
            continue
        if name not in old:
            faults["added"].append(name)
            continue
        (old_master, old_place, old_status), (new_master, new_place, new_status) = old[name], new[name]
        if old_master != new_master:
            faults["resized"].append(name)
            examples.append(f"{name} from {old_master} to {new_master}")
        if old_place != new_place or old_status != new_status:
            faults["moved"].append(name)
            examples.append(f"{name} {old_status} {old_place} now {new_status} {new_place}")
        before, after = old_pins.get(name, {}), new_pins.get(name, {})
        changed = sorted(pin for pin in set(before) | set(after)
                         if pin not in before or pin not in after or before[pin][0] != after[pin][0]
                         or (before[pin][0] in own and before[pin][1] != after[pin][1]))
        if changed:
            faults["used"].append(name)
            pin = changed[0]
            if pin not in after:
                examples.append(f"{name} {pin} left net {before[pin][0]}")
            elif pin not in before:
                examples.append(f"{name} {pin} joined net {after[pin][0]}")
            else:
                gained = sorted(f"{cell}/{other}" for cell, other in after[pin][1] - before[pin][1])
                lost = sorted(f"{cell}/{other}" for cell, other in before[pin][1] - after[pin][1])
                examples.append(f"{name} {pin} on net {after[pin][0]} (was {before[pin][0]}), "
                                f"gained {' '.join(gained[:3]) or 'none'}, lost {' '.join(lost[:3]) or 'none'}")
    count = sum(len(names) for names in faults.values())
    connections = sum(len(pins) for pins in old_pins.values())
    if not count:
        return True, (f"{len(old)} spare instances and the {connections} connections of their pins unchanged, "
                      f"{len(own)} nets of spares alone and {len(base['spare_nets']) - len(own)} shared with the logic"), \
            "unchanged"
    detail = f"{count} of {len(old)} spare instances changed: " + ", ".join(
        f"{len(names)} {kind}" for kind, names in faults.items())
    for kind in ("removed", "added"):
        examples.extend(f"{name} {kind}" for name in faults[kind])
    return False, detail + " (" + "; ".join(examples[:5]) + ")", "unchanged"


def clock_nets(design, options):
    pins = design["net_pins"]
    masters = {name: value[0] for name, value in design["components"].items()}
    tree_masters = {master for master in set(masters.values()) if options.clock_cells.match(master)}
    for master in sorted(tree_masters):
        if not any(direction == "OUTPUT" for direction in options.directions.get(master, {}).values()):
            raise DefError(f"no output pin of {master} in the LEF files")
    roots = {}
    outputs = {}
    for net, members in pins.items():
        for cell, pin in members:
            if cell == "PIN":
                if pin in options.clock_ports:
                    roots.setdefault(pin, []).append(net)
            elif masters.get(cell) in tree_masters and options.directions[masters[cell]].get(pin) == "OUTPUT":
                outputs.setdefault(cell, []).append(net)

    # trace from the ports through the tree's cells
    traced = set()
    tree = {}
    sinks = set()
    waiting = [net for port in options.clock_ports for net in roots.get(port, [])]
    while waiting:
        net = waiting.pop()
        if net in traced:
            continue
        traced.add(net)
        for cell, pin in pins[net]:
            master = masters.get(cell)
            direction = options.directions.get(master, {}).get(pin)
            if master in tree_masters and direction == "INPUT":
                tree[cell] = master
                waiting.extend(outputs.get(cell, []))
            elif cell != "PIN" and direction != "OUTPUT":
                sinks.add((cell, pin))
    return traced, roots, tree, sinks


# a wire that goes on from a via keeps the via in its layer key, because the via's other
# layer is named only in the technology LEF; the router writes every wire as a path of its
# own, so its output never has such a wire
def net_statement(path, text):
    words = text.split()
    if words and words[-1] != ";" and words[-1].endswith(";"):
        words[-1:] = [words[-1][:-1], ";"]
    if len(words) < 3 or words[0] != "-" or words[-1] != ";" or ";" in words[:-1]:
        raise DefError(f"{path}: net statement not read as one: {' '.join(words)[:80]}")
    name = words[1]
    pins = Counter()
    shapes = Counter()
    attributes = Counter()
    index = 2
    try:
        while words[index] == "(":
            end = words.index(")", index)
            if end - index < 3:
                raise DefError(f"{path}: unreadable pin of net {name}")
            pins[(words[index + 1], words[index + 2])] += 1
            index = end + 1
        while words[index] == "+":
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            keyword, body = words[index + 1], words[index + 2:end]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring(path, name, keyword, body, shapes)
            else:
                attributes[(keyword, " ".join(body))] += 1
            index = end
        if index != len(words) - 1:
            raise DefError(f"{path}: unreadable net {name}: {' '.join(words[index:index + 8])}")
    except (IndexError, ValueError):
        raise DefError(f"{path}: unreadable net {name} near word {index}: {' '.join(words[index:index + 8])}")
    return name, pins, shapes, attributes


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def wiring(path, name, status, body, shapes):
    paths = []
    for word in body:
        if word == "NEW" or not paths:
            paths.append([])
        if word != "NEW":
            paths[-1].append(word)
    for words in paths:
        layer = words[0]
        rule = []
        index = 1
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            step = 1 if words[index] == "TAPER" else 2
            rule.extend(words[index:index + step])
            index += step
        rule = " ".join(rule)
        point = None
        mask = ""
        elements = 0
        while index < len(words):
            word = words[index]
            if word == "MASK":
                mask = words[index + 1]
                index += 2
                continue
            if word in ("(", "VIRTUAL"):
                start = index + (word == "VIRTUAL")
                end = words.index(")", start)
                values = words[start + 1:end]
                if words[start] != "(" or len(values) not in (2, 3) or (word == "VIRTUAL" and len(values) != 2):
                    raise DefError(f"{path}: unreadable point in net {name}: {' '.join(words[index:end + 1])}")
                if point is None and ("*" in values[:2] or word == "VIRTUAL"):
                    raise DefError(f"{path}: net {name} starts a path without a point: {' '.join(words[:end + 1])}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new = (x, y, values[2] if len(values) == 3 else "")
                if word == "VIRTUAL":
                    shapes[(status, "virtual", layer, rule, *sorted((point, new)))] += 1
                    elements += 1
                elif point is not None:
                    shapes[(status, "wire", layer, rule, mask, *sorted((point, new)))] += 1
                    elements += 1
                point = new
                index = end + 1
            elif word == "RECT":
                values = words[index + 2:index + 6]
                if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError(f"{path}: unreadable RECT in net {name}: {' '.join(words[index:index + 7])}")
                left, bottom, right, top = (int(value) for value in values)
                shapes[(status, "rect", layer, rule, mask, point[0] + left, point[1] + bottom,
                        point[0] + right, point[1] + top)] += 1
                elements += 1
                index += 7
            else:
                if point is None or word in ("+", ";", ")"):
                    raise DefError(f"{path}: unreadable wiring of net {name}: {' '.join(words[:index + 1])[:80]}")
                orientation = words[index + 1] if words[index + 1:index + 2] and words[index + 1] in ORIENTATIONS else ""
                shapes[(status, "via", word, rule, mask, point[0], point[1], orientation)] += 1
                elements += 1
                layer = f"{layer} {word}"
                index += 1 + bool(orientation)
            mask = ""
        if not elements and point is not None:
            shapes[(status, "point", layer, rule, point)] += 1


def read_nets(design, names):
    found = {}
    spans = design["net_spans"]
    with open(design["path"], "rb") as file:
        for name in sorted(names, key=lambda net: spans[net][0]):
            start, end = spans[name]
            file.seek(start)
            statement = net_statement(design["path"], file.read(end - start).decode("latin-1"))
            if statement[0] != name:
                raise DefError(f"{design['path']}: net {name} not found where it was read")
            found[name] = statement[1:]
    return found


def shape_count(shapes):
    return sum(shapes.values())


def listed(items, count=3):
    return " ".join(sorted(items)[:count]) or "none"


def net_change(before, after):
    (old_pins, old_shapes, old_attributes), (new_pins, new_shapes, new_attributes) = before, after
    parts = []
    lost, gained = old_shapes - new_shapes, new_shapes - old_shapes
    if lost or gained:
        unmarked = Counter({shape[1:]: count for shape, count in lost.items()})
        if unmarked == Counter({shape[1:]: count for shape, count in gained.items()}):
            statuses = sorted({shape[0] for shape in lost}), sorted({shape[0] for shape in gained})
            parts.append(f"same shapes, {' '.join(statuses[0])} now {' '.join(statuses[1])}")
        else:
            parts.append(f"{shape_count(lost)} shapes only in the start, {shape_count(gained)} only in the revision "
                         f"(of {shape_count(old_shapes)} and {shape_count(new_shapes)})")
    lost, gained = old_pins - new_pins, new_pins - old_pins
    if lost or gained:
        parts.append(f"pins lost {listed(f'{cell}/{pin}' for cell, pin in lost)}, "
                     f"gained {listed(f'{cell}/{pin}' for cell, pin in gained)}")
    lost, gained = old_attributes - new_attributes, new_attributes - old_attributes
    if lost or gained:
        parts.append(f"properties lost {listed(f'{key} {value}'.strip() for key, value in lost)}, "
                     f"gained {listed(f'{key} {value}'.strip() for key, value in gained)}")
    return ", ".join(parts)


def check_clock_wiring(base, eco, options):
    if not options.directions:
        raise DefError("the clock-net trace needs --lef")

    # clock nets of the start
    # a net is held when the trace reaches it or the DEF marks it USE CLOCK, so that neither a
    # lost mark nor a tree cell outside --clock-cells leaves a net of the trees unchecked
    traced, roots, tree, sinks = clock_nets(base, options)
    missing_ports = [port for port in options.clock_ports if port not in roots]
    if missing_ports:
        return False, f"no net on port {', '.join(missing_ports)} in the start", "unchanged"
    marked = base["clock_marked"]
    clocks = traced | marked
    summary = (f"{len(traced)} traced from {' and '.join(options.clock_ports)} through {len(tree)} cells to "
               f"{len(sinks)} sinks, {len(marked)} marked USE CLOCK, {len(clocks)} in their union")
    notes = ["tree cells: " + ", ".join(f"{master} {count}" for master, count in Counter(tree.values()).most_common())]
    if traced != marked:
        notes.append(f"traced only: {len(traced - marked)} ({listed(traced - marked, 5)}), "
                     f"marked only: {len(marked - traced)} ({listed(marked - traced, 5)})")

    # each one against the revision
    eco_traced = clock_nets(eco, options)[0]
    present = clocks & set(eco["net_pins"])
    faults = [(name, "missing in the revision") for name in sorted(clocks - present)]
    faults.extend((name, "a clock net only in the revision")
                  for name in sorted((eco_traced | eco["clock_marked"]) - clocks))
    before, after = read_nets(base, present), read_nets(eco, present)
    for name in sorted(present):
        change = net_change(before[name], after[name])
        if change:
            faults.append((name, change))

    shapes = sum(shape_count(wires) for _, wires, _ in before.values())
    connections = sum(shape_count(pins) for pins, _, _ in before.values())
    if not faults:
        return True, f"{len(clocks)} clock nets, {shapes} shapes and {connections} pins unchanged ({summary})", \
            "unchanged", notes
    shown = [f"{name}: {change}" for name, change in faults[:20]]
    if len(faults) > 20:
        shown.append(f"and {len(faults) - 20} more")
    return False, f"{len(faults)} of {len(clocks)} clock nets changed ({summary})", "unchanged", notes + shown


# the nets of spares alone (the islands' ties), which the ECO holds while it routes, keep
# every wire and via of the start; a net that spares share with the logic is left to the
# spares check, since a repair may change it
def check_spare_wiring(base, eco, options):
    own = {net for net, members in base["spare_nets"].items()
           if all(cell != "PIN" and options.spare.match(cell) for cell, _ in members)}
    if not own:
        return False, f"no net of spares alone (names {options.spare.pattern}) in the start", "unchanged"
    present = own & set(eco["net_pins"])
    faults = [(name, "missing in the revision") for name in sorted(own - present)]
    before, after = read_nets(base, present), read_nets(eco, present)
    for name in sorted(present):
        change = net_change(before[name], after[name])
        if change:
            faults.append((name, change))
    shapes = sum(shape_count(wires) for _, wires, _ in before.values())
    if not faults and not shapes:
        return False, f"{len(own)} nets of spares alone without a wire in the start", "unchanged"
    if not faults:
        return True, f"{len(own)} nets of spares alone, {shapes} shapes unchanged", "unchanged"
    shown = [f"{name}: {change}" for name, change in faults[:20]]
    if len(faults) > 20:
        shown.append(f"and {len(faults) - 20} more")
    return False, f"{len(faults)} of {len(own)} nets of spares alone changed", "unchanged", shown


CHECKS = {
    "touched": check_touched,
    "hold_area": check_hold_area,
    "moves": check_moves,
    "grid": check_grid,
    "spares": check_spares,
    "clock_wiring": check_clock_wiring,
    "spare_wiring": check_spare_wiring,
}


def main():
    parser = argparse.ArgumentParser(description="ECO targets from the start and revision DEF")
    parser.add_argument("--start", required=True, help="DEF of the base's routed design")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, once a file")
    parser.add_argument("--check", action="append", choices=sorted(CHECKS), help="default: all")
    parser.add_argument("--ignore", default=r"sg13g2_(fill|decap)_", help="masters left out of every count")
    parser.add_argument("--hold", default=r"eco_hold_", help="names of the revision's hold buffers")
    parser.add_argument("--spare", default=r"spare_", help="names of the spare cells")
    parser.add_argument("--clock-port", action="append", help="root of a clock tree, default: clk and ring_clk")
    parser.add_argument("--clock-cells", default=r"sg13g2_(buf|inv|lgcp|slgcp)_",
                        help="masters that carry a clock from an input to their outputs")
    arguments = parser.parse_args()

    failed = 0
    try:
        options = argparse.Namespace(ignored=re.compile(arguments.ignore), hold=re.compile(arguments.hold),
                                     spare=re.compile(arguments.spare),
                                     clock_ports=arguments.clock_port or ["clk", "ring_clk"],
                                     clock_cells=re.compile(arguments.clock_cells))
        base = read_def(arguments.start, options.spare)
        eco = read_def(arguments.revision, options.spare)
        options.areas, options.directions = read_cells(arguments.lef) if arguments.lef else ({}, {})
        for name in arguments.check or list(CHECKS):
            if name == "hold_area" and not options.areas:
                raise DefError("the hold buffer area needs --lef")
            passed, detail, target, *notes = CHECKS[name](base, eco, options)
            print(f"{name}: {'pass' if passed else 'FAIL'}, {detail}, target {target}")
            for line in notes[0] if notes else []:
                print(f"  {line}")
            failed += not passed
    except (DefError, OSError, ValueError) as error:
        print(f"revision check: FAIL, {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
