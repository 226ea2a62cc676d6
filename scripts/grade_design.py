#!/usr/bin/env python3
"""Write the design description of a speed grade: design.json with the core clock's period
and target set to the grade's, and the grade's functional constraints named for the flow.
The sign-off's bench adds the first clock's period to every run (+period_ns), so the grade's
bench runs at its own period. The output is a generated file under build/."""
import argparse
import json
import sys
from pathlib import Path


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="the 1.06 GHz grade's design description")
    parser.add_argument("--clock", default="clk", help="the port of the clock whose period changes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        print(f"grade-design: {args.design} has {len(clocks)} clocks on port {args.clock}, expected 1",
              file=sys.stderr)
        return 1
    if design["clocks"][0] is not clocks[0]:
        print(f"grade-design: {args.clock} is not the first clock, so the bench would not run at its period",
              file=sys.stderr)
        return 1
    if not Path(args.sdc).is_file():
        print(f"grade-design: no constraints file {args.sdc}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    design.setdefault("flow", {})["sdc"] = [args.sdc]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade-design: {args.out}, {args.clock} at {args.period_ns} ns, constraints {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
