#!/usr/bin/env python3
import argparse
import sys


class DefError(Exception):
    pass


def sections(path):
    """Lines of the file, with the VIAS section and each NETS entry found."""
    with open(path) as file:
        lines = file.readlines()
    vias = None
    nets = {}
    start = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("VIAS", "NETS"):
                section = words[0]
                begin = number
            continue
        if words[:2] == ["END", section]:
            if section == "VIAS":
                vias = "".join(lines[begin:number + 1])
            elif start is not None:
                raise DefError(f"{path}: NETS ends inside net {lines[start].split()[1]}")
            section = None
            continue
        if section != "NETS":
            continue
        if words[0] == "-" and start is None:
            start = number
        if start is not None and line.rstrip().endswith(";"):
            name = lines[start].split()[1]
            if name in nets:
                raise DefError(f"{path}: net {name} given twice")
            nets[name] = (start, number + 1)
            start = None
    if not nets:
        raise DefError(f"{path}: no NETS section")
    return lines, vias, nets


def pins(lines):
    # the pins stand between the net's name and its first property
    words = " ".join(lines).split()
    if "+" in words:
        words = words[:words.index("+")]
    found = set()
    for index, word in enumerate(words):
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            found.add((words[index + 1], words[index + 2]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Takes the changed nets' wiring into the patched DEF")
    parser.add_argument("--patched", required=True, help="DEF with the new connections, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.nets) as file:
            changed = [line.strip() for line in file if line.strip()]
        if not changed:
            raise DefError(f"{arguments.nets}: no nets")
        patched, patched_vias, patched_nets = sections(arguments.patched)
        routed, routed_vias, routed_nets = sections(arguments.routed)
        if patched_vias != routed_vias:
            raise DefError("the routing session's DEF has other vias than the patched DEF")
        replacement = {}
        for name in changed:
            if name not in patched_nets or name not in routed_nets:
                raise DefError(f"changed net {name} missing from the "
                               f"{'patched' if name not in patched_nets else 'routed'} DEF")
            begin, end = patched_nets[name]
            new_begin, new_end = routed_nets[name]
            if pins(patched[begin:end]) != pins(routed[new_begin:new_end]):
                raise DefError(f"net {name} has other pins in the two DEFs")
            if len(pins(patched[begin:end])) > 1 and not any("ROUTED" in line for line in routed[new_begin:new_end]):
                raise DefError(f"net {name} has no wiring in the routed DEF")
            replacement[begin] = (end, routed[new_begin:new_end])
        output = []
        number = 0
        while number < len(patched):
            if number in replacement:
                end, lines = replacement[number]
                output.extend(lines)
                number = end
            else:
                output.append(patched[number])
                number += 1
        with open(arguments.output, "w") as file:
            file.writelines(output)
    except (DefError, OSError) as error:
        print(f"splice: {error}")
        return 1
    print(f"splice: wiring of {len(changed)} nets taken into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
