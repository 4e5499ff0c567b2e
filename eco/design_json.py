#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

PATH_LISTS = (("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("flow", "sdc"))
PATH_KEYS = (("model",), ("flow", "config"))


def lookup(table, keys):
    for key in keys[:-1]:
        table = table.get(key, {})
    return table, keys[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="root of the patched copy, relative to the project root")
    parser.add_argument("out", help="design description to write")
    args = parser.parse_args()

    copy = pathlib.Path(args.copy)
    design = json.loads((copy / "design.json").read_text())
    missing = []

    def moved(path):
        if not (copy / path).exists():
            missing.append(path)
        return str(copy / path)

    for keys in PATH_LISTS:
        table, key = lookup(design, keys)
        if key in table:
            table[key] = [moved(path) for path in table[key]]
    for keys in PATH_KEYS:
        table, key = lookup(design, keys)
        if key in table:
            table[key] = moved(table[key])

    # The documents are not copied, so the specification stays the project's own.
    if missing:
        sys.exit("not in the copy: " + ", ".join(missing))
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
