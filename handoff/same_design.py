"""Holds a hand-off to the layout that sign-off judged.

Usage: same_design.py REPORT_JSON DEF CONFIG

Run from the project's root. Sign-off's report lists the SHA-256 of each file that it read, by
its path from that root. The hand-off takes sign-off's
parasitics, so the DEF of the database that it writes views from must be the one that sign-off
read, byte for byte. An ECO revision's report also lists the start DEF of its frozen check, so
the DEF must further be the layout that the sign-off configuration names. Prints the sign-off
verdict; exits 1 on a mismatch, on a DEF that the report does not list or that is not the
configuration's layout, or on a report or configuration that cannot be read.
"""
import hashlib
import json
import os
import re
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_of(config_path):
    """The layout DEF that a sign-off configuration names, with its [vars] filled in."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    layout = config.get("files", {}).get("def")
    if not isinstance(layout, str):
        raise ValueError("no [files] def")
    names = config.get("vars", {})
    return re.sub(r"\$(\w+)", lambda match: str(names.get(match.group(1), os.environ.get(match.group(1), match.group(0)))),
                  layout)


def check(report_path, def_path, config_path):
    """Returns a list of failures, empty when the DEF is the one that sign-off read."""
    try:
        layout = layout_of(config_path)
    except (OSError, ValueError) as error:
        return [f"cannot read the layout of sign-off configuration {config_path}: {error}"]
    if os.path.realpath(layout) != os.path.realpath(def_path):
        return [f"{def_path} is not the layout of {config_path}, which names {layout}"]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"cannot read sign-off report {report_path}: {error}"]
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        return [f"sign-off report {report_path} lists no inputs"]
    wanted = os.path.realpath(def_path)
    recorded = [digest for name, digest in inputs.items()
                if os.path.realpath(name) == wanted]
    if not recorded:
        return [f"sign-off report {report_path} does not list {def_path}"]
    if not os.path.exists(def_path):
        return [f"{def_path} does not exist"]
    if sha256(def_path) != recorded[0]:
        return [f"{def_path} is not the layout that sign-off read (its checksum differs)"]
    return []


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    failures = check(argv[1], argv[2], argv[3])
    for failure in failures:
        print(f"handoff: {failure}")
    if failures:
        return 1
    with open(argv[1]) as handle:
        verdict = json.load(handle).get("verdict", "none")
    print(f"handoff: {argv[2]} is the layout that sign-off read (verdict {verdict})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
