#!/usr/bin/env python3
"""Clock-to-output of each bit of an output bus in a block's timing model, at the smallest
index point of each table, and the spread across the bits."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from liberty_diff import read_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty timing model of the block")
    parser.add_argument("--bus", required=True, help="output bus, such as ring_out_data")
    parser.add_argument("--clock", required=True, help="clock pin of its registers")
    parser.add_argument("--bits", type=int, required=True, help="width of the bus")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest spread allowed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, tables = read_model(args.model)
    pin_name = re.compile(rf"{re.escape(args.bus)}\[(\d+)\]")
    delays = {}
    for (pin, related, kind, table), points_list in tables.items():
        match = pin_name.fullmatch(pin or "")
        if not match or related != args.clock or kind != "rising_edge" or table not in ("cell_rise", "cell_fall"):
            continue
        for points in points_list:
            value = points[min(points)]
            bit = int(match.group(1))
            delays[bit] = max(delays.get(bit, value), value)
    missing = sorted(set(range(args.bits)) - set(delays))
    if missing:
        sys.exit(f"output spread: {args.model} has no {args.clock} rising-edge arc to {args.bus}{missing[:5]}")

    declared = re.search(r'time_unit\s*:\s*"1(ps|ns)"', Path(args.model).read_text())
    if not declared:
        sys.exit(f"output spread: {args.model} declares no time_unit of 1ps or 1ns")
    unit = 1000.0 if declared.group(1) == "ns" else 1.0
    picoseconds = {bit: unit * value for bit, value in delays.items()}
    earliest = min(picoseconds, key=picoseconds.get)
    latest = max(picoseconds, key=picoseconds.get)
    spread = picoseconds[latest] - picoseconds[earliest]
    held = spread <= args.limit_ps
    lines = [f"model {args.model}",
             f"{args.bus}, {args.bits} bits, clock-to-output from {args.clock} at each table's smallest index point",
             f"earliest {args.bus}[{earliest}] {picoseconds[earliest]:.1f} ps",
             f"latest   {args.bus}[{latest}] {picoseconds[latest]:.1f} ps",
             f"spread {spread:.1f} ps (bound {args.limit_ps:.1f} ps)",
             "result " + ("PASS" if held else "FAIL")]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not held:
        print(f"output spread: {args.bus} spreads {spread:.1f} ps, over {args.limit_ps:.1f} ps", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
