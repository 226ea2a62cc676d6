#!/usr/bin/env python3
"""Compare every port's slack from the timing models with flat timing of the layout."""
import argparse
import re
import sys
from pathlib import Path

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"model_vs_flat: {path}:{line_number}: '{text}' is not a number")


def read_slacks(path):
    if not path.exists():
        raise SystemExit(f"model_vs_flat: {path} is missing")
    references = {}
    outside = {}
    slacks = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) in (4, 7):
            times = [number(field, path, line_number) for field in fields[2:6 if len(fields) == 7 else 4]]
            references[fields[1]] = times
        elif fields[0] == "outside" and len(fields) == 3:
            outside[fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 9 and fields[3] in ("max", "min"):
            _, group, direction, side, port, clock, slack, bare, pin = fields
            key = (group, direction, port, side)
            if key in slacks:
                raise SystemExit(f"model_vs_flat: {path}:{line_number}: {port} {side} given twice")
            if slack == "none":
                slacks[key] = {"clock": clock, "slack": None}
            else:
                slacks[key] = {"clock": clock, "slack": number(slack, path, line_number),
                               "bare": number(bare, path, line_number), "pin": pin}
        else:
            raise SystemExit(f"model_vs_flat: {path}:{line_number}: unparsed line '{line}'")
    if not slacks:
        raise SystemExit(f"model_vs_flat: {path} holds no port")
    return references, outside, slacks


# The top times the model's ports from its clock ports, and flat timing from the reference
# register, so the clock's insertion between the two is added back. The timer takes the
# reference arrival of the path's own side, late for setup and early for hold, at an output
# as well as at an input.
def at_reference(slack, direction, side, insertion):
    early, late = insertion
    shift = late if side == "max" else -early
    return slack - shift if direction == "input" else slack + shift


def clock_to_output(liberty):
    """Least clock-to-output of each output pin, over every table of its rising-edge arcs."""
    text = Path(liberty).read_text()
    least = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    \}', text, re.S):
        values = []
        for arc in re.findall(r"timing_type : rising_edge;(.*?)\n      \}", body, re.S):
            for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\((.*?)\);", arc, re.S):
                values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", table)]
        if values:
            least[pin] = min(values)
    if not least:
        raise SystemExit(f"model_vs_flat: no clock-to-output arcs in {liberty}")
    return least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat sessions")
    parser.add_argument("--model", type=Path, required=True, help="folder of the model sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--models", nargs=3, required=True, help="SS, TT and FF models")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--max-driver-ps", type=float, required=True,
                        help="largest difference in the clock port driver's delay that may widen the tolerance")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--open-clock", action="append", default=[],
                        help="a clock whose ports are an open item: their misses are reported, none failing fails")
    args = parser.parse_args()
    # A comparison that stops must leave no earlier report behind.
    args.report.unlink(missing_ok=True)

    header = [f"# Every port's worst slack in the model must match flat timing without common-path credit "
              f"within {args.tolerance_ps:.1f} ps either way, widened by the difference in the clock port "
              f"driver's delay between the model's lumped pin load and the routed net. Against signed-off "
              f"flat timing it may read worse by the port's credit too. A group's worst port is the one "
              f"nearest to or furthest beyond its tolerance.",
              "\t".join(("mode", "check", "group", "direction", "ports", "clock", "worst_port", "flat_ps",
                         "credit_ps", "model_ps", "difference_ps", "tolerance_ps", "result"))]
    summary = []
    misses = []
    notes = []
    outside = {}
    failures = 0
    open_misses = {clock: 0 for clock in args.open_clock}
    for mode in args.modes:
        for check, corner, side in CHECKS:
            references, flat_outside, flat = read_slacks(args.flat / f"{mode}_{corner}_flat.tsv")
            ports, model_outside, model = read_slacks(args.model / f"{mode}_{corner}_model.tsv")
            if sorted(references) != ["clk", "ring_clk"] or any(len(times) != 4 for times in references.values()):
                raise SystemExit(f"model_vs_flat: {mode} {corner}: flat timing gave no reference arrivals")
            if sorted(ports) != ["clk", "ring_clk"] or any(len(times) != 2 for times in ports.values()):
                raise SystemExit(f"model_vs_flat: {mode} {corner}: the model's top gave no clock arrivals")
            # Insertion from behind the clock port's driver to the reference register, and how
            # far the driver's delay into the model's lumped pin load falls from that into the net
            insertions = {clock: (early - root_early, late - root_late)
                          for clock, (root_early, root_late, early, late) in references.items()}
            drivers = {clock: max(abs(references[clock][0] - ports[clock][0]), abs(references[clock][1] - ports[clock][1]))
                       for clock in references}
            # A model whose clock pin loads its driver far from the routed net would widen its
            # own tolerance, so the difference is bounded.
            for clock, driver in sorted(drivers.items()):
                if driver > args.max_driver_ps:
                    failures += 1
                    notes.append(f"{mode} {corner} {clock}: clock port driver differs by {driver:.1f} ps, "
                                 f"over {args.max_driver_ps:.1f}\tFAIL")

            # Ports left out of the comparison must be the same in both views.
            for port in sorted(set(flat_outside) | set(model_outside)):
                if flat_outside.get(port) != model_outside.get(port):
                    failures += 1
                    notes.append(f"{mode} {corner} {port}: not compared in one view only\tFAIL")
            outside.update(flat_outside)

            # Every port of each group
            groups = {}
            for key in set(flat) | set(model):
                group, direction, port, key_side = key
                if key_side == side:
                    groups.setdefault((group, direction), []).append(port)
            for group, direction in sorted(groups):
                row = [mode, check, group, direction]
                compared = 0
                worst = None
                group_misses = 0
                group_open = 0
                for port in sorted(groups[group, direction]):
                    flat_row = flat.get((group, direction, port, side))
                    model_row = model.get((group, direction, port, side))
                    missing = ("missing from flat timing" if flat_row is None else
                               "missing from the model" if model_row is None else
                               "no path in flat timing" if flat_row["slack"] is None else
                               "no path in the model" if model_row["slack"] is None else
                               f"clock {flat_row['clock']} in flat timing, {model_row['clock']} in the model"
                               if flat_row["clock"] != model_row["clock"] else None)
                    if missing:
                        failures += 1
                        group_misses += 1
                        misses.append("\t".join(row + [port, f"FAIL {missing}"]))
                        continue
                    clock = flat_row["clock"]
                    model_slack = at_reference(model_row["slack"], direction, side, insertions[clock])
                    difference = model_slack - flat_row["slack"]
                    credit = flat_row["slack"] - flat_row["bare"]
                    tolerance = args.tolerance_ps + drivers[clock]
                    margin = min(tolerance - difference, difference + credit + tolerance)
                    fields = [clock, f"{flat_row['slack']:.1f}", f"{credit:.1f}", f"{model_slack:.1f}",
                              f"{difference:+.1f}", f"-{credit + tolerance:.1f}/+{tolerance:.1f}"]
                    compared += 1
                    if worst is None or margin < worst[0]:
                        worst = (margin, port, fields)
                    if margin >= 0:
                        continue
                    if clock in open_misses:
                        open_misses[clock] += 1
                        group_open += 1
                        misses.append("\t".join(row + [port] + fields + ["OPEN"]))
                    else:
                        failures += 1
                        group_misses += 1
                        misses.append("\t".join(row + [port] + fields + ["FAIL"]))
                verdict = (f"FAIL ({group_misses})" if group_misses else
                           f"OPEN ({group_open})" if group_open else "PASS")
                if worst is None:
                    summary.append("\t".join(row + ["0", "-", "-", "-", "-", "-", "-", "-", verdict]))
                else:
                    _, port, fields = worst
                    summary.append("\t".join(row + [str(compared), fields[0], port] + fields[1:] + [verdict]))

    lines = header + summary
    if misses:
        lines += ["", "# Ports outside the tolerance or not compared",
                  "\t".join(("mode", "check", "group", "direction", "port", "clock", "flat_ps", "credit_ps",
                             "model_ps", "difference_ps", "tolerance_ps", "result"))] + misses
    lines += ["", "not compared: " + ", ".join(f"{port} ({reason})" for port, reason in outside.items())] + notes

    # A model written with another corner's libraries loaded shows the slow clock-to-output.
    slow, typical, fast = (clock_to_output(model) for model in args.models)
    for pin in sorted(slow):
        if pin not in typical or pin not in fast:
            failures += 1
            lines.append(f"clock-to-output {pin}: missing from a model\tFAIL")
        elif not fast[pin] < typical[pin] < slow[pin] or fast[pin] > 0.75 * slow[pin]:
            failures += 1
            lines.append(f"clock-to-output {pin}: SS {slow[pin]:.1f} TT {typical[pin]:.1f} FF {fast[pin]:.1f} ps\tFAIL")
    worst = max(fast[pin] / slow[pin] for pin in slow if pin in fast)
    lines.append(f"clock-to-output: {len(slow)} outputs, FF at most {worst:.2f} of SS")

    for clock, count in open_misses.items():
        lines.append(f"{clock}: {count} ports outside the tolerance, an open item")
        if count == 0:
            failures += 1
            lines.append(f"{clock}: every port is within the tolerance, but the clock is listed as open\tFAIL")
    lines.append(f"model_vs_flat: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
