#!/usr/bin/env python3
import argparse
import base64
import re
import subprocess
import sys

SIZES = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36)}


def short_name(instance):
    match = re.search(r"(table_bank|setpoint_buffer|record_buffer)\\?\[(\d+)\\?\]", instance)
    if not match:
        sys.exit(f"label_image: no short name for {instance}")
    kind = {"table_bank": "field table", "setpoint_buffer": "set points", "record_buffer": "records"}[match.group(1)]
    return f"{kind} {match.group(2)}"


def read_memories(path):
    die = None
    dbu = 1000
    memories = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]) / dbu, max(numbers[1::2]) / dbu)
            else:
                match = re.match(r"\s+- (\S+) (RM_IHPSG13_\S+) .*\(\s*(\d+)\s+(\d+)\s*\)\s+(\w+)", line)
                if match:
                    width, height = SIZES[match.group(2)]
                    x = int(match.group(3)) / dbu
                    y = int(match.group(4)) / dbu
                    memories.append((short_name(match.group(1)), x + width / 2, y + height / 2))
    if die is None or len(memories) != 24:
        sys.exit(f"label_image: {path} has no die area or not 24 memories")
    return die, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die, memories = read_memories(args.layout)
    width = args.width
    height = round(width * die[1] / die[0])
    scale = width / die[0]
    with open(args.image, "rb") as handle:
        picture = base64.b64encode(handle.read()).decode()
    labels = []
    for name, x, y in memories:
        labels.append(f'<text x="{x * scale:.1f}" y="{height - y * scale:.1f}" font-family="DejaVu Sans" '
                      f'font-size="15" font-weight="bold" fill="white" stroke="black" stroke-width="0.6" '
                      f'text-anchor="middle" dominant-baseline="middle">{name}</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" '
           f'width="{width}" height="{height}">'
           f'<image width="{width}" height="{height}" preserveAspectRatio="none" '
           f'xlink:href="data:image/png;base64,{picture}"/>' + "".join(labels) + "</svg>")
    svg_file = args.output.rsplit(".", 1)[0] + ".svg"
    with open(svg_file, "w") as handle:
        handle.write(svg)
    subprocess.run(["convert", svg_file, "-depth", "8", "-colors", "256", args.output], check=True)


if __name__ == "__main__":
    main()
