import argparse
import re
import sys


def split(path):
    """The LEF view without its obstructions, and the obstruction lines."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"LEF FAIL: {path} has no OBS section")
    return text[:match.start()] + text[match.end():], match.group(1).splitlines()


def main():
    parser = argparse.ArgumentParser(description="whether a revised LEF view keeps the released pins, size and supply pins")
    parser.add_argument("revised")
    parser.add_argument("released")
    args = parser.parse_args()
    revised, revised_obstructions = split(args.revised)
    released, released_obstructions = split(args.released)
    if revised != released:
        changed = [line for line in revised.splitlines() if line not in set(released.splitlines())]
        print(f"LEF FAIL: {args.revised} differs from {args.released} outside its obstructions, e.g. {changed[:3]}")
        return 1
    if revised_obstructions == released_obstructions:
        print(f"LEF PASS: {args.revised} is byte for byte {args.released}")
        return 0
    gone = len(set(released_obstructions) - set(revised_obstructions))
    new = len(set(revised_obstructions) - set(released_obstructions))
    print(f"LEF PASS: pins, size and supply pins as released; {new} obstruction lines new and {gone} gone "
          f"of {len(released_obstructions)}, where the revision's wires changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
