#!/usr/bin/env python3
"""Check that every crossing bound of a grade's constraints is one core period.

A crossing bound is a set_max_delay with -ignore_clock_latency (resets, Gray pointers and FIFO
words between clk and ring_clk). The core period is that of clk in the grade's functional
constraints; the grade's other modes (shift) bound their crossings by the same core period.
Every line of the files that sets a max delay or creates clk must parse, or the check fails."""
import argparse
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\b")
MAX_DELAY = re.compile(r"^\s*set_max_delay\s+([0-9.]+)\s+(.*)$")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("func", type=Path, help="the grade's functional constraints, which give the core period")
    parser.add_argument("others", type=Path, nargs="*", help="the grade's other modes")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    period = None
    for path in [args.func, *args.others]:
        if not path.is_file():
            print(f"crossing bounds: no file {path}", file=sys.stderr)
            return 2
    for number, line in enumerate(args.func.read_text().splitlines(), 1):
        match = CLOCK.match(line)
        if match and match.group(1) == args.clock:
            if period is not None:
                print(f"crossing bounds: {args.func} creates {args.clock} twice", file=sys.stderr)
                return 2
            period = float(match.group(2))
    if period is None:
        print(f"crossing bounds: {args.func} creates no clock {args.clock}", file=sys.stderr)
        return 2
    lines.append(f"core period {period:g} ps ({args.clock} in {args.func})")
    bounds = 0
    for path in [args.func, *args.others]:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not re.match(r"^\s*set_max_delay\b", line):
                continue
            match = MAX_DELAY.match(line)
            if not match:
                lines.append(f"FAIL {path}:{number}: a max delay that does not parse: {line.strip()}")
                failures += 1
                continue
            if "-ignore_clock_latency" not in match.group(2):
                continue
            bounds += 1
            value = float(match.group(1))
            verdict = "PASS" if value == period else "FAIL"
            if verdict == "FAIL":
                failures += 1
            lines.append(f"{verdict} {path}:{number}: crossing bound {value:g} ps, core period {period:g} ps")
    if bounds == 0:
        lines.append("FAIL no crossing bound found")
        failures += 1
    lines.append(f"result {'PASS' if failures == 0 else 'FAIL'}: {bounds} crossing bounds, {failures} failing")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
