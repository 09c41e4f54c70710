import argparse
import json
import re
import sys

ARRIVAL = re.compile(r"^(\S+) (\{[^{}]*\}|\S+) (\S+) (\S+)$")


class ConstraintsError(Exception):
    pass


def unit_name(scale, names):
    for value, name in names.items():
        if abs(scale - value) <= value * 1e-6:
            return name
    raise ConstraintsError(f"no unit name for the scale {scale}")


# ARRIVALS
def read_arrivals(path):
    """Clock, reference pin, mean arrival and the pin's arrival in ps, with the
    session's time and capacitance scales where the file gives them."""
    units = None
    clocks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words[:1] == ["units"] and len(words) == 3:
                units = (float(words[1]), float(words[2]))
                continue
            match = ARRIVAL.match(line.strip())
            if not match:
                raise ConstraintsError(f"{path}:{number}: unread line")
            clock, pin, mean, arrival = match.groups()
            clocks[clock] = {"pin": pin.strip("{}"), "mean": float(mean), "arrival": float(arrival)}
    if not clocks:
        raise ConstraintsError(f"{path} names no clock")
    return units, clocks


# SIGN-OFF'S MEANS
def signoff_means(report, mode, corners):
    with open(report) as file:
        figures = json.load(file)["figures"]
    means = {}
    for clock in corners[next(iter(corners))]:
        for corner in corners:
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if key not in figures:
                raise ConstraintsError(f"sign-off's report has no figure {key}")
            means[clock, corner] = figures[key] * 1000
    return means


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints of one mode with their port budgets' reference")
    parser.add_argument("sdc", help="the constraints as written at the resolving corner")
    parser.add_argument("out")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="the corner at which the reference pins were chosen")
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between our mean arrival and sign-off's")
    args = parser.parse_args()
    try:
        corners = {}
        units = None
        for entry in args.arrivals:
            corner, _, path = entry.partition("=")
            file_units, corners[corner] = read_arrivals(path)
            units = units or file_units
        if args.corner not in corners:
            raise ConstraintsError(f"no arrivals at {args.corner}, where the pins were chosen")
        if units is None:
            raise ConstraintsError("no arrivals file gives the session's units")
        chosen = corners[args.corner]
        for corner, clocks in corners.items():
            if set(clocks) != set(chosen):
                raise ConstraintsError(f"the arrivals at {corner} name other clocks than at {args.corner}")
            for clock, values in clocks.items():
                if values["pin"] != chosen[clock]["pin"]:
                    raise ConstraintsError(f"the arrivals at {corner} are of {values['pin']}, not of the chosen {chosen[clock]['pin']}")

        # AGAINST SIGN-OFF
        # Sign-off measures the same means in its own sessions; a gap shows a
        # different layout, parasitics or constraints.
        means = signoff_means(args.signoff_report, args.mode, corners)
        for (clock, corner), mean in means.items():
            ours = corners[corner][clock]["mean"]
            if abs(ours - mean) > args.tolerance:
                raise ConstraintsError(f"{clock} at {corner}: mean arrival {ours:.2f} ps here, {mean:.2f} ps in sign-off")

        time_unit = unit_name(units[0], {1e-12: "ps", 1e-9: "ns"})
        capacitance_unit = unit_name(units[1], {1e-15: "fF", 1e-12: "pF"})
        with open(args.sdc) as file:
            lines = file.readlines()
    except (OSError, ValueError, KeyError, ConstraintsError) as error:
        print(f"hand-off constraints: {error}", file=sys.stderr)
        return 1

    # CONSTRAINTS
    # The layout tool's stamp line is left out, and everything else stays as written.
    order = [args.corner] + sorted(corner for corner in corners if corner != args.corner)
    header = [
        f"# {args.mode} mode. Times are in {time_unit} and capacitances in {capacitance_unit}.\n",
        "#\n",
        "# The port budgets count from the mean clock arrival at the registers of each\n",
        "# clock. Each set_input_delay and set_output_delay names as its -reference_pin\n",
        f"# the register clock pin nearest that mean at {args.corner}, chosen on the final layout\n",
        "# with sign-off's parasitics in a session of that corner alone.\n",
        "#\n",
        f"# {'clock':<10} {'corner':<7} {'mean arrival':>13} {'pin arrival':>12}  reference pin\n",
    ]
    for clock in sorted(chosen):
        for corner in order:
            values = corners[corner][clock]
            header.append(f"# {clock:<10} {corner:<7} {values['mean']:10.1f} ps {values['arrival']:9.1f} ps  {values['pin']}\n")
    header.append("#\n")
    body = [line for line in lines if not line.startswith("# generated-by:")]
    with open(args.out, "w") as file:
        file.writelines(header + body)
    print(f"hand-off constraints: {args.mode}, {len(chosen)} clocks resolved at {args.corner}, within {args.tolerance} ps of sign-off's means")
    return 0


if __name__ == "__main__":
    sys.exit(main())
