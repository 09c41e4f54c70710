import argparse
import filecmp
import hashlib
import json
import os
import shutil
import sys

# Files of sign-off's run that the hand-off takes, under its output folder.
TAKEN = ["layout/final.v"] + [f"parasitics/{corner}.spef" for corner in ("SS", "FF", "TT")] + [
    f"timing/{mode}/{corner}/{name}" for mode in ("func", "shift") for corner in ("SS", "FF", "TT")
    for name in ("sta.tsv", "setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt", "max_fanout.rpt")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="whether a level's sign-off run was made from the files the build holds")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--build", required=True, help="the build folder; the configuration's paths under build/ lead there unless they name it")
    parser.add_argument("--copy", required=True, help="where the report goes while it stands, rewritten only on a change")
    args = parser.parse_args()
    if not os.path.isfile(args.report):
        print(f"sign-off: no report at {args.report}")
        return 1
    try:
        with open(args.report) as file:
            report = json.load(file)
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"sign-off: unread report {args.report}: {error}")
        return 1
    if not inputs:
        print(f"sign-off: {args.report} names no input")
        return 1

    # INPUTS BY CONTENT
    changed = []
    for name, digest in sorted(inputs.items()):
        path = name
        if name.startswith("build/") and not name.startswith(args.build.rstrip("/") + "/"):
            path = os.path.join(args.build, name[len("build/"):])
        if not os.path.isfile(path):
            changed.append(f"{name} (missing)")
        elif sha256(path) != digest:
            changed.append(name)
    missing = [name for name in TAKEN if not os.path.isfile(os.path.join(os.path.dirname(args.report), name))]
    if changed or missing:
        for name in changed:
            print(f"sign-off: {args.report} was made from another {name}")
        for name in missing:
            print(f"sign-off: the run has no {name}")
        return 1

    if not os.path.isfile(args.copy) or not filecmp.cmp(args.report, args.copy, shallow=False):
        os.makedirs(os.path.dirname(args.copy) or ".", exist_ok=True)
        shutil.copyfile(args.report, args.copy)
    print(f"sign-off: {args.report} stands for the build's {len(inputs)} inputs, SIGNOFF {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
