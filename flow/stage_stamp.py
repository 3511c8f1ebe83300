#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

STAGE_SECTIONS = {
    "floorplan": None,
    "place": ["placement"],
    "cts": ["clock tree"],
    "route": ["routing"],
    "final": ["final"],
}


def config_sections(path):
    sections = {}
    current = ""
    for line in pathlib.Path(path).read_text().splitlines():
        header = re.match(r"#\s*(\S.*)$", line)
        if header and header.group(1) in ("placement", "clock tree", "routing", "final", "floorplan"):
            current = header.group(1)
            continue
        if line.strip() and not line.lstrip().startswith("#"):
            sections.setdefault(current, []).append(line)
    return sections


# the stamp covers the stage before, the stage's input files and its own sections
# of flow/config.mk; the floorplan takes the general settings at the top as well
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamps")
    parser.add_argument("stage", choices=STAGE_SECTIONS)
    parser.add_argument("previous")
    parser.add_argument("config")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_args()

    digest = hashlib.sha256()
    if args.previous != "-":
        previous = pathlib.Path(args.stamps, args.previous + ".sha")
        if not previous.exists():
            sys.exit(f"stage {args.previous} has not run, so {args.stage} cannot start")
        digest.update(previous.read_bytes())

    sections = config_sections(args.config)
    wanted = STAGE_SECTIONS[args.stage]
    if wanted is None:
        wanted = ["", "floorplan"]
    for name in wanted:
        digest.update(f"[{name}]\n".encode())
        digest.update("\n".join(sections.get(name, [])).encode())

    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.exists():
            sys.exit(f"input {name} of stage {args.stage} is missing")
        digest.update(name.encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    print(digest.hexdigest())


if __name__ == "__main__":
    main()
