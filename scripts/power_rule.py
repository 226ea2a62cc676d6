#!/usr/bin/env python3
"""Power of the slice with each SRAM macro at 4 mW per access a cycle, by region of the floorplan."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

WAY = re.compile(r"^access way(\d+) read (\d+) write (\d+)$")
BANK = re.compile(r"^access bank(\d+) read (\d+) write (\d+)$")
CYCLES = re.compile(r"^access cycles (\d+)$")
WINDOW = re.compile(r"^access window (\S+) from_ns ([0-9.]+) to_ns ([0-9.]+) cycles (\d+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")
SETTING = re.compile(r"^set (\w+) +(\{[^}]*\}|\S+)")

WAY_MASTER = "fakeregfile_128x64"
BANK_MASTER = "fakeram_256x64"
WAY_INSTANCE = "u_lookup.g_way[{}].u_cache_way.u_macro"
BANK_INSTANCE = "u_node_bank{}.u_macro"
ROTATED = {"E", "W", "FE", "FW"}

# REGION RULES
# The clock tree is taken by name and master first. Every other instance, macros included,
# falls into the band of the floorplan that holds its centre, counted from the north core
# edge. The south region also takes the row margin below the south band.
REGIONS = [
    ("clock tree", "clock tree builder's buffers (clkbuf_*) and clock gate cells (ICG*)"),
    ("cache ways", "centre in the north band, the top {north:g} um of the core, with the four ways"),
    ("thread band", "centre in the next {thread:g} um"),
    ("bank row and crossbar", "centre in the next {banks:g} um, with the eight banks"),
    ("bus corridor and ring", "centre below the bank row (south band of {south:g} um and the margin)"),
]


class RuleError(Exception):
    pass


def read_settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = SETTING.match(line)
        if match:
            values[match.group(1)] = match.group(2)
    wanted = ("band_north", "band_thread", "band_banks", "band_south", "floorplan_margin", "floorplan_core_size",
              "supply_voltage")
    missing = [name for name in wanted if name not in values]
    if missing:
        raise RuleError(f"{path}: no {', '.join(missing)}")
    settings = {name: float(values[name]) for name in wanted if name != "floorplan_core_size"}
    size = values["floorplan_core_size"].strip("{}").split()
    if len(size) != 2:
        raise RuleError(f"{path}: cannot read floorplan_core_size {values['floorplan_core_size']}")
    settings["core_width"], settings["core_height"] = (float(value) for value in size)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                if len(words) < 4 or words[2] != "BY":
                    raise RuleError(f"{path}: cannot read '{line.strip()}'")
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise RuleError("no SIZE in the LEF files")
    return sizes


def read_placement(path, sizes):
    """Centre of every component, in um, and the die box."""
    centres = {}
    units = None
    die = None
    statement = ""
    inside = False
    expected = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise RuleError(f"{path}: cannot read '{line.strip()}'")
                die = numbers
            elif words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement = f"{statement} {line.strip()}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise RuleError(f"{path}: cannot read component '{statement[:120]}'")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise RuleError(f"{path}: no LEF size of {master}")
                width, height = sizes[master]
                if orient in ROTATED:
                    width, height = height, width
                centres[name.replace("\\", "")] = (master, float(x) / units + width / 2, float(y) / units + height / 2)
                statement = ""
    if units is None or die is None or expected is None:
        raise RuleError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if len(centres) != expected:
        raise RuleError(f"{path}: COMPONENTS says {expected}, {len(centres)} read")
    return centres, [value / units for value in die]


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RuleError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise RuleError(f"{path} line {number}: cannot read '{line.strip()}'") from None
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise RuleError(f"{path}: no instances")
    return rows


def read_access(path):
    """Accesses a cycle of each macro instance, and the window."""
    counts = {}
    cycles = None
    window = None
    for line in path.read_text().splitlines():
        if not line.startswith("access"):
            continue
        if match := WAY.match(line):
            counts[WAY_INSTANCE.format(match.group(1))] = (WAY_MASTER, int(match.group(2)), int(match.group(3)))
        elif match := BANK.match(line):
            counts[BANK_INSTANCE.format(match.group(1))] = (BANK_MASTER, int(match.group(2)), int(match.group(3)))
        elif match := CYCLES.match(line):
            cycles = int(match.group(1))
        elif match := WINDOW.match(line):
            window = (match.group(1), float(match.group(2)), float(match.group(3)), int(match.group(4)))
        else:
            raise RuleError(f"{path}: cannot read '{line}'")
    if cycles is None or window is None or len(counts) != 12:
        raise RuleError(f"{path}: expected the window, the cycle count and 12 macros, found {len(counts)} macros")
    if not cycles or window[3] != cycles:
        raise RuleError(f"{path}: window of {window[3]} cycles, counts over {cycles}")
    return {name: (master, reads / cycles, writes / cycles) for name, (master, reads, writes) in counts.items()}, window


def read_pins(path):
    """The annotated share of the power run's pins, from its log."""
    text = path.read_text()
    if match := re.search(r"^annotated pins (\d+) of (\d+)$", text, re.M):
        return int(match.group(1)), int(match.group(2))
    if match := re.search(r"^PINS (\d+)$", text, re.M):
        return None, int(match.group(1))
    raise RuleError(f"{path}: no annotated pin count")


def region_of(name, master, y, bands):
    if name.startswith("clkbuf_") or master.startswith("ICG"):
        return "clock tree"
    for region, bottom in bands:
        if y >= bottom:
            return region
    return "bus corridor and ring"


def evaluate(rows, rates, centres, bands, access_mw):
    regions = {name: {"cells": 0.0, "macros": 0.0, "instances": 0, "macro_count": 0} for name, _ in REGIONS}
    liberty_macro_mw = 0.0
    seen = set()
    for name, master, (_, _, _, total) in rows:
        if name not in centres:
            if total > 0:
                raise RuleError(f"{name} ({master}) draws power but has no place in the layout")
            continue
        placed_master, _, y = centres[name]
        if placed_master != master:
            raise RuleError(f"{name}: {master} in the power table, {placed_master} in the layout")
        region = regions[region_of(name, master, y, bands)]
        if master in (WAY_MASTER, BANK_MASTER):
            if name not in rates or rates[name][0] != master:
                raise RuleError(f"{name} ({master}) has no access count")
            seen.add(name)
            liberty_macro_mw += 1e3 * total
            region["macros"] += access_mw * (rates[name][1] + rates[name][2])
            region["macro_count"] += 1
        else:
            region["cells"] += 1e3 * total
        if total > 0 or master in (WAY_MASTER, BANK_MASTER):
            region["instances"] += 1
    if seen != set(rates):
        raise RuleError(f"macros counted but not in the power table: {sorted(set(rates) - seen)}")
    for macro, region in ((WAY_MASTER, "cache ways"), (BANK_MASTER, "bank row and crossbar")):
        expected = 4 if macro == WAY_MASTER else 8
        placed = sum(1 for name in seen if rates[name][0] == macro and region_of(name, macro, centres[name][2], bands) == region)
        if placed != expected:
            raise RuleError(f"{placed} of {expected} {macro} macros lie in the {region} region")
    return regions, liberty_macro_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", nargs=5, action="append", required=True,
                        metavar=("NAME", "TABLE", "ACCESS_LOG", "POWER_LOG", "RUN"),
                        help="instance power table, macro access log, log of the power run, and what was run")
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--config", type=Path, help="sign-off configuration, whose macro_mw the virus rates must give")
    parser.add_argument("--access-mw", type=float, default=4.0, help="macro power at one access a cycle")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        centres, die = read_placement(args.layout, read_lef_sizes(args.lef))
        margin = settings["floorplan_margin"]
        core_top = margin + settings["core_height"]
        if abs(die[3] - die[1] - settings["core_height"] - 2 * margin) > 0.001:
            raise RuleError(f"die height {die[3] - die[1]:.3f} um is not the core of the settings plus margins")
        bands = []
        bottom = core_top
        for region, height in zip([name for name, _ in REGIONS[1:4]],
                                  ("band_north", "band_thread", "band_banks")):
            bottom -= settings[height]
            bands.append((region, bottom))
        voltage = settings["supply_voltage"]

        lines = ["Power of rlu_slice with each SRAM macro at %.3f mW per access a cycle" % args.access_mw, ""]
        lines.append("Cells take their own Liberty power at TT with the activity of the named run, and each")
        lines.append("macro takes the rule's figure at its own access rate in place of its Liberty power.")
        lines.append(f"Rails carry the same current, the total power over {voltage:.2f} V.")
        lines.append("")
        lines.append("Regions:")
        names = {"north": settings["band_north"], "thread": settings["band_thread"],
                 "banks": settings["band_banks"], "south": settings["band_south"]}
        for region, rule in REGIONS:
            lines.append(f"  {region:<22} {rule.format(**names)}")
        lines.append("")

        rates_by_workload = {}
        for name, table, access, log, run in args.workload:
            rates, window = read_access(Path(access))
            rates_by_workload[name] = rates
            regions, liberty_macro_mw = evaluate(read_table(Path(table)), rates, centres, bands, args.access_mw)
            annotated, pins = read_pins(Path(log))
            cells = sum(region["cells"] for region in regions.values())
            macros = sum(region["macros"] for region in regions.values())
            total = cells + macros
            lines.append(f"WORKLOAD {name}")
            lines.append(f"  cells: {run}")
            if annotated is None:
                lines.append(f"  pins in the power run: {pins} ({log})")
            else:
                lines.append(f"  pins annotated from the activity file: {annotated} of {pins}, "
                             f"{100.0 * annotated / pins:.2f}% ({log})")
            lines.append(f"  macros: {access}, window '{window[0]}' {window[1]:.1f} to {window[2]:.1f} ns, "
                         f"{window[3]} cycles")
            for master in (WAY_MASTER, BANK_MASTER):
                mine = [rate for rate in rates.values() if rate[0] == master]
                read = sum(rate[1] for rate in mine) / len(mine)
                write = sum(rate[2] for rate in mine) / len(mine)
                lines.append(f"  {master}: {read:.3f} reads and {write:.3f} writes a cycle on average, "
                             f"{args.access_mw * (read + write):.2f} mW each")
            lines.append("")
            lines.append(f"  {'region':<22} {'cells mW':>9} {'macros mW':>10} {'total mW':>9} {'share':>6}")
            for region, _ in REGIONS:
                values = regions[region]
                region_total = values["cells"] + values["macros"]
                lines.append(f"  {region:<22} {values['cells']:9.2f} {values['macros']:10.2f} "
                             f"{region_total:9.2f} {100.0 * region_total / total:5.1f}%")
            lines.append(f"  {'total':<22} {cells:9.2f} {macros:10.2f} {total:9.2f}")
            lines.append(f"  current per rail (VDD and VSS): {total / voltage:.1f} mA at {voltage:.2f} V")
            lines.append(f"  macros' own Liberty power, left out: {liberty_macro_mw:.2f} mW")
            lines.append("")

        if args.config:
            with open(args.config, "rb") as handle:
                config_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
            if "virus" not in rates_by_workload:
                raise RuleError("--config needs a workload named virus")
            for master in (WAY_MASTER, BANK_MASTER):
                if master not in config_mw:
                    raise RuleError(f"{args.config}: no macro_mw for {master}")
                mine = [rate for rate in rates_by_workload["virus"].values() if rate[0] == master]
                measured = args.access_mw * sum(rate[1] + rate[2] for rate in mine) / len(mine)
                if abs(measured - config_mw[master]) > 0.01:
                    raise RuleError(f"{master}: the virus rates give {measured:.3f} mW, "
                                    f"{args.config} holds {config_mw[master]}")
                lines.append(f"The virus rates give {measured:.3f} mW for each {master}, "
                             f"as macro_mw of {args.config} ({config_mw[master]}).")
    except (OSError, ValueError, RuleError) as error:
        print(f"power rule: {error}", file=sys.stderr)
        return 1

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
