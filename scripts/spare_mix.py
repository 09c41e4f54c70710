#!/usr/bin/env python3
"""Cells of the spare mix, or every other cell of the given libraries."""

import argparse
import gzip
import re
from pathlib import Path


def mix(path):
    text = Path(path).read_text()
    match = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no spare_mix")
    words = match.group(1).split()
    if len(words) % 2:
        raise SystemExit(f"{path}: spare_mix is not pairs of cell and count")
    return {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mix", required=True)
    parser.add_argument("--dont-use", nargs="*", metavar="LIBERTY", help="print every cell of these libraries outside the mix")
    arguments = parser.parse_args()
    cells = mix(arguments.mix)
    if arguments.dont_use is None:
        print(" ".join(cells))
        return
    names = []
    for path in arguments.dont_use:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            names.extend(re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", file.read(), re.M))
    missing = sorted(set(cells) - set(names))
    if missing:
        raise SystemExit(f"spare cells not in the libraries: {missing}")
    print(" ".join(sorted(set(names) - set(cells))))


if __name__ == "__main__":
    main()
