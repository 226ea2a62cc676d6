#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

PASS_THROUGH = r"(BUF|INV|HB|CKINV)"  # single-input cells that a net may pass through
SPARE = re.compile(r"spare_(\d+)_(\w+)$")  # spare cells, by group and member, as the flow names them


class CheckError(Exception):
    pass


# SETTINGS
def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot evaluate {path} with tclsh: {error}")
    if result.returncode != 0:
        raise CheckError(f"{path} does not evaluate: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.split()


# LEF
def read_lef(path, cells):
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
            cells[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["width"], macro["height"] = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = {"direction": "", "xs": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["xs"].append((float(words[1]) + float(words[3])) / 2.0)
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in cells:
            macro = None
            pin = None


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "nets": {}, "special": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["dbu"] = int(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]

    for item in section("COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        layout["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
            "raw_x": int(placed.group(2)) if placed else None,
            "raw_y": int(placed.group(3)) if placed else None,
        }
    for item in section("PINS"):
        words = item.split()
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        layout["pins"][words[1]] = {
            "net": net.group(1) if net else words[1],
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
        }
    for item in section("NETS"):
        words = item.split()
        head = item.split("+")[0]
        terms = re.findall(r"\( (\S+) (\S+) \)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
        layout["nets"][words[1]] = {"terms": terms, "layers": layers}
    for item in section("SPECIALNETS"):
        words = item.split()
        use = re.search(r"\+ USE (\S+)", item)
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
        layout["special"][words[1]] = {"use": use.group(1) if use else "", "layers": layers}
    return layout


# CHECKS
class Checker:
    def __init__(self):
        self.results = []

    def check(self, group, condition, detail):
        self.results.append((group, bool(condition), detail))

    def failures(self):
        return [result for result in self.results if not result[1]]


def bounding_box(component, cell):
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b, margin=0.0005):
    """Boxes in um that share more than rounding."""
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def pin_side(cell, orient):
    """Side (W or E) on which the block's signal pins lie once placed."""
    xs = [x for name, pin in cell["pins"].items() if pin["direction"] in ("INPUT", "OUTPUT") for x in pin["xs"]]
    if not xs:
        raise CheckError("block has no signal pin shapes")
    west_in_lef = sum(xs) / len(xs) < cell["width"] / 2.0
    mirrored = orient in ("FN", "S")
    return "W" if west_in_lef != mirrored else "E"


def check_outline(checker, layout, settings):
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    target = float(settings["floorplan_aspect"])
    checker.check("outline", abs(aspect - target) <= 0.01 * target,
                  f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f} against {target}")


def core_box(layout, row_height):
    if not layout["rows"]:
        raise CheckError("the layout has no rows")
    return (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + row_height)


def check_utilization(checker, layout, cells, core, settings):
    cell_area = 0.0
    macro_area = 0.0
    tap_area = 0.0
    spare_area = 0.0
    for name, component in layout["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"{name}: no LEF for {component['master']}")
        area = cell["width"] * cell["height"]
        # Spare cells came after the freeze and, like the taps, are not the design's.
        if SPARE.match(name):
            spare_area += area
        elif cell["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" in cell["class"] or "ENDCAP" in cell["class"]:
            tap_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["floorplan_utilization"])
    tolerance = float(settings["floorplan_utilization_tolerance"])
    checker.check("utilization", abs(utilization - target) <= tolerance,
                  f"{100 * utilization:.2f}% (cells {cell_area:.1f}, macros {macro_area:.1f}, taps {tap_area:.1f}, "
                  f"spares {spare_area:.1f} um2 over {core_area:.1f}) against {100 * target:.0f} +- {100 * tolerance:.0f}%")


def check_macros(checker, layout, cells, core, settings):
    dbu = layout["dbu"]
    grid = round(0.001 * dbu)
    halo = float(settings["macro_halo"])
    ways = []
    banks = []
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in ("fakeregfile_128x64", "fakeram_256x64"):
            continue
        cell = cells[master]
        box = bounding_box(component, cell)
        checker.check("macros", component["status"] in ("FIXED", "FIRM", "PLACED"), f"{name} is {component['status']}")
        checker.check("macros", component["orient"] in ("N", "FN"), f"{name} orientation {component['orient']}")
        checker.check("macros", box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                      f"{name} inside the core")
        checker.check("macros", component["raw_x"] % grid == 0 and component["raw_y"] % grid == 0,
                      f"{name} on the manufacturing grid")
        entry = (box[0], name, box, pin_side(cell, component["orient"]))
        if master == "fakeregfile_128x64":
            checker.check("macros", fnmatch.fnmatch(name, "*u_cache_way*"), f"{name} is a cache way")
            ways.append(entry)
        else:
            checker.check("macros", fnmatch.fnmatch(name, "*u_node_bank*"), f"{name} is a node bank")
            banks.append(entry)
    checker.check("macros", len(ways) == 4 and len(banks) == 8, f"{len(ways)} cache ways and {len(banks)} node banks")

    # Facing pairs: sorted west to east, each west macro has its pins east and its partner west.
    for kind, group in (("cache ways", sorted(ways)), ("node banks", sorted(banks))):
        for west, east in zip(group[0::2], group[1::2]):
            checker.check("macros", west[3] == "E" and east[3] == "W",
                          f"{kind} {west[1]} and {east[1]} face each other ({west[3]}, {east[3]})")
    for _, name, box, _ in ways:
        checker.check("macros", core[3] - box[3] <= 0.1, f"{name} flush with the north core edge ({core[3] - box[3]:.3f} um)")
    if len(ways) == 4:
        centres = [(left[2][0] + right[2][2]) / 2.0 for left, right in zip(sorted(ways)[0::2], sorted(ways)[1::2])]
        pitch = float(settings["cache_pair_pitch"])
        checker.check("macros", abs((centres[1] - centres[0]) - pitch) <= 1.0,
                      f"cache pairs {centres[1] - centres[0]:.2f} um apart against {pitch}")
    bank_top = core[3] - float(settings["band_north"]) - float(settings["band_thread"])
    for _, name, box, _ in banks:
        checker.check("macros", box[3] <= bank_top + 0.1 and box[1] >= core[1] + float(settings["band_south"]) - 0.1,
                      f"{name} within the bank row")

    placed = ways + banks
    for i, first in enumerate(placed):
        for second in placed[i + 1:]:
            checker.check("macros", not overlap(first[2], second[2]), f"{first[1]} clear of {second[1]}")
    return [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for _, name, box, _ in placed]


def check_cells(checker, layout, cells, core, halos):
    outside = []
    in_halo = []
    unplaced = []
    for name, component in layout["components"].items():
        cell = cells[component["master"]]
        if cell["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        box = bounding_box(component, cell)
        if overlap(box, (-1e9, -1e9, core[0], 1e9)) or overlap(box, (core[2], -1e9, 1e9, 1e9)) \
                or overlap(box, (-1e9, -1e9, 1e9, core[1])) or overlap(box, (-1e9, core[3], 1e9, 1e9)):
            outside.append(name)
        for macro, halo in halos:
            if overlap(box, halo):
                in_halo.append(f"{name} in the halo of {macro}")
                break
    checker.check("keep-outs", not unplaced, f"{len(unplaced)} cells unplaced {unplaced[:3]}")
    checker.check("keep-outs", not outside, f"{len(outside)} cells outside the core {outside[:3]}")
    checker.check("keep-outs", not in_halo, f"{len(in_halo)} cells inside a macro halo {in_halo[:3]}")


def expected_side(port):
    rules = [
        ("key_*", "N", "west"), ("res_*", "N", "east"), ("clk", "N", None), ("rst_n", "N", None),
        ("bus_in*", "W", None), ("bus_out*", "E", None),
        ("ring_*", "S", None), ("rst_ring_n", "S", None), ("scan_*", "S", None),
    ]
    for pattern, side, half in rules:
        if fnmatch.fnmatchcase(port, pattern):
            return side, half
    return None, None


def check_pins(checker, layout, supply_layers):
    x0, y0, x1, y1 = layout["die"]
    centre = (x0 + x1) / 2.0
    wrong = []
    unknown = []
    for port, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, half = expected_side(port)
        if side is None:
            unknown.append(port)
            continue
        if pin["x"] is None:
            wrong.append(f"{port} unplaced")
            continue
        distances = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
        actual = min(distances, key=distances.get)
        if actual != side or distances[actual] > 1.0:
            wrong.append(f"{port} on {actual}, not {side}")
        elif half == "west" and pin["x"] >= centre or half == "east" and pin["x"] <= centre:
            wrong.append(f"{port} {'east' if half == 'west' else 'west'} of the centre")
        if set(pin["layers"]) & set(supply_layers):
            wrong.append(f"{port} on {pin['layers']}")
    checker.check("pins", not unknown, f"{len(unknown)} ports without a side rule {unknown[:3]}")
    checker.check("pins", not wrong, f"{len(wrong)} ports misplaced {wrong[:4]}")


def check_layers(checker, layout, settings):
    signal = tcl_list(settings["signal_layers"])
    supply = tcl_list(settings["supply_layers"])
    allowed = [f"M{level}" for level in range(1, 8)]
    checker.check("layers", len(signal) == 2 and signal[0] in allowed and signal[1] == "M7",
                  f"signal routing {'-'.join(signal)} within M1-M7 and up to M7")
    checker.check("layers", sorted(supply) == ["M8", "M9"], f"power-only layers {supply}")
    on_supply = [name for name, net in layout["nets"].items() if net["layers"] & set(supply)]
    checker.check("layers", not on_supply, f"{len(on_supply)} signal nets routed on {supply} {on_supply[:3]}")
    for name, net in layout["special"].items():
        if net["layers"] & set(supply):
            checker.check("layers", net["use"] in ("POWER", "GROUND"), f"special net {name} ({net['use']}) on {supply}")
    for name in ("VDD", "VSS"):
        net = layout["special"].get(name)
        checker.check("layers", net is not None and set(supply) <= net["layers"], f"{name} has straps on {supply}")
    return supply


def drivers_and_loads(layout, cells):
    """Maps each net to its driving (instance, pin) and each (instance, pin) to its net."""
    driver = {}
    net_of = {}
    for name, net in layout["nets"].items():
        for instance, pin in net["terms"]:
            net_of[(instance, pin)] = name
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[name] = ("PIN", pin)
                continue
            component = layout["components"].get(instance)
            cell = cells.get(component["master"]) if component else None
            if cell and cell["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[name] = (instance, pin)
    return driver, net_of


def clock_root(instance, pin, layout, cells, driver, net_of):
    for _ in range(64):
        net = net_of.get((instance, pin))
        if net is None or net not in driver:
            return None
        source, source_pin = driver[net]
        if source == "PIN":
            return source_pin
        master = layout["components"][source]["master"]
        if master.startswith("ICG"):
            instance, pin = source, "CLK"
        elif re.match(PASS_THROUGH, master):
            instance, pin = source, "A"
        else:
            return None
    return None


def crossing_source(flop, layout, driver, net_of, cells):
    """Clock of the register that drives a flop's D through buffers and inverters, if any."""
    instance, pin = flop, "D"
    for _ in range(8):
        net = net_of.get((instance, pin))
        if net is None or net not in driver or driver[net][0] == "PIN":
            return None
        source = driver[net][0]
        master = layout["components"][source]["master"]
        if master.startswith(("DFF", "SDF")):
            return clock_root(source, "CLK", layout, cells, driver, net_of)
        if not re.match(PASS_THROUGH, master):
            return None
        instance, pin = source, "A"
    return None


def check_scan(checker, layout, cells, settings):
    driver, net_of = drivers_and_loads(layout, cells)
    scan_flops = {name for name, component in layout["components"].items()
                  if component["master"].startswith("SDF") and not SPARE.match(name)}
    si_on_net = {}
    buffers_on_net = {}
    for (instance, pin), net in net_of.items():
        if pin == "SI" and instance in scan_flops:
            si_on_net.setdefault(net, []).append(instance)
        elif instance != "PIN" and pin == "A" and re.match(PASS_THROUGH, layout["components"][instance]["master"]):
            buffers_on_net.setdefault(net, []).append(instance)

    # Scan inputs reached from a net, also through the buffers and inverters that repair adds.
    def scan_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found += si_on_net.get(current, [])
            for buffer in buffers_on_net.get(current, []):
                output = net_of.get((buffer, "Y"))
                if output:
                    pending.append(output)
        return found, seen

    core_clock, ring_clock = tcl_list(settings["scan_clocks"])
    core_chains = int(settings["scan_chains_core"])
    ring_chain = int(settings["scan_chain_ring"])
    keep_out = tcl_list(settings["scan_keep_out"])
    stitched = set()
    for index in range(ring_chain + 1):
        expected_clock = ring_clock if index == ring_chain else core_clock
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        end = net_of.get(("PIN", f"scan_out[{index}]"))
        if start is None or end is None:
            checker.check("scan", False, f"chain {index}: scan_in or scan_out is unconnected")
            continue
        chain = []
        net = start
        broken = ""
        while True:
            loads, reached = scan_loads(net)
            if end in reached and not loads:
                break
            if len(loads) != 1:
                broken = f"net {net} feeds {len(loads)} scan inputs"
                break
            flop = loads[0]
            if flop in stitched:
                broken = f"{flop} is in two chains or a loop"
                break
            stitched.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
            if net is None:
                broken = f"{flop} QN is unconnected"
                break
        checker.check("scan", not broken and chain, f"chain {index}: {len(chain)} flops from scan_in to scan_out {broken}")
        clocks = {clock_root(flop, "CLK", layout, cells, driver, net_of) for flop in chain}
        checker.check("scan", clocks == {expected_clock}, f"chain {index}: clocked by {sorted(map(str, clocks))}")
        barred = [flop for flop in chain if any(fnmatch.fnmatchcase(flop.replace("\\", ""), pattern) for pattern in keep_out)]
        checker.check("scan", not barred, f"chain {index}: {len(barred)} kept-out flops {barred[:3]}")
        first_stages = [flop for flop in chain if crossing_source(flop, layout, driver, net_of, cells) not in (None, expected_clock)]
        checker.check("scan", not first_stages, f"chain {index}: {len(first_stages)} synchronizer first stages {first_stages[:3]}")
    unstitched = scan_flops - stitched
    checker.check("scan", not unstitched, f"{len(unstitched)} scan flops in no chain {sorted(unstitched)[:3]}")
    extra = [name for name in layout["pins"] if re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
             and int(re.fullmatch(r"scan_(in|out)\[(\d+)\]", name).group(2)) > ring_chain]
    checker.check("scan", not extra, f"{ring_chain + 1} chains, extra scan ports {extra[:3]}")


def check_spares(checker, layout, cells, core, settings):
    driver, net_of = drivers_and_loads(layout, cells)
    gates = tcl_list(settings["spare_gates"])
    clocks = tcl_list(settings["spare_flop_clocks"])
    expected = {name: master for name, master in zip(gates[0::2], gates[1::2])}
    expected.update({f"flop_{clock}": settings["spare_flop"] for clock in clocks})
    expected["tie"] = settings["spare_tie"]

    groups = {}
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, component)
    standard = [name for name, component in layout["components"].items()
                if component["master"] in cells and cells[component["master"]].get("class") != "BLOCK"]
    spare_count = sum(len(members) for members in groups.values())
    low, high = (float(value) for value in tcl_list(settings["spare_share"]))
    checker.check("spares", groups and low <= spare_count / max(len(standard), 1) <= high,
                  f"{len(groups)} groups, {spare_count} spare cells, {100.0 * spare_count / max(len(standard), 1):.2f}% of {len(standard)} cells")

    centres = []
    spare_flops = {}
    for index, members in sorted(groups.items()):
        masters = {member: component["master"] for member, (_, component) in members.items()}
        # Flops of the second clock stand only where that clock has registers.
        wanted = {member: master for member, master in expected.items()
                  if member in masters or member != f"flop_{clocks[-1]}"}
        checker.check("spares", masters == wanted, f"group {index}: members {sorted(masters.items()) if masters != wanted else 'complete'}")
        tie_net = net_of.get((members["tie"][0], "L")) if "tie" in members else None
        open_inputs = []
        for member, (name, component) in members.items():
            if member == "tie":
                continue
            for pin, properties in cells[component["master"]]["pins"].items():
                if properties.get("direction") == "INPUT" and pin != "CLK" and net_of.get((name, pin)) != tie_net:
                    open_inputs.append(f"{name}/{pin}")
        checker.check("spares", tie_net and not open_inputs, f"group {index}: inputs not on the group's tie {open_inputs[:3]}")
        for clock in clocks:
            flop = members.get(f"flop_{clock}")
            if flop:
                root = clock_root(flop[0], "CLK", layout, cells, driver, net_of)
                checker.check("spares", root == clock, f"group {index}: flop of {clock} clocked from {root}")
        for clock in clocks:
            flop = members.get(f"flop_{clock}")
            if flop and flop[1]["x"] is not None:
                spare_flops.setdefault(clock, []).append((flop[1]["x"], flop[1]["y"]))
        placed = [(component["x"], component["y"]) for _, component in members.values() if component["x"] is not None]
        if placed:
            centres.append((sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed)))

    # Groups in each band of the floorplan, the bands counted down from the core's north edge.
    bands = tcl_list(settings["spare_bands"])
    top = core[3]
    for name, height, least in zip(bands[0::3], bands[1::3], bands[2::3]):
        bottom = top - float(height)
        count = sum(1 for _, y in centres if bottom <= y < top)
        checker.check("spares", count >= int(least),
                      f"band {name} ({bottom:.1f} to {top:.1f} um): {count} groups, plan at least {least}")
        top = bottom
    checker.check("spares", abs(top - core[1]) <= 0.1,
                  f"the bands end {top - core[1]:.2f} um from the core's south edge")

    reach = float(settings["spare_reach"])
    registers = {}
    for name, component in layout["components"].items():
        if component["master"].startswith(("SDF", "DFF")) and not SPARE.match(name) and component["x"] is not None:
            clock = clock_root(name, "CLK", layout, cells, driver, net_of)
            registers.setdefault(clock, []).append((component["x"], component["y"]))
    for clock in clocks:
        farthest = max((min((((x - fx) ** 2 + (y - fy) ** 2) ** 0.5 for fx, fy in spare_flops.get(clock, [])),
                            default=float("inf")) for x, y in registers.get(clock, [])), default=float("inf"))
        checker.check("spares", farthest <= reach,
                      f"farthest {clock} register from a spare flop of its clock {farthest:.1f} um (reach {reach:.0f} um)")
    row_height = float(settings["row_height"])
    farthest = (0.0, None)
    for x_start, y, x_end in layout["rows"]:
        x = x_start
        while x <= x_end:
            distance = min((((x - cx) ** 2 + (y + row_height / 2 - cy) ** 2) ** 0.5 for cx, cy in centres), default=float("inf"))
            if distance > farthest[0]:
                farthest = (distance, (x, y))
            x += 2.0
    checker.check("spares", centres and farthest[0] <= reach,
                  f"farthest row point from a spare group {farthest[0]:.1f} um at {farthest[1]} (reach {reach:.0f} um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow settings (Tcl)")
    parser.add_argument("--report", help="write the results here as well")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(arguments.settings)
        platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
        cells = {}
        lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in tcl_list(settings["thresholds"])]
        lefs += [f"{platform}/lef/{macro}.lef" for macro in tcl_list(settings["macro_masters"])]
        for path in lefs:
            if not os.path.isfile(path):
                raise CheckError(f"missing LEF {path}")
            read_lef(path, cells)
        layout = read_def(arguments.layout)
        core = core_box(layout, float(settings["row_height"]))
        check_outline(checker, layout, settings)
        check_utilization(checker, layout, cells, core, settings)
        halos = check_macros(checker, layout, cells, core, settings)
        check_cells(checker, layout, cells, core, halos)
        supply = check_layers(checker, layout, settings)
        check_pins(checker, layout, supply)
        check_scan(checker, layout, cells, settings)
        check_spares(checker, layout, cells, core, settings)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2

    lines = [f"{'PASS' if ok else 'FAIL'} {group:12s} {detail}" for group, ok, detail in checker.results]
    failed = checker.failures()
    lines.append(f"check_floorplan: {len(checker.results)} checks, {len(failed)} failures")
    failing_groups = sorted({group for group, _, _ in failed})
    if failing_groups:
        lines.append("failing groups: " + " ".join(failing_groups))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    for line in lines:
        if not line.startswith("PASS"):
            print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
