#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def load_metrics(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"check_route: cannot read {path}: {error}")


# rows commutation_engine:route:ITEM of signoff/pending excuse an item
def pending_items(path):
    items = set()
    if not Path(path).exists():
        return items
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0].startswith("commutation_engine:route:"):
            items.add(words[0].split(":", 2)[2])
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    route = load_metrics(Path(args.logs) / "5_2_route.json")
    final = load_metrics(Path(args.logs) / "6_report.json")
    wanted = {
        "drc": (route, "detailedroute__route__drc_errors", lambda v: v == 0),
        "antenna_nets": (route, "detailedroute__antenna__violating__nets", lambda v: v == 0),
        "antenna_pins": (route, "detailedroute__antenna__violating__pins", lambda v: v == 0),
        "setup": (final, "finish__timing__setup__ws", lambda v: v >= 0),
        "hold": (final, "finish__timing__hold__ws", lambda v: v >= 0),
    }
    listed = pending_items(args.pending)
    failures = 0
    for item, (metrics, key, good) in wanted.items():
        if key not in metrics:
            print(f"check_route: {item}: {key} missing from the report")
            failures += 1
            continue
        value = metrics[key]
        if good(value):
            state = "pass"
        elif item in listed:
            state = "pending"
        else:
            state = "FAIL"
            failures += 1
        print(f"check_route: {item} {value} {state}")
    if failures:
        sys.exit(f"check_route: {failures} item(s) failed")
    print("check_route: pass")


if __name__ == "__main__":
    main()
