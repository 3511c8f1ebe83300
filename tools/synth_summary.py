#!/usr/bin/env python3
"""Cell counts, area and slack of one synthesis run, from its reports and log."""

import re
import sys
from pathlib import Path


def cell_usage(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match:
            counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not counts:
        sys.exit(f"{path}: no cell lines")
    return counts


def main():
    reports, log = Path(sys.argv[1]), Path(sys.argv[2])
    usage = cell_usage(reports / "synth_cells.txt")
    results = dict(line.split(None, 1) for line in (reports / "synth_results.txt").read_text().splitlines()
                   if line and not line.startswith("#") and len(line.split(None, 1)) == 2)

    def total(pattern):
        return sum(count for name, (count, _) in usage.items() if re.fullmatch(pattern, name))

    # every cell but the macros counts as a standard cell
    macros = total(r"RM_IHPSG13_.*")
    cells = total(r"sg13g2_.*")
    buffers = total(r"sg13g2_buf_\d+")
    ties = total(r"sg13g2_tie(hi|lo)")
    area = sum(area for name, (_, area) in usage.items() if name.startswith("sg13g2_"))
    macro_area = sum(area for name, (_, area) in usage.items() if name.startswith("RM_IHPSG13_"))

    note = re.search(r"\[FLOW-040\] (.*)", log.read_text())
    if not note:
        sys.exit(f"{log}: no FLOW-040 note")

    rows = [
        ("standard cells", cells),
        ("logic cells without buffers and ties", cells - buffers - ties),
        ("buffers", buffers),
        ("registers", results.get("registers", "?")),
        ("macros", macros),
        ("standard-cell area (um2)", f"{area:.0f}"),
        ("macro area (um2)", f"{macro_area:.0f}"),
        ("worst slack, ideal clocks (ns)", results.get("worst", "?").replace("slack ", "")),
        ("estimate", note.group(1)),
    ]
    for name, value in rows:
        print(f"{name:40s} {value}")


if __name__ == "__main__":
    main()
