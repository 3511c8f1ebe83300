#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

YOSYS = os.environ.get("YOSYS", "yosys")
ABC = os.environ.get("ABC", "yosys-abc")

STATE_SOURCES = ["rtl/mover_port.sv"]
READ_PATH_SOURCES = [
    "tests/mutant_proofs/cells.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/setpoint_store.sv",
    "rtl/setpoint_streamer.sv",
    "tests/mutant_proofs/read_path.sv",
]
# name, top, parameters, sources, patch, expected result
PROOFS = [
    ("state_bit2_stuck", "mover_port", ["-G", "LANES=8"], STATE_SOURCES, "state_bit2_stuck.patch", "proved"),
    ("state_bit1_stuck", "mover_port", ["-G", "LANES=8"], STATE_SOURCES, "state_bit1_stuck.patch", "counterexample"),
    ("read_memory_no_reset", "read_path", [], READ_PATH_SOURCES, "read_memory_no_reset.patch", "proved"),
    ("read_memory_reset_one", "read_path", [], READ_PATH_SOURCES, "read_memory_reset_one.patch", "counterexample"),
]

CLOCK_GATE = "sg13g2_slgcp_1"
ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre"}
CONSTANT = re.compile(r"^\d+'[01xz]+$")


class ProofError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    if result.returncode != 0:
        raise ProofError(f"{command[0]} exited with {result.returncode}, see {log}")


def split_modules(lines):
    modules = {}
    blackboxes = set()
    attributes = []
    name = None
    for line in lines:
        if name is None:
            if line.startswith("attribute "):
                attributes.append(line)
            elif line.startswith("module "):
                name = line.split()[1]
                body = [line]
                if any(a.startswith("attribute \\blackbox ") for a in attributes):
                    blackboxes.add(name)
                attributes = []
            continue
        body.append(line)
        if line == "end":
            modules[name] = body
            name = None
    return modules, blackboxes


def parse_ports(body):
    ports = {}
    for line in body:
        words = line.split()
        if words[:1] == ["wire"] and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = "input" if "input" in words else "output"
            ports[words[-1]] = (direction, width)
    return ports


def parse_items(body):
    # each item keeps the attribute lines written ahead of it
    items = []
    pending = []
    index = 1
    while index < len(body) - 1:
        line = body[index]
        if line.startswith("  attribute "):
            pending.append(line)
            index += 1
            continue
        if line.startswith("  cell "):
            end = body.index("  end", index)
            _, kind, name = line.split()
            connects = {}
            for inner in body[index + 1:end]:
                words = inner.split(None, 2)
                if words[0] == "connect":
                    connects[words[1]] = words[2]
            items.append({"kind": kind, "name": name, "lines": pending + body[index:end + 1], "connects": connects})
            index = end + 1
        else:
            items.append({"kind": None, "lines": pending + [line]})
            index += 1
        pending = []
    return items


def alias_classes(items):
    parent = {}

    def find(signal):
        parent.setdefault(signal, signal)
        while parent[signal] != signal:
            parent[signal] = parent[parent[signal]]
            signal = parent[signal]
        return signal

    for item in items:
        words = item["lines"][-1].split()
        if item["kind"] is None and words[:1] == ["connect"] and len(words) == 3:
            if words[1].startswith("\\") or words[1].startswith("$"):
                if words[2].startswith("\\") or words[2].startswith("$"):
                    parent[find(words[1])] = find(words[2])
    return find


def cut_boxes(text, top, name):
    modules, blackboxes = split_modules(text.splitlines())
    body = modules["\\" + top]
    items = parse_items(body)
    find = alias_classes(items)
    boxes = {box: parse_ports(modules[box]) for box in blackboxes}
    port_index = 0
    for line in body:
        words = line.split()
        for direction in ("input", "output", "inout"):
            if words[:1] == ["wire"] and direction in words:
                port_index = max(port_index, int(words[words.index(direction) + 1]))

    # clock gates become enables, since every gated flop takes its data on the gate's enabled edges
    gated = {}
    for item in items:
        if item["kind"] == "\\" + CLOCK_GATE:
            pins = {pin.lstrip("\\"): signal for pin, signal in item["connects"].items()}
            if set(pins) != {"GCLK", "GATE", "CLK", "SCE"}:
                raise ProofError(f"clock gate {item['name']} has pins {sorted(pins)}")
            if " " in pins["GCLK"] or " " in pins["CLK"]:
                raise ProofError(f"clock gate {item['name']} has a clock that is not a whole wire")
            gated[find(pins["GCLK"])] = pins["CLK"]
            item["lines"] = [
                f"  cell $or {item['name']}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {pins['GATE']}",
                f"    connect \\B {pins['SCE']}",
                f"    connect \\Y {pins['GCLK']}",
                "  end",
            ]
    for clock in gated.values():
        if find(clock) in gated:
            raise ProofError(f"clock gate on the gated clock {clock}")

    converted = 0
    new_wires = []
    new_connects = []
    for item in items:
        kind = item["kind"]
        if kind is None or kind == "\\" + CLOCK_GATE:
            continue
        clock = item["connects"].get("\\CLK")
        if kind in ENABLE_TYPES and clock is not None and find(clock) in gated:
            lines = [line for line in item["lines"] if not line.startswith("    connect \\CLK ")]
            head = next(i for i, line in enumerate(lines) if line.startswith("  cell "))
            lines[head] = f"  cell {ENABLE_TYPES[kind]} {item['name']}"
            lines.insert(head + 1, "    parameter \\EN_POLARITY 1")
            lines.insert(-1, f"    connect \\CLK {gated[find(clock)]}")
            lines.insert(-1, f"    connect \\EN {clock}")
            item["lines"] = lines
            converted += 1
            continue
        for pin, signal in item["connects"].items():
            if any(find(word) in gated for word in signal.split()):
                raise ProofError(f"gated clock reaches {item['name']} {pin}, which is not a plain flop clock")

        # a macro's outputs become inputs of the proof and its inputs become outputs
        if kind in boxes:
            for pin, signal in item["connects"].items():
                direction, width = boxes[kind][pin]
                if direction == "input" and CONSTANT.match(signal):
                    continue
                port_index += 1
                wire = f"{item['name']}.{pin[1:]}"
                port = "output" if direction == "input" else "input"
                new_wires.append(f"  wire width {width} {port} {port_index} {wire}")
                new_connects.append(f"  connect {wire} {signal}" if port == "output" else f"  connect {signal} {wire}")
            item["lines"] = []
        elif kind.startswith("\\"):
            raise ProofError(f"unknown cell {item['name']} of type {kind}")
    if len(gated) and not converted:
        raise ProofError("no flop found behind the clock gates")

    lines = [f"module \\{name}"] + new_wires
    for item in items:
        lines.extend(item["lines"])
    return "\n".join(lines + new_connects + ["end", ""]), len(gated), converted


def result_of(log):
    text = Path(log).read_text()
    if re.search(r"^Networks are equivalent\.", text, re.M):
        return "proved", ""
    frame = re.search(r"^Output \d+ of miter \S+ was asserted in frame (\d+)\.", text, re.M)
    if frame and re.search(r"^Networks are not equivalent\.", text, re.M | re.I):
        return "counterexample", f"in frame {frame.group(1)}"
    return "undecided", ""


def prove(proof, out, timeout):
    name, top, parameters, sources, patch, expected = proof
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    started = time.monotonic()

    def left():
        return max(1, int(timeout - (time.monotonic() - started)))

    try:
        for side in ("original", "patched"):
            for source in sources:
                (work / side / source).parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(ROOT / source, work / side / source)
        run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(work / "patched"), "-i", str(HERE / patch)],
            work / "patch.log", 60)

        # each side is flattened with its clock gates and macros cut out
        notes = []
        for side in ("original", "patched"):
            files = " ".join(str(work / side / source) for source in sources)
            script = (f"read_slang {files} --top {top} {' '.join(parameters)}; "
                      f"hierarchy -top {top}; proc; flatten; opt_clean; write_rtlil {work / side}.il")
            run([YOSYS, "-q", "-l", str(work / f"{side}.log"), "-p", script], work / f"{side}.out", left())
            text, gates, flops = cut_boxes((work / f"{side}.il").read_text(), top, side)
            (work / f"{side}_cut.il").write_text(text)
            notes.append(f"{side}: {gates} clock gates, {flops} gated flops")

        # miter
        # both sides start from zeros, and async2sync is exact here because the core reset
        # reaches every flop through its synchronizer, on clock edges
        script = (f"read_rtlil {work}/original_cut.il; read_rtlil {work}/patched_cut.il; async2sync; "
                  "miter -equiv -flatten original patched miter; hierarchy -top miter; opt -full; techmap; opt -fast; "
                  f"dffunmap; setundef -init -zero; abc -g AND; opt_clean; stat; write_aiger -zinit {work}/miter.aig")
        run([YOSYS, "-l", str(work / "miter.log"), "-p", script], work / "miter.out", left())

        # proof
        # retiming is left out so that the miter keeps its own registers and initial state,
        # and the prover runs in the work folder because it writes an undecided miter there
        remaining = left()
        run([ABC, "-c", f"read_aiger {work}/miter.aig; strash; print_stats; dprove -r -m -T {remaining}"],
            work / "proof.log", remaining, cwd=work)
        result, detail = result_of(work / "proof.log")
        (work / "notes.txt").write_text("\n".join(notes) + "\n")
    except ProofError as error:
        result, detail = "error", str(error)
    except subprocess.TimeoutExpired as error:
        result, detail = "timeout", f"{error.cmd[0]} after {error.timeout:.0f} s"
    except (OSError, KeyError, ValueError) as error:
        result, detail = "error", repr(error)
    seconds = time.monotonic() - started
    return name, expected, result, detail, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mutant_proofs")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    proofs = [proof for proof in PROOFS if not arguments.names or proof[0] in arguments.names]
    if not proofs:
        sys.exit("no proof of that name")
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda proof: prove(proof, out, arguments.timeout), proofs))

    failed = 0
    lines = []
    for name, expected, result, detail, seconds in results:
        verdict = "PASS" if result == expected else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} {name}: expected {expected}, got {result} {detail} ({seconds:.1f} s)".replace("  ", " "))
    lines.append(f"mutant proofs: {len(results) - failed} of {len(results)} as expected")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
