#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

Make compares the stamp's date with the outputs that depend on it, so a stage is redone when an input's
bytes change and not when a file is merely touched or checked out again.
"""

import argparse
import hashlib
import os
import sys


def digest(files, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for name in files:
        total.update(b"file\0" + name.encode() + b"\0")
        with open(name, "rb") as source:
            total.update(hashlib.sha256(source.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_intermixed_args()

    if not args.inputs:
        sys.exit(f"stamp: no inputs listed for {args.stamp}")
    missing = [name for name in args.inputs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"stamp: {args.stamp} lacks {' '.join(missing)}")

    current = digest(args.inputs, args.value)
    try:
        with open(args.stamp) as previous:
            if previous.read().strip() == current:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as stamp:
        stamp.write(current + "\n")
    os.replace(args.stamp + ".new", args.stamp)


if __name__ == "__main__":
    main()
