#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into inner wires.

usage: remove_outputs.py NETLIST COPY TOP PORT..
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = re.compile(r"\bendmodule\b").search(text, body_start)
    body = text[body_start:end.start()]

    # the declaration becomes a wire, so the drivers stay connected and nothing reads them
    for port in ports:
        body, count = re.subn(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;",
                              lambda match: f"wire {match.group(1) or ''}{port};", body, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    with open(copy, "w") as out:
        out.write(text[:header.start()] + f"module {top}({kept});" + body + text[end.start():])


if __name__ == "__main__":
    main()
