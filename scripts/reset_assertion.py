#!/usr/bin/env python3
"""Checks that an asynchronously asserted reset reaches a netlist's logic only through a clock edge.

From each reset input the signal is followed through combinational cells and through the
asynchronous clear and preset pins of flops, whose outputs then also change between clock edges.
Every pin that samples such a signal on a clock edge, or passes it on without one, is an end point.
The check passes when every end point is the data pin of a flop that the reset itself clears
asynchronously (the synchronizer's own chain) or of a flop that matches --first-stage, and when
each reset reaches at least one first stage. Flops cleared from inside the netlist (a reset copied
into another clock) are followed from their outputs in the same way.
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import NetlistError, port_bits, read_verilog

THRESHOLD = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
GROUP = re.compile(r"\b(cell|pin|ff|latch|bus|bundle)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"\b(direction|clear|preset|clocked_on|enable|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
PIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class CheckError(Exception):
    pass


def library_key(master):
    return THRESHOLD.sub("", master)


def read_liberty(paths):
    """Returns {cell: {'outputs': set, 'inputs': set, 'async': set, 'clock': set, 'sequential': bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        position = 0
        cell = None
        while True:
            brace = text.find("{", position)
            close = text.find("}", position)
            if close < 0:
                break
            if 0 <= brace < close:
                header = text[text.rfind("\n", 0, brace) + 1:brace + 1]
                match = GROUP.search(header)
                kind = match.group(1) if match else "other"
                name = match.group(2) if match else ""
                stack.append((kind, name, brace + 1))
                if kind == "cell":
                    cell = {"outputs": set(), "inputs": set(), "async": set(), "clock": set(), "sequential": False}
                    cells[library_key(name)] = cell
                position = brace + 1
                continue
            kind, name, body_start = stack.pop()
            body = text[body_start:close]
            if cell is not None and kind in ("pin", "ff", "latch"):
                direct = body if kind != "pin" else re.sub(r"\{[^{}]*\}", "", body)
                attributes = dict(ATTRIBUTE.findall(direct))
                if kind == "pin" and stack and stack[-1][0] == "cell":
                    direction = attributes.get("direction", "").strip()
                    if direction == "output":
                        cell["outputs"].add(name)
                    elif direction == "input":
                        cell["inputs"].add(name)
                if kind in ("ff", "latch"):
                    cell["sequential"] = True
                    for key in ("clear", "preset"):
                        cell["async"].update(PIN_NAME.findall(attributes.get(key, "")))
                    for key in ("clocked_on", "enable"):
                        cell["clock"].update(PIN_NAME.findall(attributes.get(key, "")))
            if kind == "cell" and cell is not None:
                if "clock_gating_integrated_cell" in body:
                    cell["sequential"] = True
                    cell["clock"].add("CLK")
                cell = None
            position = close + 1
    if not cells:
        raise CheckError("no cell read from the Liberty files")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="asynchronous reset inputs")
    parser.add_argument("--first-stage", nargs="+", required=True,
                        help="instance patterns of the plain flops that may sample the reset")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        module = read_verilog(args.netlist)
    except (OSError, NetlistError, CheckError) as error:
        print(f"reset assertion: {error}", file=sys.stderr)
        return 2

    # CONNECTIVITY
    sinks = defaultdict(list)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            sinks[source].append(("assign", None, target))
    unknown = set()
    for instance in module.instances:
        cell = cells.get(library_key(instance.master))
        if cell is None:
            unknown.add(instance.master)
        for pin, bits in instance.pins.items():
            if cell is not None and pin in cell["outputs"]:
                continue
            for bit in bits:
                sinks[bit].append(("pin", instance, pin))
    outputs = {bit for name, direction in module.directions.items() if direction == "output"
               for bit in port_bits(module, name)}

    # OTHER ASYNCHRONOUS CLEARS
    # A flop cleared from inside the netlist (a reset copied from another clock) is followed too.
    # Such a flop's own output is followed, not the net that clears it, which belongs to its clock.
    inner = {}
    for instance in module.instances:
        cell = cells.get(library_key(instance.master))
        if cell is None or not cell["sequential"]:
            continue
        if any(not bit.startswith("1'b") for pin in cell["async"] for bit in instance.pins.get(pin, [])):
            inner[instance.name.lstrip("\\")] = [bit for out in cell["outputs"] for bit in instance.pins.get(out, [])]
    sources = [(reset, [reset], set()) for reset in args.reset]

    # PROPAGATION
    lines = []
    failures = []
    covered = set()
    while sources:
        reset, queue, cleared = sources.pop(0)
        if reset in args.reset and reset not in module.directions:
            failures.append(f"{reset}: no such input")
            continue
        seen = set()
        ends = []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ends.append(("output", net, "-"))
            for kind, instance, pin in sinks.get(net, []):
                if kind == "assign":
                    queue.append(pin)
                    continue
                cell = cells.get(library_key(instance.master))
                if cell is None:
                    ends.append(("macro", instance.name, pin))
                elif cell["sequential"] and pin in cell["async"]:
                    cleared.add(instance.name.lstrip("\\"))
                    for out in cell["outputs"]:
                        queue.extend(instance.pins.get(out, []))
                elif cell["sequential"]:
                    ends.append(("clock" if pin in cell["clock"] else "data", instance.name, pin))
                else:
                    for out in cell["outputs"]:
                        queue.extend(instance.pins.get(out, []))

        first_stages = 0
        lines.append(f"{reset}: {len(cleared)} flops cleared asynchronously, {len(ends)} end points")
        for kind, name, pin in sorted(ends):
            name = name.lstrip("\\")
            if kind == "data" and name in cleared:
                verdict = "chain"
            elif kind == "data" and any(fnmatch.fnmatchcase(name, p) for p in args.first_stage):
                verdict = "first stage"
                first_stages += 1
            else:
                verdict = "FAIL"
                failures.append(f"{reset} reaches {kind} {name}/{pin} between clock edges")
            lines.append(f"  {verdict:12s} {kind:7s} {name}/{pin}")
        if not cleared:
            failures.append(f"{reset}: clears no flop asynchronously")
        if first_stages == 0:
            failures.append(f"{reset}: reaches no first stage")
        covered |= cleared
        if not sources:
            rest = sorted(name for name in inner if name not in covered)
            if rest:
                bits = [bit for name in rest for bit in inner[name]]
                sources.append(("flops cleared from inside", bits, set(rest)))

    if unknown:
        lines.append("cells without Liberty (end points): " + " ".join(sorted(unknown)))
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    for failure in failures[:20]:
        print(f"reset assertion: {failure}", file=sys.stderr)
    if len(failures) > 20:
        print(f"reset assertion: {len(failures) - 20} more failures in {args.report}", file=sys.stderr)
    if failures:
        print(f"reset assertion: FAIL, {len(failures)} failures, {args.report}")
        return 1
    print(f"reset assertion: PASS, every asynchronous clear reaches the logic through a first stage, {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
