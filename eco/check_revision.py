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


def read_def(path):
    sections = {"COMPONENTS": [], "SPECIALNETS": []}
    declared = {}
    rows = []
    units = None
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                    declared[current] = int(words[1]) if words[1:2] and words[1].isdigit() else None
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                continue
            if words[:2] == ["END", current]:
                sections[current].append(None)
                current = None
                continue
            sections[current].append(line)
    for name, lines in sections.items():
        if not lines or lines[-1] is not None:
            raise DefError(f"{path}: no complete {name} section")
    if units is None or not rows:
        raise DefError(f"{path}: no UNITS or ROW statements")
    found = {
        "units": units,
        "site": row_step(path, rows),
        "components": components(path, sections["COMPONENTS"][:-1]),
        "grid": special_wiring(path, sections["SPECIALNETS"][:-1]),
    }
    for name, key in (("COMPONENTS", "components"), ("SPECIALNETS", "grid")):
        if declared[name] != len(found[key]):
            raise DefError(f"{path}: {name} declares {declared[name]} entries and holds {len(found[key])}")
    return found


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
        found[name] = (master, location)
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


def read_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master is not None:
                    areas[master] = (float(words[1]) * float(words[3]), areas.get(master, (0, ""))[1])
                elif words[:1] == ["CLASS"] and master is not None:
                    areas[master] = (areas.get(master, (0.0, ""))[0], words[1])
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    if not areas:
        raise DefError("no cell sizes in the LEF files")
    return areas


def changes(base, eco, ignored):
    old = {name: value for name, value in base["components"].items() if not ignored.match(value[0])}
    new = {name: value for name, value in eco["components"].items() if not ignored.match(value[0])}
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    resized = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    moved = sorted(name for name in set(old) & set(new) if old[name][1] != new[name][1])
    return old, new, added, removed, resized, moved


def check_touched(base, eco, ignored, areas, hold):
    old, new, added, removed, resized, moved = changes(base, eco, ignored)
    touched = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(touched) / len(old)
    detail = (f"{len(touched)} of {len(old)} instances ({share:.2f}%): {len(added)} added, "
              f"{len(resized)} resized, {len(moved)} moved, {len(removed)} removed")
    return share < TOUCHED_PERCENT, detail, f"under {TOUCHED_PERCENT}%"


def check_hold_area(base, eco, ignored, areas, hold):
    old, new, added, removed, resized, moved = changes(base, eco, ignored)
    missing = sorted({master for master, _ in new.values() if master not in areas})
    if missing:
        raise DefError("no LEF size for " + ", ".join(missing[:5]))
    cells = sum(areas[master][0] for master, _ in new.values() if areas[master][1] == "CORE")
    buffers = [name for name in added if hold.match(name) or "dlygate" in new[name][0]]
    area = sum(areas[new[name][0]][0] for name in buffers)
    share = 100.0 * area / cells
    detail = f"{len(buffers)} hold buffers of {area:.1f} um2 in {cells:.0f} um2 of cells ({share:.3f}%)"
    return share < HOLD_AREA_PERCENT, detail, f"under {HOLD_AREA_PERCENT}%"


def check_moves(base, eco, ignored, areas, hold):
    old, new, added, removed, resized, moved = changes(base, eco, ignored)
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


def check_grid(base, eco, ignored, areas, hold):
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


CHECKS = {
    "touched": check_touched,
    "hold_area": check_hold_area,
    "moves": check_moves,
    "grid": check_grid,
}


def main():
    parser = argparse.ArgumentParser(description="ECO targets from the start and revision DEF")
    parser.add_argument("--start", required=True, help="DEF of the base's routed design")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, once a file")
    parser.add_argument("--check", action="append", choices=sorted(CHECKS), help="default: all")
    parser.add_argument("--ignore", default=r"sg13g2_(fill|decap)_", help="masters left out of every count")
    parser.add_argument("--hold", default=r"eco_hold_", help="names of the revision's hold buffers")
    arguments = parser.parse_args()

    failed = 0
    try:
        base = read_def(arguments.start)
        eco = read_def(arguments.revision)
        areas = read_areas(arguments.lef) if arguments.lef else {}
        for name in arguments.check or list(CHECKS):
            if name == "hold_area" and not areas:
                raise DefError("the hold buffer area needs --lef")
            passed, detail, target = CHECKS[name](base, eco, re.compile(arguments.ignore), areas,
                                                  re.compile(arguments.hold))
            print(f"{name}: {'pass' if passed else 'FAIL'}, {detail}, target {target}")
            failed += not passed
    except (DefError, OSError, ValueError) as error:
        print(f"revision check: FAIL, {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
