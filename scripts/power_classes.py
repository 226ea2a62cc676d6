#!/usr/bin/env python3
"""Power of the slice by class of cell, each SRAM macro at 4 mW per access a cycle."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from hold_buffers import CLASSES as HOLD_CLASSES, RecordError, origin, path_class, read_records
from power_rule import RuleError, read_access, read_table

COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ SOURCE (\w+))?) \+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \S+ ;$")
CONNECTIONS = re.compile(r"(?:\( \S+ \S+ \) ?)*")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
USE = re.compile(r"\+ USE (\w+)")
LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
THRESHOLD = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
# A setting whose value is a braced list, which may run over several lines
BRACED_SETTING = re.compile(r"^set\s+(\w+)\s+\{([^}]*)\}", re.M)
SPARE = re.compile(r"^(spare_\d+)_(.+)$")
TOTAL = re.compile(r"^  total +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+)$")

# Timing repair names the cells of each logic cone that it rebuilds remap*. Such a cell
# keeps a logic function even where it is an inverter, so it is not a repeater.
REBUILT_LOGIC = "remap"

HOLD_ROWS = [f"hold buffers, {name}" for name in HOLD_CLASSES]
CELL_CLASSES = ["clock tree", "registers", *HOLD_ROWS, "repeaters", "logic", "spares", "physical"]
SRAM = "SRAM macros"
CLASS_RULES = {
    "clock tree": "clock gates (Liberty clock_gating_integrated_cell), buffers and inverters driving a USE CLOCK net",
    "registers": "flops and latches (Liberty ff or latch group), spares apart",
    "hold buffers": "the buffers of the hold records that drive no clock net, by the hold-buffer report's path class",
    "repeaters": "buffers and inverters inserted by the flow (SOURCE TIMING), off clock nets and the hold records",
    "logic": "every other cell with a Liberty function, the flow's ties and rebuilt logic (remap*) included",
    "spares": "spare_<group>_<member> with every connected pin on <group>_low, or a flop's clock on a clock net",
    "physical": "fill, decap and tap cells (LEF CLASS CORE SPACER or CORE WELLTAP), at the power of their rows",
    SRAM: "LEF CLASS BLOCK, at the rule's figure in place of their Liberty power",
}


class ClassError(Exception):
    pass


def library_key(master):
    return THRESHOLD.sub("", master)


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                master = words[1]
            elif words[:1] == ["CLASS"] and master and master not in classes:
                if words[-1] != ";":
                    raise ClassError(f"{path}: cannot read '{line.strip()}'")
                classes[master] = " ".join(words[1:-1])
            elif words[:1] == ["END"] and words[1:] == [master]:
                master = None
    if not classes:
        raise ClassError("no MACRO with a CLASS in the LEF files")
    return classes


def read_liberty(paths):
    """Pins, functions and kind of every cell, keyed without the threshold suffix."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        depth = 0
        cell = cell_depth = pin = pin_depth = None
        with opener(path, "rt") as handle:
            for line in handle:
                if cell is not None and "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                if "{" in line and (match := LIBERTY_GROUP.match(line)):
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"inputs": set(), "outputs": {}, "sequential": False, "gate": False}
                        cells[library_key(name)] = cell
                        cell_depth = depth
                    elif cell is not None and kind == "pin" and depth == cell_depth + 1:
                        pin, pin_depth = name, depth
                    elif cell is not None and kind in ("ff", "latch"):
                        cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1 and (match := LIBERTY_ATTRIBUTE.match(line)):
                    key, value = match.groups()
                    if key == "direction" and value.strip() == "input":
                        cell["inputs"].add(pin)
                    elif key == "direction" and value.strip() == "output":
                        cell["outputs"].setdefault(pin, "")
                    elif key == "function":
                        cell["outputs"][pin] = value.replace(" ", "")
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
        if depth != 0:
            raise ClassError(f"{path}: braces do not balance")
    if not cells:
        raise ClassError("no cell in the Liberty files")
    for cell in cells.values():
        functions = list(cell["outputs"].values())
        source = next(iter(cell["inputs"])) if len(cell["inputs"]) == 1 else None
        cell["repeater"] = (source is not None and len(functions) == 1
                            and functions[0].strip("()") in (source, f"!{source}"))
    return cells


def read_spare_members(path):
    values = {}
    for match in BRACED_SETTING.finditer(path.read_text()):
        values[match.group(1)] = match.group(2).split()
    missing = [name for name in ("spare_gates", "spare_flop_clocks") if name not in values]
    if missing:
        raise ClassError(f"{path}: no {', '.join(missing)}")
    gates = values["spare_gates"]
    if not gates or len(gates) % 2:
        raise ClassError(f"{path}: cannot read spare_gates {' '.join(gates)}")
    return {"tie", *gates[0::2], *(f"flop_{clock}" for clock in values["spare_flop_clocks"])}


def read_layout(path):
    """Components with master and source, and each instance's pins with the net and its use."""
    components = {}
    pins = defaultdict(dict)
    uses = {}
    expected = {}
    section = None
    statement = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if statement is None and words == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise ClassError(f"{path} line {number}: cannot read component '{statement[:120]}'")
                name, master, _, source = match.groups()
                components[name.replace("\\", "")] = (master, source or "")
                statement = None
                continue

            # The connections and the use come first in a net, its wires after them.
            if statement is None:
                if not text.startswith("- "):
                    raise ClassError(f"{path} line {number}: cannot read net '{text[:120]}'")
                statement = text
            elif statement is not True:
                statement = f"{statement} {text}"
            if statement is not True and (" + " in statement or statement.endswith(";")):
                head, _, tail = statement[2:].partition(" ")
                body = tail.split("+", 1)[0].rstrip(" ;")
                use = USE.search(tail)
                if use is None and not statement.endswith(";"):
                    continue
                if use is None or not CONNECTIONS.fullmatch(body.strip() + " " if body.strip() else ""):
                    raise ClassError(f"{path} line {number}: cannot read net '{statement[:120]}'")
                net = head.replace("\\", "")
                uses[net] = use.group(1)
                for instance, pin in CONNECTION.findall(body):
                    if instance != "PIN":
                        pins[instance.replace("\\", "")][pin] = net
                statement = True
            if statement is True and text.endswith(";"):
                statement = None
    if section is not None or statement is not None:
        raise ClassError(f"{path}: ends inside {section or 'a statement'}")
    if expected.get("COMPONENTS") != len(components) or expected.get("NETS") != len(uses):
        raise ClassError(f"{path}: {len(components)} components and {len(uses)} nets read, "
                         f"{expected.get('COMPONENTS')} and {expected.get('NETS')} declared")
    unknown = set(pins) - set(components)
    if unknown:
        raise ClassError(f"{path}: nets reach {len(unknown)} instances that are not components, "
                         f"such as {sorted(unknown)[0]}")
    return components, pins, uses


def read_rule_report(path):
    totals = {}
    workload = None
    for line in path.read_text().splitlines():
        if line.startswith("WORKLOAD "):
            workload = line.split()[1]
        elif workload and (match := TOTAL.match(line)):
            totals[workload] = tuple(float(value) for value in match.groups())
            workload = None
    if not totals:
        raise ClassError(f"{path}: no workload total")
    return totals


def classify(components, pins, uses, lef_classes, liberty, hold, spare_members):
    """Class of every instance. Each class is decided by its own facts, so that an instance
    that satisfies none, or two, is found rather than settled by an order of tests."""
    classes = {}
    for name, (master, source) in components.items():
        lef_class = lef_classes.get(master)
        if lef_class is None:
            raise ClassError(f"{name}: no LEF of {master}")
        cell = liberty.get(library_key(master))
        function = cell is not None and lef_class in ("CORE", "CORE TIEHIGH", "CORE TIELOW")
        connected = pins.get(name, {})
        drives_clock = function and any(uses[connected[pin]] == "CLOCK" for pin in cell["outputs"] if pin in connected)

        spare = False
        if match := SPARE.match(name):
            group, member = match.groups()
            spare = member in spare_members and all(
                net == f"{group}_low" or (function and cell["sequential"] and uses[net] == "CLOCK")
                for net in connected.values())
        repeater = function and cell["repeater"]
        inserted = repeater and source == "TIMING" and not name.startswith(REBUILT_LOGIC)

        found = []
        if lef_class in ("CORE SPACER", "CORE WELLTAP"):
            found.append("physical")
        if lef_class == "BLOCK":
            found.append(SRAM)
        if spare:
            found.append("spares")
        if function and not spare and (cell["gate"] or (repeater and drives_clock)):
            found.append("clock tree")
        if function and not spare and cell["sequential"] and not cell["gate"]:
            found.append("registers")
        # A delay cell that drives a clock net is part of the tree, though the hold records list it.
        if name in hold and not drives_clock:
            found.append(f"hold buffers, {hold[name]}")
        if inserted and not drives_clock and name not in hold:
            found.append("repeaters")
        if (function and not spare and not cell["sequential"] and not cell["gate"]
                and not (repeater and drives_clock) and not inserted):
            found.append("logic")

        if len(found) != 1:
            detail = "no Liberty cell" if cell is None else f"LEF CLASS {lef_class}, source '{source}'"
            where = "in no class" if not found else f"in {len(found)} classes ({' and '.join(map(repr, found))})"
            raise ClassError(f"{name} ({master}, {detail}) is {where}")
        classes[name] = found[0]
    return classes


def mw(value):
    return f"{1e3 * value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", nargs=3, action="append", required=True, metavar=("NAME", "TABLE", "ACCESS_LOG"),
                        help="a workload of the rule's report, its instance power table and macro access log")
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="the kit's Liberty, one corner")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--records", type=Path, required=True, help="records of the hold-buffer report")
    parser.add_argument("--rule-report", type=Path, required=True, help="report of scripts/power_rule.py")
    parser.add_argument("--access-mw", type=float, default=4.0, help="macro power at one access a cycle")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--max-cells-mw", nargs=2, action="append", default=[], metavar=("WORKLOAD", "MW"),
                        help="most power of the cells under a workload")
    args = parser.parse_args()

    inputs = [args.layout, *args.lef, *args.liberty, args.settings, args.records, args.rule_report]
    inputs += [Path(path) for _, table, access in args.workload for path in (table, access)]
    try:
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise ClassError(f"no file {', '.join(missing)}")
        components, pins, uses = read_layout(args.layout)
        lef_classes = read_lef_classes(args.lef)
        liberty = read_liberty(args.liberty)
        spare_members = read_spare_members(args.settings)
        _, buffers, _ = read_records(args.records)
        hold = {}
        for row in buffers:
            placed = components.get(row["name"])
            if placed is None or placed[0] != row["master"]:
                raise ClassError(f"{args.records}: hold buffer {row['name']} ({row['master']}) is "
                                 f"{'not in the layout' if placed is None else placed[0] + ' in the layout'}")
            hold[row["name"]] = path_class(row)
        rule_totals = read_rule_report(args.rule_report)
        classes = classify(components, pins, uses, lef_classes, liberty, hold, spare_members)
        counts = Counter(classes.values())

        lines = [f"Power of rlu_slice by class of cell, with each SRAM macro at {args.access_mw:.3f} mW per access a cycle",
                 ""]
        lines.append("Cells take their own Liberty power at TT with the activity of the named run, split into")
        lines.append("switching, internal and leakage power. The macros take the rule's figure at their access rate")
        lines.append(f"in place of their Liberty power. Layout {args.layout}, hold records {args.records}.")
        lines.append("")
        lines.append("Classes, each decided by its own facts, every instance of the layout in exactly one:")
        for name in ("clock tree", "registers", "hold buffers", "repeaters", "logic", "spares", "physical", SRAM):
            count = sum(counts[row] for row in HOLD_ROWS) if name == "hold buffers" else counts[name]
            lines.append(f"  {name:<13}{count:>7}  {CLASS_RULES[name]}")
        lines.append("A buffer or inverter has one input, and one output whose Liberty function is that input or its")
        lines.append(f"complement. Timing repair names the cells of the logic cones that it rebuilds {REBUILT_LOGIC}*, and")
        lines.append("they keep a logic function, so they are logic even where one is an inverter.")
        gates = sum(1 for instance, name in classes.items()
                    if name == "clock tree" and liberty[library_key(components[instance][0])]["gate"])
        lines.append(f"The clock tree holds {gates} clock gates and {counts['clock tree'] - gates} buffers and inverters.")
        origins = Counter(origin(name) for name in hold)
        lines.append(f"The hold records take every delay cell: {origins['repair']} of hold repair (hold*), "
                     f"{origins['port']} port buffers (input*, output*) and {origins['other']} others.")
        lines.append("")

        cell_totals = {}
        misses = []
        for workload, table_path, access_path in args.workload:
            if workload not in rule_totals:
                raise ClassError(f"{args.rule_report}: no total of workload {workload}")
            rates, window = read_access(Path(access_path))
            rows = read_table(Path(table_path))
            power = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
            liberty_macro = 0.0
            seen = set()
            not_repair = 0.0
            for name, master, (internal, switching, leakage, total) in rows:
                if name not in classes:
                    raise ClassError(f"{table_path}: {name} ({master}) is not in the layout")
                if name in seen:
                    raise ClassError(f"{table_path}: {name} is listed twice")
                seen.add(name)
                if master != components[name][0]:
                    raise ClassError(f"{table_path}: {name} is {master}, {components[name][0]} in the layout")
                if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * abs(total):
                    raise ClassError(f"{table_path}: {name} totals {total} W, not its parts")
                if classes[name] == SRAM:
                    liberty_macro += total
                    continue
                figures = power[classes[name]]
                for index, value in enumerate((switching, internal, leakage, total)):
                    figures[index] += value
                if name in hold and origin(name) != "repair":
                    not_repair += total
            if len(seen) != len(classes):
                raise ClassError(f"{table_path}: {len(classes) - len(seen)} instances of the layout have no row, "
                                 f"such as {sorted(set(classes) - seen)[0]}")
            macros = [name for name, kind in classes.items() if kind == SRAM]
            if sorted(macros) != sorted(rates):
                raise ClassError(f"{access_path}: counts macros {sorted(rates)}, the layout holds {sorted(macros)}")
            macro_w = sum(1e-3 * args.access_mw * (rates[name][1] + rates[name][2]) for name in macros)

            cells = [sum(figures[index] for figures in power.values()) for index in range(4)]
            parts = sum(cells[:3])
            if abs(cells[3] - parts) > 1e-9 + 1e-6 * cells[3]:
                raise ClassError(f"{workload}: classes total {mw(cells[3])} mW, their parts {mw(parts)} mW")
            table_cells = sum(values[3] for name, _, values in rows if classes[name] != SRAM)
            if abs(table_cells - cells[3]) > 1e-12 * len(rows):
                raise ClassError(f"{workload}: classes total {mw(cells[3])} mW, the table's cells {mw(table_cells)} mW")
            total = cells[3] + macro_w
            rule_cells, rule_macros, rule_total = rule_totals[workload]
            for label, ours, theirs in (("cells", cells[3], rule_cells), ("macros", macro_w, rule_macros),
                                        ("total", total, rule_total)):
                if abs(1e3 * ours - theirs) > 0.0051:
                    raise ClassError(f"{workload}: {label} {mw(ours)} mW here and {theirs:.2f} mW in "
                                     f"{args.rule_report}, the classes do not add up to the rule's totals")

            lines.append(f"WORKLOAD {workload}")
            lines.append(f"  cells: {table_path}")
            lines.append(f"  macros: {access_path}, window '{window[0]}' {window[1]:.1f} to {window[2]:.1f} ns, "
                         f"{window[3]} cycles")
            lines.append("")
            lines.append(f"  {'class':<34}{'cells':>6}{'switching mW':>14}{'internal mW':>13}{'leakage mW':>12}"
                         f"{'total mW':>10}{'share':>8}")
            for name in CELL_CLASSES:
                figures = power[name]
                lines.append(f"  {name:<34}{counts[name]:>6}{mw(figures[0]):>14}{mw(figures[1]):>13}"
                             f"{mw(figures[2]):>12}{mw(figures[3]):>10}{100.0 * figures[3] / total:>7.1f}%")
            cell_count = sum(counts[name] for name in CELL_CLASSES)
            lines.append(f"  {'cells':<34}{cell_count:>6}{mw(cells[0]):>14}{mw(cells[1]):>13}{mw(cells[2]):>12}"
                         f"{mw(cells[3]):>10}{100.0 * cells[3] / total:>7.1f}%")
            lines.append(f"  {SRAM + ' (rule)':<34}{counts[SRAM]:>6}{'-':>14}{'-':>13}{'-':>12}{mw(macro_w):>10}"
                         f"{100.0 * macro_w / total:>7.1f}%")
            lines.append(f"  {'total':<34}{cell_count + counts[SRAM]:>6}{'':>39}{mw(total):>10}")
            lines.append(f"  the rule's report: cells {rule_cells:.2f}, macros {rule_macros:.2f}, "
                         f"total {rule_total:.2f} mW, as here to 0.01 mW")
            lines.append(f"  hold buffers not of hold repair: {mw(not_repair)} mW; "
                         f"macros' own Liberty power, left out: {mw(liberty_macro)} mW")
            lines.append("")
            cell_totals[workload] = 1e3 * cells[3]
        for workload, bound in args.max_cells_mw:
            if workload not in cell_totals:
                raise ClassError(f"no workload {workload} to bound, the workloads are {', '.join(cell_totals)}")
            held = cell_totals[workload] <= float(bound)
            lines.append(f"BOUND {workload}: cells {cell_totals[workload]:.2f} mW, at most {float(bound):.2f} mW, "
                         + ("PASS" if held else "FAIL"))
            if not held:
                misses.append(f"{workload}: cells draw {cell_totals[workload]:.2f} mW, over {float(bound):.2f} mW")
    except (OSError, ValueError, ClassError, RuleError, RecordError) as error:
        print(f"power classes: {error}", file=sys.stderr)
        return 1

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses:
        print(f"power classes: {miss}", file=sys.stderr)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
