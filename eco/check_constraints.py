#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the revision's constraints differ from the base's in these lines only
WANTED = {
    r"set_clock_uncertainty -hold (\S+) \[all_clocks\]": "0.06",
    r"set_max_transition (\S+) \[current_design\]": "0.8",
}


def lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"check_constraints: cannot read {path}: {error}")


def check(base_path, revision_path):
    base = lines(base_path)
    revision = lines(revision_path)
    failures = []
    if len(base) != len(revision):
        failures.append(f"{revision_path} has {len(revision)} lines against {len(base)} in {base_path}")
        return failures
    found = {pattern: 0 for pattern in WANTED}
    for number, (old, new) in enumerate(zip(base, revision), 1):
        pattern = next((key for key in WANTED if re.fullmatch(key, new.strip())), None)
        if pattern:
            found[pattern] += 1
            value = re.fullmatch(pattern, new.strip()).group(1)
            if value != WANTED[pattern]:
                failures.append(f"{revision_path}:{number}: {value} where the revision sets {WANTED[pattern]}")
            if not re.fullmatch(pattern, old.strip()):
                failures.append(f"{revision_path}:{number}: no matching line in {base_path}")
        elif old != new:
            failures.append(f"{revision_path}:{number}: differs from {base_path}")
    for pattern, count in found.items():
        if count != 1:
            failures.append(f"{revision_path}: {count} lines match {pattern}, one wanted")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs="+", required=True, help="the base's SDC files")
    parser.add_argument("--revision", nargs="+", required=True, help="the revision's SDC files, in the same order")
    args = parser.parse_args()
    if len(args.base) != len(args.revision):
        sys.exit("check_constraints: the base and revision lists differ in length")
    failures = []
    for base, revision in zip(args.base, args.revision):
        failures += check(base, revision)
    for failure in failures:
        print(f"constraints: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"constraints: pass, {len(args.revision)} files differ from the base's only in hold uncertainty 0.06 ns "
          "and maximum transition 0.8 ns")


if __name__ == "__main__":
    main()
