#!/usr/bin/env python3
"""Compare each port group's slack from the timing models with flat timing of the layout."""
import argparse
import re
import sys
from pathlib import Path

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
RING_PORTS = re.compile(r"^(ring_|scan_(in|out)\[7\])")

# The model can't credit the clock path that its registers share with the reference register,
# which flat timing removes as pessimism. That credit is at most the early and late derates
# (5% each) on the reference arrival.
SHARED_PATH_SHARE = 0.10


def read_slacks(path):
    if not path.exists():
        raise SystemExit(f"model_vs_flat: {path} is missing")
    references = {}
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 6 and fields[2] in ("max", "min"):
            group, direction, side, slack, pin, _ = fields
            slacks[group, direction, side] = (None if slack == "none" else float(slack), pin)
        else:
            raise SystemExit(f"model_vs_flat: {path}:{number}: unparsed line '{line}'")
    return references, slacks


def clock_of(pin):
    port = pin.split("/")[-1]
    return "ring_clk" if RING_PORTS.match(port) else "clk"


# The model's top times its ports from the clock ports. Flat timing launches inputs and
# captures outputs at the reference register's clock arrival instead.
def at_reference(slack, direction, side, early, late):
    if direction == "input":
        return slack - late if side == "max" else slack + early
    return slack + early if side == "max" else slack - late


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
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--models", nargs=3, required=True, help="SS, TT and FF models")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"# optimism allowed {args.tolerance_ps:.1f} ps; pessimism allowed "
             f"{SHARED_PATH_SHARE:.0%} of the reference register's late clock arrival",
             "\t".join(("mode", "check", "group", "ports", "flat_ps", "model_ps", "difference_ps",
                        "tolerance_ps", "result"))]
    failures = 0
    for mode in args.modes:
        for check, corner, side in CHECKS:
            references, flat = read_slacks(args.folder / f"{mode}_{corner}_flat.tsv")
            _, model = read_slacks(args.folder / f"{mode}_{corner}_model.tsv")
            if sorted(references) != ["clk", "ring_clk"]:
                raise SystemExit(f"model_vs_flat: {mode} {corner}: flat timing gave no reference arrivals")
            keys = sorted({key[:2] for key in flat} | {key[:2] for key in model})
            for group, direction in keys:
                flat_slack, _ = flat.get((group, direction, side), (None, ""))
                model_slack, pin = model.get((group, direction, side), (None, ""))
                row = [mode, check, group, direction]
                if flat_slack is None or model_slack is None:
                    failures += 1
                    lines.append("\t".join(row + [str(flat_slack), str(model_slack), "-", "-", "FAIL no path"]))
                    continue
                early, late = references[clock_of(pin)]
                model_slack = at_reference(model_slack, direction, side, early, late)
                difference = model_slack - flat_slack
                pessimism = SHARED_PATH_SHARE * late
                passed = -pessimism <= difference <= args.tolerance_ps
                failures += not passed
                lines.append("\t".join(row + [f"{flat_slack:.1f}", f"{model_slack:.1f}", f"{difference:+.1f}",
                                              f"-{pessimism:.1f}/+{args.tolerance_ps:.1f}",
                                              "PASS" if passed else "FAIL"]))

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

    lines.append(f"model_vs_flat: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
