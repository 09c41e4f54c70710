import argparse
import hashlib
import os
import re
import sys

COMMIT = re.compile(r"^commit [0-9a-f]{40}(-dirty)?$")
REVISION = re.compile(r"^revision [0-9]{2}$")
BASE = re.compile(r"^base [A-Z]$")
ENTRY = re.compile(r"^([0-9a-f]{64})  (\S.*)$")
SOURCE = re.compile(r"\bsource\b")
BUDGET_NOTE = "# The port budgets count from the mean clock arrival"

# What each kind of view starts with or must hold, as a first sanity check.
SIGNATURES = {
    ".gds": lambda head, text: head[:4] == b"\x00\x06\x00\x02",
    ".lef": lambda head, text: re.search(r"^MACRO \S+", text, re.M) is not None,
    ".lib": lambda head, text: re.search(r"^\s*cell\s*\(", text, re.M) is not None,
    ".v": lambda head, text: re.search(r"^module \S+", text, re.M) is not None,
    ".spef": lambda head, text: text.startswith("*SPEF"),
    ".sdc": lambda head, text: "create_clock" in text,
}


LIB_VIEW = re.compile(r"^(\S+)_(fast|typical|slow)\.lib$")
CORNER_ORDER = ("fast", "typical", "slow")
CORNER_STEP = 0.1
ARC = re.compile(r"timing_type\s*:\s*\"?rising_edge\"?\s*;(.*?)(?=\btiming\s*\(|\Z)", re.S)
TABLE = re.compile(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", re.S)
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)


def clock_to_output(text):
    """Every delay of the cell_rise and cell_fall tables of rising-edge arcs."""
    delays = []
    for arc in ARC.finditer(text):
        for table in TABLE.finditer(arc.group(1)):
            for values in VALUES.finditer(table.group(1)):
                for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1)):
                    delays.append(float(number))
    return delays


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="checks the hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", help="the views that must be there, relative to the folder")
    args = parser.parse_args()
    faults = []

    # VIEWS
    for view in args.views:
        path = os.path.join(args.folder, view)
        if not os.path.isfile(path):
            faults.append(f"{view} is missing")
            continue
        if os.path.getsize(path) == 0:
            faults.append(f"{view} is empty")
            continue
        with open(path, "rb") as file:
            head = file.read(1 << 16)
        text = head.decode("latin-1")
        if view.endswith(".lib") or view.endswith(".v") or view.endswith(".lef"):
            with open(path, encoding="latin-1") as file:
                text = file.read()
        check = SIGNATURES.get(os.path.splitext(view)[1])
        if check is None:
            faults.append(f"{view} is of no known kind")
        elif not check(head, text):
            faults.append(f"{view} does not read as its kind")

    # CONSTRAINTS
    # A hand-off SDC stands alone: it sources nothing and carries the
    # reference of its port budgets.
    for view in args.views:
        path = os.path.join(args.folder, view)
        if not view.endswith(".sdc") or not os.path.isfile(path):
            continue
        with open(path) as file:
            text = file.read()
        for number, line in enumerate(text.splitlines(), 1):
            if SOURCE.search(line):
                faults.append(f"{view}:{number} names 'source': {line.strip()[:80]}")
        if BUDGET_NOTE not in text:
            faults.append(f"{view} does not say what its port budgets count from")
        if "-reference_pin" not in text:
            faults.append(f"{view} has no resolved reference pin")

    # CORNERS
    # A timing view written with several corners loaded took the slow
    # corner's clock-to-output into the fast view, which hides hold misses
    # in the chip. Each level's views must order their clock-to-output delays
    # by corner: the median of every rising-edge arc's delays rises from fast
    # to typical to slow by at least CORNER_STEP.
    levels = {}
    for view in args.views:
        match = LIB_VIEW.match(os.path.basename(view))
        if match and os.path.isfile(os.path.join(args.folder, view)):
            levels.setdefault(match.group(1), {})[match.group(2)] = os.path.join(args.folder, view)
    for level, views in sorted(levels.items()):
        medians = {}
        for corner in CORNER_ORDER:
            if corner not in views:
                faults.append(f"{level} has no {corner} timing view")
                continue
            with open(views[corner], encoding="latin-1") as file:
                delays = clock_to_output(file.read())
            if not delays:
                faults.append(f"{os.path.basename(views[corner])} has no clock-to-output arc")
                continue
            delays.sort()
            medians[corner] = delays[len(delays) // 2]
        if len(medians) == len(CORNER_ORDER):
            text = ", ".join(f"{corner} {medians[corner]:.1f}" for corner in CORNER_ORDER)
            for faster, slower in zip(CORNER_ORDER, CORNER_ORDER[1:]):
                if medians[slower] < medians[faster] * (1 + CORNER_STEP):
                    faults.append(f"{level}: clock-to-output medians ({text}) do not rise from {faster} to {slower} "
                                  f"by {CORNER_STEP:.0%}; was a view written with several corners loaded?")
            print(f"hand-off: {level} clock-to-output medians {text}")

    # MANIFEST
    manifest = os.path.join(args.folder, "MANIFEST")
    listed = {}
    if not os.path.isfile(manifest):
        faults.append("MANIFEST is missing")
    else:
        with open(manifest) as file:
            lines = file.read().splitlines()
        if not lines or not COMMIT.match(lines[0]):
            faults.append("MANIFEST does not begin with the commit it was built from")
        if len(lines) < 2 or not REVISION.match(lines[1]):
            faults.append("MANIFEST does not name the register map revision on its second line")
        # A base after the first is named on the third line.
        first_entry = 3 if len(lines) > 2 and BASE.match(lines[2]) else 2
        for number, line in enumerate(lines[first_entry:], first_entry + 1):
            match = ENTRY.match(line)
            if not match:
                faults.append(f"MANIFEST:{number}: unread line")
                continue
            digest, name = match.groups()
            if name in listed:
                faults.append(f"MANIFEST lists {name} twice")
            listed[name] = digest
            path = os.path.join(args.folder, name)
            if not os.path.isfile(path):
                faults.append(f"MANIFEST lists {name}, which is missing")
            elif sha256(path) != digest:
                faults.append(f"{name} differs from its checksum in MANIFEST")
        present = set()
        for root, _, files in os.walk(args.folder):
            for name in files:
                present.add(os.path.relpath(os.path.join(root, name), args.folder))
        present.discard("MANIFEST")
        for name in sorted(present - set(listed)):
            faults.append(f"{name} is not in MANIFEST")
        for view in args.views:
            if view not in listed:
                faults.append(f"MANIFEST does not list the view {view}")

    for fault in faults:
        print(f"hand-off: {fault}")
    if faults:
        print(f"HANDOFF FAIL: {len(faults)} faults")
        return 1
    print(f"HANDOFF PASS: {len(args.views)} views, {len(listed)} files in MANIFEST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
