#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

HELD_LAYERS = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class DefError(Exception):
    pass


def statements(path, lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []
    if text:
        raise DefError(f"{path}: statement without its closing ';': {' '.join(text)[:80]}")


def read_def(path, lef_vias):
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    sections = {name: None for name in wanted}
    declared = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                    declared[current] = int(words[1]) if words[1:2] and words[1].isdigit() else None
                    sections[current] = []
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            sections[current].append(line)
    if current is not None:
        raise DefError(f"{path}: {current} has no end")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if not sections[name]:
            raise DefError(f"{path}: no {name} section")
    vias = dict(lef_vias)
    vias.update(via_layers(path, sections["VIAS"] or []))
    found = {
        "path": path,
        "vias": vias,
        "components": components(path, sections["COMPONENTS"]),
        "pins": list(statements(path, sections["PINS"])),
        "special": list(statements(path, sections["SPECIALNETS"])),
        "nets": nets(path, sections["NETS"], vias),
    }
    counts = {"COMPONENTS": len(found["components"]), "PINS": len(found["pins"]),
              "SPECIALNETS": len(found["special"]), "NETS": len(found["nets"])}
    for name, count in counts.items():
        if declared[name] != count:
            raise DefError(f"{path}: {name} declares {declared[name]} entries and holds {count}")
    return found


def via_layers(path, lines):
    found = {}
    for statement in statements(path, lines):
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if not match:
            raise DefError(f"{path}: via without its layers: {statement[:80]}")
        found[statement.split()[1]] = match.groups()
    return found


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path, lines):
    found = {}
    for statement in statements(path, lines):
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if name in found:
            raise DefError(f"{path}: component {name} given twice")
        found[name] = (master, place.groups() if place else None)
    return found


def nets(path, lines, vias):
    found = {}
    for statement in statements(path, lines):
        words = statement.rstrip(" ;").split()
        if words[:1] != ["-"] or len(words) < 2:
            raise DefError(f"{path}: unreadable net: {statement[:80]}")
        name = words[1]
        end = words.index("+") if "+" in words else len(words)
        pins = set()
        index = 2
        while index < end:
            if index + 3 >= end or words[index] != "(" or words[index + 3] != ")":
                raise DefError(f"{path}: unreadable pins of net {name}: {statement[:80]}")
            pins.add((words[index + 1], words[index + 2]))
            index += 4
        if name in found:
            raise DefError(f"{path}: net {name} given twice")
        found[name] = (frozenset(pins), wiring(path, name, words[end:], vias))
    return found


ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def wiring(path, name, words, vias):
    """The net's shapes as (layer or via, geometry) with the net's rule and the '*' resolved."""
    rule = ""
    shapes = []
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ROUTING:
                index = route(path, name, words, index + 2, rule, shapes, vias)
                continue
            if keyword in ("NONDEFAULTRULE", "USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
                if keyword == "NONDEFAULTRULE":
                    rule = words[index + 2]
                index += 3
                continue
            raise DefError(f"{path}: net {name} has an unread property {keyword}")
        raise DefError(f"{path}: unreadable wiring of net {name} at {' '.join(words[index:index + 6])}")
    return shapes


def route(path, name, words, index, rule, shapes, vias):
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "+":
            return index
        if word == "NEW":
            layer, point = None, None
            index += 1
            continue
        if layer is None:
            layer = word
            index += 1
            continue
        if word in ("TAPER", "MASK"):
            index += 1
            continue
        if word == "TAPERRULE" or word == "STYLE":
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{path}: unreadable point in net {name}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else ""
            if point is not None:
                shapes.append((layer, ("wire", rule, point, (x, y, extension))))
            point = (x, y, extension)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            shapes.append((layer, ("patch", point[:2], tuple(words[index + 2:close]))))
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            point = (point[0] if values[0] == "*" else int(values[0]),
                     point[1] if values[1] == "*" else int(values[1]), "")
            index = close + 1
            continue
        if point is None:
            raise DefError(f"{path}: via {word} without a point in net {name}")
        if word not in vias:
            raise DefError(f"{path}: unknown via {word} in net {name}")
        shapes.append((word, ("via", point[:2])))
        # a path goes on from a via on its other metal
        bottom, _, top = vias[word]
        layer = top if layer == bottom else bottom
        index += 1
    return index


def layers_of(design, shape_layer):
    return design["vias"].get(shape_layer, (shape_layer,))


def read_lef(paths):
    vias = {}
    outputs = {}
    for path in paths:
        via = None
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) > 1 and via is None and master is None:
                    via = words[1]
                    vias[via] = ()
                elif via is not None and words[0] == "LAYER":
                    vias[via] += (words[1],)
                elif via is not None and words[:2] == ["END", via]:
                    via = None
                elif words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                elif master is not None and pin is not None and words[0] == "DIRECTION":
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[master].add(pin)
                elif master is not None and words[:2] == ["END", pin]:
                    pin = None
                elif master is not None and words[:2] == ["END", master]:
                    master = None
    if not outputs:
        raise DefError("no cells in the LEF files")
    return {name: layers for name, layers in vias.items() if layers}, outputs


# checks

def check_cells(base, revision, options):
    old, new = base["components"], revision["components"]
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    resized = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    moved = sorted(name for name in set(old) & set(new) if old[name][1] != new[name][1])
    detail = (f"{len(old)} cells in the start, fill included: {len(added)} added, {len(removed)} removed, "
              f"{len(resized)} resized, {len(moved)} moved or otherwise placed")
    examples = added[:2] + removed[:2] + resized[:2] + moved[:2]
    if examples:
        detail += f" ({', '.join(examples)})"
    return not (added or removed or resized or moved), detail, "none"


def connections(design):
    found = {}
    for net, (pins, _) in design["nets"].items():
        for cell, pin in pins:
            found[(cell, pin)] = net
    return found


def check_connections(base, revision, options):
    old, new = connections(base), connections(revision)
    changed = sorted({key for key in set(old) | set(new) if old.get(key) != new.get(key)})
    cells = {}
    for cell, pin in changed:
        cells.setdefault(cell, []).append(pin)
    spares = sorted(cell for cell in cells if options.spare.match(cell))
    others = sorted(cell for cell in cells if not options.spare.match(cell))
    faults = []
    for cell in others:
        if cell == "PIN":
            faults.extend(f"port {pin}" for pin in cells[cell])
            continue
        master = revision["components"].get(cell, (None,))[0]
        if master not in options.outputs:
            raise DefError(f"no LEF cell {master} for {cell}")
        faults.extend(f"{cell}/{pin}" for pin in cells[cell] if pin in options.outputs[master])
    options.report.append("instances whose connections changed:")
    for cell in sorted(cells):
        for pin in sorted(cells[cell]):
            options.report.append(f"  {cell}/{pin}: {old.get((cell, pin), '-')} -> {new.get((cell, pin), '-')}")
    detail = (f"{len(cells)} instances changed {len(changed)} connections, {len(spares)} of them spares "
              f"({', '.join(spares) or 'none'}), {len(others)} other instances "
              f"({', '.join(others[:6]) or 'none'})")
    if faults:
        detail += f"; outputs or ports rewired: {', '.join(faults[:5])}"
    return not faults and bool(spares), detail, "only spares rewired, and other cells only at their inputs"


def check_wiring(base, revision, options):
    old, new = base["nets"], revision["nets"]
    faults = []
    rerouted = []
    pins_changed = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            pins_changed.append(name)
            if name in old and old[name][1] and name not in new:
                faults.append(f"{name} removed with its wiring")
            continue
        (old_pins, old_shapes), (new_pins, new_shapes) = old[name], new[name]
        if old_pins != new_pins:
            pins_changed.append(name)
        if Counter(old_shapes) != Counter(new_shapes):
            rerouted.append(name)
            if old_pins == new_pins:
                faults.append(name)
    added = sorted(set(new) - set(old))
    unrouted = [name for name in pins_changed if name in new and len(new[name][0]) > 1 and not new[name][1]]
    options.report.append("nets rerouted or new:")
    options.report.extend(f"  {name}" for name in sorted(set(rerouted) | set(added)))
    detail = (f"{len(pins_changed)} nets gained or lost pins ({len(added)} new), {len(rerouted)} nets rerouted; "
              f"{len(faults)} rerouted nets with the same pins")
    if faults:
        detail += f" ({', '.join(faults[:5])})"
    if unrouted:
        detail += f"; {len(unrouted)} changed nets without wiring ({', '.join(unrouted[:5])})"
    return not faults and not unrouted, detail, "only nets whose pins changed are rerouted"


def special_shapes(design):
    shapes = []
    for statement in design["special"]:
        name = statement.split()[1]
        parts = re.split(r" NEW | \+ (?=ROUTED|FIXED|COVER|SHIELD)", statement.rstrip(" ;"))
        for part in parts[1:]:
            words = part.split()
            if words and words[0] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                words = words[1:]
            if len(words) < 2:
                continue
            layer = words[0]
            via = [word for word in words[1:] if re.match(r"^[A-Za-z]", word)
                   and word not in ("+", "SHAPE", "MASK", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE",
                                    "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "BLOCKAGEWIRE", "DO",
                                    "BY", "STEP", "USE", "POWER", "GROUND")]
            shapes.append((via[-1] if via else layer, (name, " ".join(words))))
    return shapes


def pin_shapes(design):
    shapes = []
    for statement in design["pins"]:
        for layer in re.findall(r"\+ LAYER (\S+)", statement):
            shapes.append((layer, statement))
    return shapes


def layer_shapes(design, options):
    counts = {}
    for _, (_, shapes) in design["nets"].items():
        for layer, geometry in shapes:
            for mask in layers_of(design, layer):
                counts.setdefault(mask, Counter())[(layer, geometry)] += 1
    for layer, geometry in special_shapes(design) + pin_shapes(design):
        for mask in layers_of(design, layer):
            counts.setdefault(mask, Counter())[(layer, geometry)] += 1
    return counts


def check_masks(base, revision, options):
    old, new = layer_shapes(base, options), layer_shapes(revision, options)
    changed = []
    for layer in sorted(set(old) | set(new)):
        before, after = old.get(layer, Counter()), new.get(layer, Counter())
        if before != after:
            changed.append(f"{layer} ({sum((before - after).values())} shapes lost, "
                           f"{sum((after - before).values())} gained)")
    held = [entry for entry in changed if entry.split()[0] in options.held]
    missing = [layer for layer in options.held if layer not in old and layer in options.lef_layers]
    detail = f"layers changed: {', '.join(changed) or 'none'}"
    if missing:
        detail += f"; no shapes at all on {', '.join(missing)} in the start"
    return not held, detail, f"{', '.join(options.held)} unchanged"


CHECKS = {
    "cells": check_cells,
    "connections": check_connections,
    "wiring": check_wiring,
    "masks": check_masks,
}


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO: start DEF against revision DEF")
    parser.add_argument("--start", required=True, help="DEF of the base's routed design")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, once a file")
    parser.add_argument("--spare", default=r"spare_", help="names of the spare cells")
    parser.add_argument("--held", nargs="+", default=HELD_LAYERS, help="masks that must not change")
    parser.add_argument("--check", action="append", choices=sorted(CHECKS), help="default: all")
    parser.add_argument("--report", help="file for the lists of changed instances and nets")
    arguments = parser.parse_args()

    failed = 0
    try:
        lef_vias, outputs = read_lef(arguments.lef)
        lef_layers = set()
        for path in arguments.lef:
            with open(path) as file:
                lef_layers.update(re.findall(r"^LAYER (\S+)", file.read(), re.M))
        options = argparse.Namespace(spare=re.compile(arguments.spare), held=arguments.held, lef_vias=lef_vias,
                                     outputs=outputs, lef_layers=lef_layers, report=[])
        unknown = [layer for layer in options.held if layer not in lef_layers]
        if unknown:
            raise DefError(f"held layers not in the LEF: {', '.join(unknown)}")
        base = read_def(arguments.start, lef_vias)
        revision = read_def(arguments.revision, lef_vias)
        for name in arguments.check or list(CHECKS):
            passed, detail, target = CHECKS[name](base, revision, options)
            print(f"{name}: {'pass' if passed else 'FAIL'}, {detail}, target {target}")
            failed += not passed
        if arguments.report:
            with open(arguments.report, "w") as file:
                file.write("\n".join(options.report) + "\n")
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"metal-fix check: FAIL, {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
