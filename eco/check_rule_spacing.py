#!/usr/bin/env python3
import argparse
import sys
from array import array
from collections import defaultdict

from check_revision import DefError, net_statement

# coordinates are kept at twice the DEF's resolution, so that half of an odd width stays whole
SCALE = 2
BUCKET_MICRONS = 10
WIRE, VIA, PATCH = 0, 1, 2
KINDS = ("wire", "via", "patch")
SUPPLY = ("POWER", "GROUND")


def lef_words(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def read_technology(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    block = None
    for number, words in lef_words(path):
        keyword = words[0].upper()
        if block is not None:
            if keyword == "END" and words[1:2] == [block]:
                block = None
            continue
        if via is not None:
            if keyword == "END" and words[1:2] == [via]:
                via = None
            elif keyword == "LAYER":
                via_layer = words[1]
            elif keyword == "RECT":
                try:
                    rect = [float(value) for value in words[1:5]]
                except ValueError:
                    raise DefError(f"{path}:{number}: unreadable RECT of via {via}")
                vias[via].append((via_layer, rect))
            elif keyword == "POLYGON":
                raise DefError(f"{path}:{number}: via {via} has a polygon, which this check does not read")
            continue
        if layer is not None:
            if keyword == "END" and words[1:2] == [layer[0]]:
                if layer[1] == "ROUTING":
                    if layer[2] is None:
                        raise DefError(f"{path}: routing layer {layer[0]} without a width")
                    widths[layer[0]] = layer[2]
                layer = None
            elif keyword == "TYPE":
                layer[1] = words[1].upper()
            elif keyword == "WIDTH" and len(words) == 3 and words[2] == ";":
                layer[2] = float(words[1])
            continue
        if words[-1] == ";" or len(words) < 2:
            continue
        if keyword == "PROPERTYDEFINITIONS":
            block = keyword
        elif keyword == "LAYER":
            layer = [words[1], None, None]
        elif keyword == "VIA":
            via = words[1]
            vias[via] = []
    if not widths:
        raise DefError(f"{path}: no routing layer")
    for name, rects in vias.items():
        vias[name] = [(layer, rect) for layer, rect in rects if layer in widths]
    return {"widths": widths, "vias": vias}


def statement_words(path, text):
    words = text.split()
    if words and words[-1] != ";" and words[-1].endswith(";"):
        words[-1:] = [words[-1][:-1], ";"]
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise DefError(f"{path}: statement not read as one: {' '.join(words)[:80]}")
    return words


def options_of(words):
    found = {}
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            raise DefError(f"unreadable definition of {words[1]}: {' '.join(words[index:index + 6])}")
        end = index + 2
        while words[end] not in ("+", ";"):
            end += 1
        found.setdefault(words[index + 1], []).append(words[index + 2:end])
        index = end
    return found


def via_definition(path, text, units):
    words = statement_words(path, text)
    name = words[1]
    found = options_of(words)
    rects = []
    if "VIARULE" in found:
        try:
            cut_x, cut_y = (int(value) for value in found["CUTSIZE"][0])
            bottom, _, top = found["LAYERS"][0]
            space_x, space_y = (int(value) for value in found["CUTSPACING"][0])
            enclosure = [int(value) for value in found["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in found.get("ROWCOL", [["1", "1"]])[0])
            origin = [int(value) for value in found.get("ORIGIN", [["0", "0"]])[0]]
            offset = [int(value) for value in found.get("OFFSET", [["0", "0", "0", "0"]])[0]]
        except (KeyError, ValueError):
            raise DefError(f"{path}: unreadable generated via {name}")
        if "PATTERN" in found:
            raise DefError(f"{path}: via {name} has a cut pattern, which this check does not read")
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, (x, y), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            left, bottom_edge = origin[0] + dx - width / 2 - x, origin[1] + dy - height / 2 - y
            rects.append((layer, [left / units, bottom_edge / units,
                                  (left + width + 2 * x) / units, (bottom_edge + height + 2 * y) / units]))
    for body in found.get("RECT", []):
        if len(body) != 9 or body[1] != "(" or body[4:6] != [")", "("] or body[8] != ")":
            raise DefError(f"{path}: unreadable RECT of via {name}")
        left, bottom_edge, right, top_edge = (int(value) for value in body[2:4] + body[6:8])
        rects.append((body[0], [min(left, right) / units, min(bottom_edge, top_edge) / units,
                                max(left, right) / units, max(bottom_edge, top_edge) / units]))
    if "POLYGON" in found:
        raise DefError(f"{path}: via {name} has a polygon, which this check does not read")
    if not rects:
        raise DefError(f"{path}: via {name} without a shape")
    return name, rects


def rule_definition(path, text):
    words = statement_words(path, text)
    name = words[1]
    layers = {}
    for body in options_of(words).get("LAYER", []):
        values = dict(zip(body[1::2], body[2::2]))
        try:
            width = int(values["WIDTH"])
            spacing = int(values["SPACING"]) if "SPACING" in values else None
            extension = int(values["WIREEXT"]) if "WIREEXT" in values else None
        except (KeyError, ValueError):
            raise DefError(f"{path}: unreadable layer of rule {name}: {' '.join(body)}")
        layers[body[0]] = (width, spacing, extension)
    if not layers:
        raise DefError(f"{path}: rule {name} names no layer")
    return name, layers


class Layout:
    """Every wire, via and patch of a routed DEF as rectangles, with the shapes of the nets that carry a
    non-default rule kept apart."""

    def __init__(self, path, technology, supply=False, names=None):
        self.path = path
        self.technology = technology
        self.supply = supply
        self.names = names
        self.units = None
        self.vias = {}
        self.rules = {}
        self.layers = {}
        self.layer_names = []
        self.net_names = []
        self.rule_nets = {}
        self.rule_shapes = []
        self.tapered = 0
        self.shapes = array("q")
        self.counts = {}
        self.left_out = []
        self.special = []
        self.resolved = {}
        self.placed = {}

    def layer_index(self, name):
        if name not in self.layers:
            self.layers[name] = len(self.layer_names)
            self.layer_names.append(name)
        return self.layers[name]

    def read(self):
        handlers = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "SPECIALNETS": self.special_net,
                    "NETS": self.net}
        current = None
        text = []
        declared = {}
        with open(self.path, encoding="latin-1") as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[0] in handlers and words[0] not in self.counts:
                        current = words[0]
                        self.counts[current] = 0
                        declared[current] = int(words[1]) if words[1:2] and words[1].isdigit() else None
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    continue
                if words[:2] == ["END", current]:
                    if text:
                        raise DefError(f"{self.path}:{number}: {current} ends inside a statement")
                    current = None
                    continue
                text.append(line)
                if line.rstrip().endswith(";"):
                    if self.units is None:
                        raise DefError(f"{self.path}: no UNITS before {current}")
                    handlers[current](" ".join(text))
                    self.counts[current] += 1
                    text = []
        if current is not None:
            raise DefError(f"{self.path}: no END {current}")
        for section in ("NETS", "SPECIALNETS"):
            if section not in self.counts:
                raise DefError(f"{self.path}: no {section} section")
        for section, count in self.counts.items():
            if declared[section] != count:
                raise DefError(f"{self.path}: {section} declares {declared[section]} entries and holds {count}")
        return self

    def via(self, text):
        name, rects = via_definition(self.path, text, self.units)
        self.vias[name] = rects

    def rule(self, text):
        name, layers = rule_definition(self.path, text)
        self.rules[name] = layers

    def net(self, text):
        if self.names is not None:
            name = text.split(None, 2)[1]
            if name not in self.names:
                return
        name, _, shapes, attributes = net_statement(self.path, text)
        rules = [value for key, value in attributes if key == "NONDEFAULTRULE"]
        if len(rules) > 1:
            raise DefError(f"{self.path}: net {name} has {len(rules)} non-default rules")
        rule = None
        if rules:
            if rules[0] not in self.rules:
                raise DefError(f"{self.path}: net {name} takes rule {rules[0]}, which NONDEFAULTRULES does not define")
            rule = self.rules[rules[0]]
            self.rule_nets[name] = rules[0]
        net = len(self.net_names)
        self.net_names.append(name)
        for key in shapes:
            self.regular_shape(name, net, key, rule)

    # the layer that a wire lies on once its path has gone through vias
    def resolve(self, name, key):
        if key not in self.resolved:
            words = key.split()
            layer = words[0]
            for via in words[1:]:
                layers = [other for other, _ in self.via_rects(name, via)]
                if layer not in layers or len(set(layers)) != 2:
                    raise DefError(f"{self.path}: net {name} goes through via {via} from {layer}")
                layer = next(other for other in layers if other != layer)
            self.resolved[key] = layer
        return self.resolved[key]

    def via_rects(self, name, via):
        rects = self.vias.get(via)
        if rects is None:
            rects = self.technology["vias"].get(via)
        if rects is None:
            raise DefError(f"{self.path}: net {name} uses via {via}, defined neither in the DEF nor in the LEF")
        return rects

    def placed_via(self, name, via):
        if via not in self.placed:
            self.placed[via] = [(layer, [round(value * self.units * SCALE) for value in rect])
                                for layer, rect in self.via_rects(name, via)]
        return self.placed[via]

    def default_width(self, name, layer):
        if layer not in self.technology["widths"]:
            raise DefError(f"{self.path}: net {name} is wired on {layer}, which is no routing layer of the LEF")
        return round(self.technology["widths"][layer] * self.units)

    def regular_shape(self, name, net, key, rule):
        kind = key[1]
        if kind == "virtual":
            return
        if kind == "point":
            raise DefError(f"{self.path}: net {name} has a path of one point: {key[2]} {key[-1][:2]}")
        style = key[3]
        if style.startswith("STYLE"):
            raise DefError(f"{self.path}: net {name} has a wire of {style}, which this check does not read")
        tapered = style.startswith("TAPER")
        if kind == "via":
            _, _, via, _, _, x, y, orientation = key
            if orientation not in ("", "N"):
                raise DefError(f"{self.path}: net {name} has via {via} turned {orientation}")
            for layer, (left, bottom, right, top) in self.placed_via(name, via):
                self.add(net, VIA, layer, [x * SCALE + left, y * SCALE + bottom, x * SCALE + right, y * SCALE + top],
                         rule, tapered)
            return
        layer = self.resolve(name, key[2])
        if kind == "rect":
            self.add(net, PATCH, layer, [value * SCALE for value in key[5:9]], rule, tapered)
            return
        (x0, y0, ext0), (x1, y1, ext1) = key[5], key[6]
        width = self.default_width(name, layer)
        extension = None
        if rule is not None and not tapered and layer in rule:
            width, _, extension = rule[layer]
        ends = [int(ext) * SCALE if ext else (extension * SCALE if extension is not None else width)
                for ext in (ext0, ext1)]
        self.add(net, WIRE, layer, segment(self.path, name, x0, y0, x1, y1, width * SCALE, ends), rule, tapered)

    def add(self, net, kind, layer, rect, rule, tapered):
        layer_index = self.layer_index(layer)
        self.shapes.extend((net, kind, layer_index, *rect))
        if rule is None:
            return
        if tapered:
            self.tapered += 1
        elif layer in rule and rule[layer][1] is not None:
            self.rule_shapes.append((net, kind, layer_index, *rect, rule[layer][1] * SCALE))

    def special_net(self, text):
        words = statement_words(self.path, text)
        name = words[1]
        index = 2
        while words[index] == "(":
            index = words.index(")", index) + 1
        found = []
        use = None
        while words[index] == "+":
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = special_wiring(self.path, name, words, index + 2 + (keyword == "SHIELD"), found)
            elif keyword == "RECT":
                body = words[index + 2:index + 9]
                if len(body) != 7 or body[1] != "(" or body[4:6] != [")", "("] or words[index + 9] != ")":
                    raise DefError(f"{self.path}: unreadable RECT of special net {name}")
                left, bottom, right, top = (int(value) for value in body[2:4] + body[5:7])
                found.append((PATCH, body[0], [SCALE * min(left, right), SCALE * min(bottom, top),
                                                SCALE * max(left, right), SCALE * max(bottom, top)]))
                index += 10
            elif keyword in ("POLYGON", "VIA"):
                raise DefError(f"{self.path}: special net {name} has a {keyword}, which this check does not read")
            else:
                if keyword == "USE":
                    use = words[index + 2]
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
        if index != len(words) - 1:
            raise DefError(f"{self.path}: unreadable special net {name}: {' '.join(words[index:index + 8])}")
        if use in SUPPLY and not self.supply:
            self.left_out.append(name)
            return
        self.special.append(name)
        net = len(self.net_names)
        self.net_names.append(name)
        for kind, layer, rect in found:
            if kind == VIA:
                x, y = rect
                for via_layer, (left, bottom, right, top) in self.placed_via(name, layer):
                    self.add(net, VIA, via_layer, [x + left, y + bottom, x + right, y + top], None, False)
            else:
                self.default_width(name, layer)
                self.add(net, kind, layer, rect, None, False)


# special wires are taken to end flush with their points unless a point gives an extension; with
# half-width ends the base's grid fill on Metal5 would stand 0.175 um from clock vias, under the
# layer's own 0.21 um
def special_wiring(path, name, words, index, found):
    while True:
        layer = words[index]
        try:
            width = int(words[index + 1])
        except (ValueError, IndexError):
            raise DefError(f"{path}: unreadable special wiring of net {name}: {' '.join(words[index:index + 6])}")
        index += 2
        point = None
        while True:
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "MASK"):
                index += 3
            elif word == "+" and words[index + 1] == "STYLE":
                raise DefError(f"{path}: special net {name} has a wire of a style, which this check does not read")
            elif word == "MASK":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                    raise DefError(f"{path}: unreadable point in special net {name}: {' '.join(words[index:end + 1])}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new = (x, y, values[2] if len(values) == 3 else "")
                if point is not None:
                    ends = [int(ext) * SCALE if ext else 0 for ext in (point[2], new[2])]
                    found.append((WIRE, layer, segment(path, name, point[0], point[1], x, y, width * SCALE, ends)))
                point = new
                index = end + 1
            elif word in ("NEW", "+", ";"):
                break
            else:
                if point is None:
                    raise DefError(f"{path}: unreadable special wiring of net {name}: {' '.join(words[index:index + 6])}")
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if words[index + 1] == "DO":
                    if words[index + 3] != "BY" or words[index + 5] != "STEP":
                        raise DefError(f"{path}: unreadable via array in special net {name}")
                    columns, rows, step_x, step_y = (int(words[index + offset]) for offset in (2, 4, 6, 7))
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        found.append((VIA, word, ((point[0] + column * step_x) * SCALE,
                                                  (point[1] + row * step_y) * SCALE)))
                index += 1
        if words[index] != "NEW":
            return index
        index += 1


def segment(path, name, x0, y0, x1, y1, width, ends):
    half = width // 2
    if y0 == y1:
        (left, left_end), (right, right_end) = sorted(((x0 * SCALE, ends[0]), (x1 * SCALE, ends[1])))
        return [left - left_end, y0 * SCALE - half, right + right_end, y0 * SCALE + half]
    if x0 == x1:
        (low, low_end), (high, high_end) = sorted(((y0 * SCALE, ends[0]), (y1 * SCALE, ends[1])))
        return [x0 * SCALE - half, low - low_end, x0 * SCALE + half, high + high_end]
    raise DefError(f"{path}: net {name} has a diagonal wire from ({x0} {y0}) to ({x1} {y1})")


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return dx, dy


# the length over which two shapes face each other, along the axis on which their sides overlap
def facing(a, b, dx, dy):
    along_x = (max(a[0], b[0]), min(a[2], b[2]))
    along_y = (max(a[1], b[1]), min(a[3], b[3]))
    if dy > 0 and dx == 0:
        return "x", along_x
    if dx > 0 and dy == 0:
        return "y", along_y
    if dx == 0 and dy == 0:
        return ("x", along_x) if along_x[1] - along_x[0] >= along_y[1] - along_y[0] else ("y", along_y)
    return None, None


def find_neighbours(layout):
    bucket = BUCKET_MICRONS * layout.units * SCALE
    index = defaultdict(list)
    for number, (net, kind, layer, left, bottom, right, top, spacing) in enumerate(layout.rule_shapes):
        for bx in range((left - spacing) // bucket, (right + spacing) // bucket + 1):
            for by in range((bottom - spacing) // bucket, (top + spacing) // bucket + 1):
                index[(layer, bx, by)].append(number)
    occupied = {(layer, bx) for layer, bx, _ in index}

    found = []
    shapes = layout.shapes
    rule_shapes = layout.rule_shapes
    for offset in range(0, len(shapes), 7):
        net, kind, layer, left, bottom, right, top = shapes[offset:offset + 7]
        candidates = set()
        for bx in range(left // bucket, right // bucket + 1):
            if (layer, bx) not in occupied:
                continue
            for by in range(bottom // bucket, top // bucket + 1):
                candidates.update(index.get((layer, bx, by), ()))
        for number in candidates:
            rule = rule_shapes[number]
            if rule[0] == net:
                continue
            spacing = rule[7]
            dx, dy = gap((left, bottom, right, top), rule[3:7])
            if dx * dx + dy * dy < spacing * spacing:
                found.append((offset // 7, number, dx, dy))
    return found


def micron(value, units):
    return value / SCALE / units


def describe(layout, net, kind, layer, rect):
    units = layout.units
    corners = " ".join(f"{micron(value, units):.3f}" for value in rect)
    return f"{layout.net_names[net]} {KINDS[kind]} {layout.layer_names[layer]} ({corners})"


def shape_keys(layout):
    names = layout.net_names
    shapes = layout.shapes
    return {(names[shapes[offset]], layout.layer_names[shapes[offset + 2]], *shapes[offset + 3:offset + 7])
            for offset in range(0, len(shapes), 7)}


def shape_key(layout, net, layer, rect):
    return (layout.net_names[net], layout.layer_names[layer], *rect)


# a run is counted once for each neighbour net, rule net, layer and direction, so that a via
# beside the same stretch as its own wire adds nothing
def figures(layout, pairs):
    shapes = layout.shapes
    neighbours = {}
    runs = defaultdict(list)
    for offset, number, dx, dy in pairs:
        rule = layout.rule_shapes[number]
        shape = shapes[offset * 7:offset * 7 + 7]
        distance = (dx * dx + dy * dy) ** 0.5
        axis, interval = facing(shape[3:7], rule[3:7], dx, dy)
        length = 0
        if axis is not None:
            runs[(shape[0], rule[0], shape[2], axis)].append(interval)
            length = interval[1] - interval[0]
        worst = neighbours.get(offset)
        if worst is None or (distance, -length) < (worst[0], -worst[1]):
            neighbours[offset] = (distance, length, number)
    run_by_rule_net = defaultdict(int)
    for (_, rule_net, _, _), intervals in runs.items():
        run_by_rule_net[rule_net] += union_length(intervals)
    distances = [distance for distance, _, _ in neighbours.values()]
    return {
        "neighbours": neighbours,
        "nets": {shapes[offset * 7] for offset in neighbours},
        "rule_nets": {layout.rule_shapes[number][0] for _, number, _, _ in pairs},
        "smallest": min(distances, default=0),
        "largest": max(distances, default=0),
        "run": sum(run_by_rule_net.values()),
        "run_by_rule_net": run_by_rule_net,
    }


def summary(layout, found):
    units = layout.units
    return (f"{len(found['neighbours'])} shapes of {len(found['nets'])} nets nearer than the rule's spacing to "
            f"{len(found['rule_nets'])} of {len(layout.rule_nets)} rule nets, {micron(found['smallest'], units):.3f} "
            f"to {micron(found['largest'], units):.3f} um, parallel run {micron(found['run'], units):.1f} um")


def report(layout, found, start, options):
    units = layout.units
    shapes = layout.shapes
    rule_names = sorted(set(layout.rule_nets.values()))

    # pairs already in the start
    kept = found
    old = 0
    if start is not None:
        existing = shape_keys(start)
        kept = []
        for pair in found:
            offset = pair[0] * 7
            neighbour = shape_key(layout, shapes[offset], shapes[offset + 2], shapes[offset + 3:offset + 7])
            rule = layout.rule_shapes[pair[1]]
            if neighbour in existing and shape_key(layout, rule[0], rule[2], rule[3:7]) in existing:
                old += 1
            else:
                kept.append(pair)

    context = [f"rule nets: {len(layout.rule_nets)} ({', '.join(rule_names)}), {len(layout.rule_shapes)} of their "
               f"shapes held to the rule, {layout.tapered} tapered shapes at pins exempt",
               f"shapes read: {len(shapes) // 7} of {len(layout.net_names)} nets, "
               f"special nets checked: {', '.join(layout.special) or 'none'}, "
               f"left out as supply: {', '.join(layout.left_out) or 'none'}"]
    if start is not None:
        context.append(f"against the start {start.path}: {len(kept)} pairs of shapes new or changed, "
                       f"{old} also in the start and not counted")
    if not kept:
        print(f"rule spacing: pass, no shape of another net nearer than the rule's spacing to "
              f"the {len(layout.rule_nets)} rule nets")
        for line in context:
            print(f"  {line}")
        return 0

    every = figures(layout, kept)
    wires = figures(layout, [pair for pair in kept if shapes[pair[0] * 7 + 1] == WIRE
                             and layout.rule_shapes[pair[1]][1] == WIRE])
    print(f"rule spacing: FAIL, {summary(layout, every)}")
    for line in context:
        print(f"  {line}")
    kinds = defaultdict(int)
    for offset in every["neighbours"]:
        kinds[KINDS[shapes[offset * 7 + 1]]] += 1
    print("  neighbour shapes: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())))
    print(f"  wires beside the rule nets' wires: {summary(layout, wires)}")
    by_net = sorted(every["run_by_rule_net"].items(), key=lambda item: (-item[1], layout.net_names[item[0]]))
    print("  run beside each rule net (wires beside wires): " + ", ".join(
        f"{layout.net_names[net]} {micron(length, units):.1f} um ({micron(wires['run_by_rule_net'][net], units):.1f})"
        for net, length in by_net))

    ordered = sorted(every["neighbours"].items(), key=lambda item: (item[1][0], -item[1][1], item[0]))
    print(f"  worst {min(options.worst, len(ordered))}:")
    for offset, (distance, length, number) in ordered[:options.worst]:
        shape = shapes[offset * 7:offset * 7 + 7]
        rule = layout.rule_shapes[number]
        print(f"  {micron(distance, units):.3f} um, run {micron(length, units):.2f} um: "
              f"{describe(layout, shape[0], shape[1], shape[2], shape[3:7])} beside "
              f"{describe(layout, rule[0], rule[1], rule[2], rule[3:7])}, rule spacing "
              f"{micron(rule[7], units):.3f} um")
    return 1


def union_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def main():
    parser = argparse.ArgumentParser(description="spacing of other nets' wiring from the wires of nets with a "
                                                 "non-default rule")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF with the layers' widths and the vias")
    parser.add_argument("--start", help="routed DEF of the start, whose pairs are not counted")
    parser.add_argument("--supply", action="store_true", help="check the supply nets' special wiring as well")
    parser.add_argument("--worst", type=int, default=20, help="shapes listed")
    options = parser.parse_args()

    try:
        technology = read_technology(options.lef)
        layout = Layout(options.layout, technology, options.supply).read()
        if not layout.rule_nets:
            raise DefError(f"{options.layout}: no net with a non-default rule")
        found = find_neighbours(layout)
        start = None
        if options.start and found:
            names = {layout.net_names[layout.shapes[offset * 7]] for offset, _, _, _ in found}
            names |= {layout.net_names[layout.rule_shapes[number][0]] for _, number, _, _ in found}
            start = Layout(options.start, technology, options.supply, names).read()
        elif options.start:
            start = Layout(options.start, technology, options.supply, set()).read()
        return report(layout, found, start, options)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"rule spacing: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
