import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")
PATH_REPORTS = ("setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt", "max_fanout.rpt")
WORST = 10

LIMIT = re.compile(r"^(\d+) pins over; worst (\S+) ([-\d.e]+) ?(ns|fF|pF|) \(at most ([-\d.e]+)\)$")
DROP = re.compile(r"^([-\d.e]+) % \(at most ([-\d.e]+)\), ([-\d.e]+) mV at (.+)$")
SKEW = re.compile(r"^([-\d.e]+) ns \(at most ([-\d.e]+)\), (\S+) at ([-\d.e]+), mean ([-\d.e]+); (\d+) of (\d+) port registers over$")


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def items(report, check):
    if check not in report["checks"]:
        raise ReportError(f"sign-off's report has no check {check}")
    return {item["name"]: item for item in report["checks"][check]["items"]}


def parsed(pattern, item):
    match = pattern.match(item["text"])
    if not match:
        raise ReportError(f"unread sign-off item {item['name']}: {item['text']}")
    return match.groups()


# SLACK BY ENDPOINT
def endpoint_slacks(path):
    """Sign-off's slack of every timed endpoint: (side, kind, slack in ns,
    endpoint, startpoint), side max for setup and min for hold."""
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ReportError(f"{path}:{number}: unread slack line")
            rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise ReportError(f"{path} holds no slack")
    return rows


def timing(level, directory, report, out):
    figures = report["figures"]
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            source = os.path.join(directory, "timing", mode, corner)
            rows = endpoint_slacks(os.path.join(source, "sta.tsv"))
            target = os.path.join(out, level, mode, corner)
            os.makedirs(target, exist_ok=True)
            lines = [f"{level}, {mode} mode, {corner}: the {WORST} worst endpoints of sign-off's timing, slack in ns\n"]
            entry = {"mode": mode, "corner": corner}
            for side, check in (("max", "setup"), ("min", "hold")):
                slacks = sorted((row for row in rows if row[0] == side), key=lambda row: (row[2], row[3]))
                worst = slacks[0][2]
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if figure not in figures:
                    raise ReportError(f"sign-off's report of {level} has no figure {figure}")
                if abs(figures[figure] - worst) > 1e-6:
                    raise ReportError(f"{level} {mode} {corner}: worst {check} slack {worst} by endpoint, {figures[figure]} in sign-off's figures")
                entry[check] = {
                    "worst": worst,
                    "total": sum(row[2] for row in slacks if row[2] < 0),
                    "failing": sum(1 for row in slacks if row[2] < 0),
                    "endpoints": len(slacks),
                }
                lines.append(f"\n{check.capitalize()} ({len(slacks)} endpoints)\n")
                lines.append(f"{'slack':>10}  {'check':<13} {'endpoint':<60} startpoint\n")
                for _, kind, slack, endpoint, startpoint in slacks[:WORST]:
                    lines.append(f"{slack:10.4f}  {kind:<13} {endpoint:<60} {startpoint}\n")
            lines.append("\nThe full paths are sign-off's own reports beside this file (setup.rpt, hold.rpt), with the\n"
                         "five worst paths of each path group.\n")
            with open(os.path.join(target, "worst_paths.txt"), "w") as file:
                file.writelines(lines)
            for name in PATH_REPORTS:
                shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
            summary.append(entry)
    return summary


def electrical(report):
    rows = []
    checks = items(report, "electrical")
    for mode in MODES:
        for corner in CORNERS:
            row = {"mode": mode, "corner": corner}
            for kind in ("slew", "capacitance", "fanout"):
                name = f"{kind}/{mode}/{corner}"
                if name in checks:
                    over, pin, value, unit, limit = parsed(LIMIT, checks[name])
                    row[kind] = f"{over} over, worst {float(value):g} {unit} of {float(limit):g} at {pin}".replace("  ", " ")
                elif kind == "fanout":
                    row[kind] = "no limit"
                else:
                    raise ReportError(f"sign-off's report has no item electrical {name}")
            rows.append(row)
    return rows, report["checks"]["electrical"].get("notes", [])


def drops(report):
    rails = {}
    for name, item in items(report, "ir").items():
        if not name.startswith("drop/"):
            continue
        percent, limit, millivolts, where = parsed(DROP, item)
        rails[name[5:]] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts), "at": where}
    if not rails:
        raise ReportError("sign-off's report has no drop item")
    return rails, report["checks"]["ir"].get("notes", [])


def port_skews(report):
    rows = []
    for name, item in items(report, "clocks").items():
        if not name.startswith("port_skew/"):
            continue
        _, mode, corner, clock = name.split("/")
        skew, limit, pin, arrival, mean, over, count = parsed(SKEW, item)
        rows.append((mode, corner, clock, float(mean), float(skew), float(limit), pin, int(over), int(count)))
    if not rows:
        raise ReportError("sign-off's report has no port skew item")
    return rows


def main():
    parser = argparse.ArgumentParser(description="hand-off reports from each level's sign-off run")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=SIGNOFF_DIR")
    parser.add_argument("--clocks", help="the clock check's results, taken in where they exist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        levels = []
        for entry in args.level:
            name, _, directory = entry.partition("=")
            path = os.path.join(directory, "report.json")
            with open(path) as file:
                report = json.load(file)
            notes = report["checks"].get("slack", {}).get("notes", [])
            made = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            levels.append({
                "name": name, "directory": directory, "report": report, "path": path,
                "run": f"sign-off {report['version']} of {name}, report.json of {made:%Y-%m-%d %H:%M} UTC, sha256 {sha256(path)[:12]}",
                "estimate": [note for note in notes if "estimate" in note or "as given" in note],
            })
        if os.path.isdir(args.out):
            shutil.rmtree(args.out)
        os.makedirs(args.out)
        for level in levels:
            level["timing"] = timing(level["name"], level["directory"], level["report"], args.out)
            level["electrical"], level["electrical_notes"] = electrical(level["report"])
            level["drops"], level["drop_notes"] = drops(level["report"])
            level["skews"] = port_skews(level["report"])
            os.makedirs(os.path.join(args.out, level["name"]), exist_ok=True)
            shutil.copyfile(level["path"], os.path.join(args.out, level["name"], "signoff_report.json"))
        rails = sorted(set.intersection(*(set(level["drops"]) for level in levels)))
        if not rails:
            raise ReportError("the levels share no supply rail")
        clocks = []
        if args.clocks and os.path.isdir(args.clocks):
            for root, _, files in os.walk(args.clocks):
                for name in sorted(files):
                    source = os.path.join(root, name)
                    target = os.path.join(args.out, "clocks", os.path.relpath(source, args.clocks))
                    os.makedirs(os.path.dirname(target), exist_ok=True)
                    shutil.copyfile(source, target)
                    clocks.append(os.path.relpath(target, args.out))
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"hand-off reports: {error}", file=sys.stderr)
        return 1

    mark = {level["name"]: "*" if level["estimate"] else " " for level in levels}

    # SUMMARY
    lines = ["Hand-off reports: summary\n", "\n", "Runs\n"]
    for level in levels:
        lines.append(f"  {level['name']:<10} {level['report']['verdict']:<8} {level['run']}\n")
    lines.append("\nFigures marked * are estimates (see README.txt).\n")

    lines.append("\nSetup and hold, ns (WNS worst slack, TNS total negative slack, fail failing endpoints)\n\n")
    lines.append(f"  {'level':<10} {'mode':<6} {'corner':<7}{'setup WNS':>10}{'TNS':>9}{'fail':>6}{'hold WNS':>10}{'TNS':>9}{'fail':>6}{'endpoints':>11}\n")
    for level in levels:
        for row in level["timing"]:
            setup, hold = row["setup"], row["hold"]
            lines.append(f"  {level['name'] + mark[level['name']]:<10} {row['mode']:<6} {row['corner']:<7}"
                         f"{setup['worst']:10.4f}{setup['total']:9.4f}{setup['failing']:6d}"
                         f"{hold['worst']:10.4f}{hold['total']:9.4f}{hold['failing']:6d}{setup['endpoints']:11d}\n")

    lines.append("\nSlew, capacitance and fanout (pins over the limit of the Liberty or the SDC)\n\n")
    for level in levels:
        for row in level["electrical"]:
            lines.append(f"  {level['name'] + mark[level['name']]:<10} {row['mode']:<6} {row['corner']:<4} slew: {row['slew']}\n")
            lines.append(f"  {'':<10} {'':<6} {'':<4} capacitance: {row['capacitance']}\n")
            lines.append(f"  {'':<10} {'':<6} {'':<4} fanout: {row['fanout']}\n")
        for note in level["electrical_notes"]:
            lines.append(f"  {level['name']}: {note}\n")

    lines.append("\nStatic IR drop per rail, % of the supply and mV\n\n")
    lines.append(f"  {'rail':<6}" + "".join(f"{level['name'] + mark[level['name']]:>24}" for level in levels) + f"{'sum*':>18}{'limit':>8}\n")
    for rail in rails:
        cells = "".join(f"{level['drops'][rail]['percent']:>13.3f} %{level['drops'][rail]['mv']:>6.2f} mV" for level in levels)
        total = sum(level["drops"][rail]["percent"] for level in levels)
        total_mv = sum(level["drops"][rail]["mv"] for level in levels)
        limit = sum(level["drops"][rail]["limit"] for level in levels)
        lines.append(f"  {rail:<6}{cells}{total:>7.3f} %{total_mv:>6.2f} mV{limit:>6.2f} %\n")
    for level in levels:
        for rail in rails:
            lines.append(f"  {level['name']} {rail} worst at {level['drops'][rail]['at']}\n")
        for note in level["drop_notes"]:
            lines.append(f"  {level['name']}: {note}\n")

    lines.append("\nClock arrival and skew at port registers, from sign-off, ns\n\n")
    lines.append(f"  {'level':<10} {'mode':<6} {'corner':<7}{'clock':<10}{'mean':>8}{'skew':>10}{'limit':>8}  over / registers, farthest\n")
    for level in levels:
        for mode, corner, clock, mean, skew, limit, pin, over, count in level["skews"]:
            lines.append(f"  {level['name'] + mark[level['name']]:<10} {mode:<6} {corner:<7}{clock:<10}{mean:8.4f}{skew:10.4f}{limit:8.4f}  {over} / {count}, {pin}\n")
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.writelines(lines)

    # README
    lines = [
        "Hand-off reports\n",
        "\n",
        "We gathered these reports from each level's sign-off run on the same layouts\n",
        "as the hand-off views, and no figure in summary.txt was timed again.\n",
        "\n",
    ]
    for level in levels:
        lines.append(f"- {level['run']}: SIGNOFF {level['report']['verdict']}.\n")
    lines += [
        "\n",
        "summary.txt has the tables. For each level, mode and corner, LEVEL/MODE/CORNER/\n",
        f"holds worst_paths.txt (the {WORST} worst setup and hold endpoints by slack) and sign-off's\n",
        "own path and limit reports. LEVEL/signoff_report.json is sign-off's whole report.\n",
        "\n",
        "Estimates\n",
        "\n",
    ]
    for level in levels:
        if level["estimate"]:
            lines.append(f"- Every timing, limit, skew and IR figure of {level['name']} is an estimate. Sign-off notes:\n")
            lines.extend(f"  {note}\n" for note in level["estimate"])
    lines += [
        "- The IR sum adds each level's worst drop, which lie at different places, so it\n",
        "  bounds the drop at a register of a tile from above. It rests on the top's\n",
        "  figure and is an estimate too.\n",
        "- Figures of a level without a note here are its own sign-off's, on its whole\n",
        "  netlist and extracted parasitics.\n",
        "\n",
        "Clock insertion delay and skew\n",
        "\n",
    ]
    if clocks:
        lines.append(f"clocks/ holds the {len(clocks)} files of the clock check (make check-clocks) as it left them.\n")
    else:
        lines.append("The clock check (make check-clocks) had left no results when these reports were\n"
                     "gathered, so only sign-off's port skew table in summary.txt is given.\n")
    with open(os.path.join(args.out, "README.txt"), "w") as file:
        file.writelines(lines)
    print(f"hand-off reports: {len(levels)} levels, {len(clocks)} clock check files, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
