#!/usr/bin/env python3
"""Lists the side, layers and span of each interface's pins from the block's LEF abstract."""

import argparse
import fnmatch
import sys

# Interfaces in table order, each with the name patterns of its pins.
INTERFACES = (
    ("key", ("key_*",)),
    ("result", ("res_*",)),
    ("bus in", ("bus_in*",)),
    ("bus out", ("bus_out*",)),
    ("ring in", ("ring_in_*",)),
    ("ring out", ("ring_out_*",)),
    ("clocks", ("clk", "ring_clk")),
    ("resets", ("rst_n", "rst_ring_n")),
    ("scan", ("scan_*",)),
)
SIDES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")


class MapError(Exception):
    pass


def read_lef(path, macro_name):
    """Size, origin and pins of one macro: each pin as (use, [(layer, rect)])."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro_name
            continue
        if not inside:
            continue
        try:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise MapError(f"{path}:{number}: pin {pin} is given twice")
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                values = [float(value) for value in words[1:5]]
                pins[pin]["shapes"].append((layer, values))
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                inside = False
        except (IndexError, ValueError):
            raise MapError(f"{path}:{number}: unparsed line: {line.strip()}")
    if size is None:
        raise MapError(f"{path}: no macro {macro_name} with a SIZE")
    if not pins:
        raise MapError(f"{path}: macro {macro_name} has no pins")
    for name, pin in pins.items():
        pin["shapes"] = [(layer, [rect[0] - origin[0], rect[1] - origin[1], rect[2] - origin[0], rect[3] - origin[1]])
                         for layer, rect in pin["shapes"]]
    return size, pins


def interface_of(name):
    for interface, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return interface
    return None


# A pin sits on the one die edge that its shapes touch. Positions along the edge run from the
# south-west corner: x on the north and south edges, y on the east and west edges.
def place(name, shapes, size, tolerance):
    width, height = size
    sides = set()
    low = high = None
    for layer, (left, bottom, right, top) in shapes:
        touched = [side for side, hit in (("north", abs(top - height) <= tolerance),
                                          ("east", abs(right - width) <= tolerance),
                                          ("south", abs(bottom) <= tolerance),
                                          ("west", abs(left) <= tolerance)) if hit]
        if len(touched) != 1:
            raise MapError(f"pin {name}: a {layer} shape at ({left:g} {bottom:g} {right:g} {top:g}) "
                           f"touches {len(touched)} die edges, expected one")
        sides.add(touched[0])
        along = (left, right) if touched[0] in ("north", "south") else (bottom, top)
        low = along[0] if low is None else min(low, along[0])
        high = along[1] if high is None else max(high, along[1])
    if len(sides) != 1:
        raise MapError(f"pin {name}: shapes on {len(sides)} sides ({', '.join(sorted(sides))})")
    return sides.pop(), low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--macro", default="rlu_slice")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um, for a shape to touch an edge")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        size, pins = read_lef(arguments.lef, arguments.macro)
    except MapError as error:
        print(f"pin map: {error}", file=sys.stderr)
        return 1

    failures = []
    rows = {}
    named = set()
    supply = {}
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shapes")
            continue
        if pin["use"] in SUPPLY_USES:
            supply[name] = sorted({layer for layer, _ in pin["shapes"]})
            continue
        interface = interface_of(name)
        if interface is None:
            failures.append(f"pin {name} belongs to no interface")
            continue
        named.add(interface)
        try:
            side, low, high = place(name, pin["shapes"], size, arguments.tolerance)
        except MapError as error:
            failures.append(str(error))
            continue
        row = rows.setdefault((interface, side), {"pins": [], "layers": set(), "low": low, "high": high})
        row["pins"].append(name)
        row["layers"].update(layer for layer, _ in pin["shapes"])
        row["low"] = min(row["low"], low)
        row["high"] = max(row["high"], high)

    for interface, _ in INTERFACES:
        if interface not in named:
            failures.append(f"interface {interface} has no pins")
    if not supply:
        failures.append("no supply pins")

    with open(arguments.report, "w") as handle:
        handle.write(f"pin map of {arguments.macro} from {arguments.lef}\n")
        handle.write(f"die {size[0]:g} x {size[1]:g} um, positions from the south-west corner\n\n")
        handle.write(f"{'interface':<10}{'side':<7}{'pins':>5}  {'layers':<12}{'from_um':>9}{'to_um':>9}  names\n")
        for interface, _ in INTERFACES:
            for side in SIDES:
                row = rows.get((interface, side))
                if row:
                    layers = ",".join(sorted(row["layers"]))
                    names = " ".join(row["pins"]) if len(row["pins"]) <= 3 else ""
                    handle.write(f"{interface:<10}{side:<7}{len(row['pins']):>5}  {layers:<12}"
                                 f"{row['low']:>9.3f}{row['high']:>9.3f}  {names}".rstrip() + "\n")
        for name, layers in sorted(supply.items()):
            handle.write(f"supply {name} on {','.join(layers)}\n")
        for failure in failures:
            handle.write(f"FAIL: {failure}\n")
        handle.write(f"result {'FAIL' if failures else 'PASS'}\n")
    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
