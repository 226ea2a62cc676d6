#!/usr/bin/env python3
"""Copy a timing model with the clock-to-output tables of one output moved by a fixed time."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift-ps", type=float, required=True)
    parser.add_argument("model", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.model.read_text()
    start = text.find(f'pin("{args.pin}") {{')
    end = text.find("\n    }", start)
    if start < 0 or end < 0:
        print(f"views_early_arc: no pin {args.pin} in {args.model}", file=sys.stderr)
        return 1
    block = text[start:end]

    def shift_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + args.shift_ps:g}",
                        match.group(2))
        return match.group(1) + values

    pattern = re.compile(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(?=\);)", re.S)
    changed, count = pattern.subn(shift_table, block)
    if count == 0:
        print(f"views_early_arc: {args.pin} has no clock-to-output tables", file=sys.stderr)
        return 1
    args.out.write_text(text[:start] + changed + text[end:])
    print(f"views_early_arc: {count} tables of {args.pin} moved by {args.shift_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
