#!/usr/bin/env python3

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    # an escaped name ends at white space, which is not part of the name
    return text.strip()


def read_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        with open(path) as models:
            for line in models:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    assigns = []
    # an escaped name can hold ';', so split only where no name is open
    for statement in re.split(r";(?=\s)", body):
        found = ASSIGN.match(statement)
        if found:
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = STATEMENT.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        cell, name, connections = found.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        instances.append((name.strip(), cell, pins))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.models)
    instances, assigns = read_netlist(arguments.netlist, arguments.top)
    if not instances:
        fail(f"no instances read from {arguments.netlist}")

    drivers = {}
    for name, cell, pins in instances:
        if cell not in outputs:
            fail(f"no model gives the pins of {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, cell, pin, pins)
    for target, source in assigns:
        drivers[target] = ("assign", "assign", "", {"A": source})

    scan_flops = {name for name, cell, _ in instances if cell.startswith("sg13g2_sdf")}
    plain_flops = sorted(name for name, cell, _ in instances if cell.startswith("sg13g2_df"))
    if plain_flops:
        fail(f"{len(plain_flops)} flip-flops have no scan input, such as {plain_flops[0]}")
    memories = sorted(name for name, cell, _ in instances if cell.startswith("RM_IHPSG13"))

    # each chain is followed back from its output to its input
    lengths = []
    inversions = []
    chained = {}
    for chain in range(arguments.chains):
        net = f"scan_out[{chain}]"
        end = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        while net != end:
            if net not in drivers:
                fail(f"chain {chain} is cut: net {net} has no driver, {length} flip-flops before scan_out[{chain}]")
            name, cell, pin, pins = drivers[net]
            if name in scan_flops and pin in ("Q", "Q_N"):
                if name in chained:
                    fail(f"chain {chain} meets {name} again, which is already on chain {chained[name]}")
                chained[name] = chain
                length += 1
                inverted ^= pin == "Q_N"
                net = pins.get("SCD")
            elif cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins.get("A")
            elif re.match(r"sg13g2_inv", cell):
                inverted ^= 1
                net = pins.get("A")
            else:
                fail(f"chain {chain} is cut at {name} ({cell}), {length} flip-flops before scan_out[{chain}]")
            if not net:
                fail(f"chain {chain} is cut: {name} has no scan input connected")
        lengths.append(length)
        inversions.append(inverted)
        print(f"chain {chain:2d}: {length} flip-flops{', inverted' if inverted else ''}")

    unchained = sorted(scan_flops - chained.keys())
    if unchained:
        fail(f"{len(unchained)} scan flip-flops are on no chain, such as {unchained[0]}")
    if not memories:
        fail("no memory macros in the netlist")
    print(f"{len(chained)} flip-flops on {arguments.chains} chains, {len(memories)} memories")

    with open(arguments.output, "w") as include:
        include.write(f"// generated by tb/scan_chains.py from {arguments.netlist}\n")
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        include.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        include.write(f"localparam int MEMORIES = {len(memories)};\n")
        include.write("localparam string MEMORY_NAME [MEMORIES] = '{\n")
        include.write(",\n".join(f'  "{name.lstrip(chr(92))}"' for name in memories))
        include.write("\n};\n")
        # bit k of the vector is memory k of the list
        include.write("wire [MEMORIES-1:0] memory_enable = {\n")
        include.write(",\n".join(f"  dut.{name} .A_MEN" for name in reversed(memories)))
        include.write("\n};\n")


if __name__ == "__main__":
    main()
