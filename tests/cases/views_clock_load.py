#!/usr/bin/env python3
"""Copy a timing model with the capacitance of one clock pin scaled."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("model", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.model.read_text()
    start = text.find(f'pin("{args.pin}") {{')
    end = text.find("timing()", start)
    if start < 0 or end < 0:
        print(f"views_clock_load: no pin {args.pin} in {args.model}", file=sys.stderr)
        return 1
    block = text[start:end]
    pattern = re.compile(r"^(\s*(?:rise_|fall_)?capacitance(?:_range)?\s*:?\s*\(?)([^;]*?)(\)?;)$", re.M)

    def scale(match):
        values = re.sub(r"\d+(?:\.\d+)?", lambda number: f"{float(number.group()) * args.scale:g}", match.group(2))
        return match.group(1) + values + match.group(3)

    changed, count = pattern.subn(scale, block)
    if count == 0:
        print(f"views_clock_load: {args.pin} has no capacitance", file=sys.stderr)
        return 1
    args.out.write_text(text[:start] + changed + text[end:])
    print(f"views_clock_load: {count} capacitance lines of {args.pin} scaled by {args.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
