#!/usr/bin/env python3
"""Copy a flat netlist with the named top-level ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not among the ports of {args.top}")
    kept = ",\n    ".join(name for name in names if name not in args.port)

    body = text[header.end():]
    for port in args.port:
        name = re.escape(port)
        # Drop a separate wire declaration first, so the port's own becomes the only one.
        body = re.sub(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;[ \t]*\n" % name, "", body, flags=re.M)
        direction = re.compile(r"^(\s*)(?:output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % name, re.M)
        body, count = direction.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no declaration of {port} in {args.netlist}")

    with open(args.output, "w") as result:
        result.write(text[:header.start()])
        result.write(f"module {args.top}(\n    {kept});")
        result.write(body)


if __name__ == "__main__":
    main()
