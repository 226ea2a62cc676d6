#!/usr/bin/env python3
"""Cells' power of a layout's netlist run by kind of cell, from the instance power table, for
judging a layout stage before it is routed. Kinds go by cell and instance names alone."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("registers", "clock gates", "clock tree", "delay cells", "port buffers", "repeaters", "logic")


def kind(name, master):
    if master.startswith(("DFF", "SDF", "DLL", "DHL")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkinv")):
        return "clock tree"
    if master.startswith("HB"):
        return "delay cells"
    if name.startswith(("input", "output")):
        return "port buffers"
    if master.startswith(("BUF", "INV")):
        return "repeaters"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", nargs=2, action="append", required=True, metavar=("NAME", "TABLE"))
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"{'kind':<14}" + "".join(f"{name + ' mW':>14}{'cells':>7}" for name, _ in args.workload)]
    sums = []
    for name, table in args.workload:
        power = defaultdict(float)
        count = defaultdict(int)
        rows = 0
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                sys.exit(f"power summary: {table} is no instance power table")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    total = float(fields[-1])
                except (ValueError, IndexError):
                    sys.exit(f"power summary: {table} line {number}: cannot read '{line.strip()}'")
                instance, master = fields[0], fields[1]
                if master.startswith(("fakeram", "fakeregfile", "TAPCELL", "FILLER", "DECAP")):
                    continue
                power[kind(instance, master)] += total
                count[kind(instance, master)] += 1
                rows += 1
        if not rows:
            sys.exit(f"power summary: {table} holds no cell")
        sums.append((power, count))
    for label in KINDS:
        lines.append(f"{label:<14}" + "".join(f"{1e3 * power[label]:>14.3f}{count[label]:>7}" for power, count in sums))
    lines.append(f"{'cells':<14}" + "".join(f"{1e3 * sum(power.values()):>14.3f}{sum(count.values()):>7}"
                                           for power, count in sums))
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
