#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys


def read_layout(path):
    die = None
    macros = []
    sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36)}
    dbu = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / dbu, max(numbers[1::2]) / dbu)
            else:
                match = re.match(r"\s+- \S+ (RM_IHPSG13_\S+) .*\(\s*(\d+)\s+(\d+)\s*\)\s+(\w+)", line)
                if match:
                    width, height = sizes[match.group(1)]
                    macros.append((int(match.group(2)) / dbu, int(match.group(3)) / dbu, width, height))
    if die is None:
        sys.exit(f"{path} has no die area")
    return die, macros


def read_congestion(path):
    text = open(path).read()
    return [(kind, int(level), float(x1), float(y1), float(x2), float(y2)) for kind, level, x1, y1, x2, y2 in
            re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = "
                       r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)]


def main():
    parser = argparse.ArgumentParser(description="Draws the global route's congestion over the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    (die_width, die_height), macros = read_layout(args.def_file)
    cells = read_congestion(args.report)
    scale = args.width / die_width
    height = int(die_height * scale)

    # memories in grey under the gcells, which go from yellow for one track over to red for ten
    shapes = []
    for x, y, width, macro_height in macros:
        shapes.append(f'<rect x="{x * scale:.1f}" y="{height - (y + macro_height) * scale:.1f}" '
                      f'width="{width * scale:.1f}" height="{macro_height * scale:.1f}" fill="rgb(200,205,215)"/>')
    for kind, level, x1, y1, x2, y2 in cells:
        share = min(level, 10) / 10.0
        colour = f"rgb(255,{int(220 * (1 - share))},0)"
        shapes.append(f'<rect x="{x1 * scale:.1f}" y="{height - y2 * scale:.1f}" '
                      f'width="{max((x2 - x1) * scale, 1):.1f}" height="{max((y2 - y1) * scale, 1):.1f}" '
                      f'fill="{colour}" fill-opacity="0.8"/>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">'
           f'<rect width="{args.width}" height="{height}" fill="white" stroke="black" stroke-width="2"/>'
           + "".join(shapes) + "</svg>")
    svg_file = args.output.rsplit(".", 1)[0] + ".svg"
    with open(svg_file, "w") as handle:
        handle.write(svg)
    subprocess.run(["convert", svg_file, args.output], check=True)
    total = sum(level for _, level, *_ in cells)
    print(f"{len(cells)} congested gcell edges, {total} tracks over, drawn to {args.output}")


if __name__ == "__main__":
    main()
