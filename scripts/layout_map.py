#!/usr/bin/env python3
"""Draws heat maps of the layout (routing congestion, static drop) with the macros outlined,
and names the worst spot of a drop map."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib

import numpy


def fail(message):
    raise SystemExit(f"layout_map: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        yield from handle


# LAYOUT
def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in read_lines(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no macro size in {' '.join(lefs)}")
    return sizes


def read_layout(path, sizes):
    """Die box and macro boxes in um, from the DEF's header and components."""
    units = die = None
    macros = []
    pending = None
    for line in read_lines(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if words[:1] == ["-"] and len(words) > 2 and words[2] in sizes:
            pending = (words[1].replace("\\", ""), words[2])
        if pending:
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master = pending
                width, height = sizes[master]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                macros.append((name, master, (x, y, x + width, y + height)))
                pending = None
    if die is None:
        fail(f"{path} has no DIEAREA")
    if not macros:
        fail(f"{path} places no macro of {', '.join(sorted(sizes))}")
    return die, macros


def macro_label(name):
    way = re.search(r"g_way\[(\d+)\]", name)
    if way:
        return f"cache way {way.group(1)}"
    bank = re.search(r"u_node_bank(\d+)", name)
    if bank:
        return f"node bank {bank.group(1)}"
    return name


# BLOCKS
# Cells are named by their place in the design hierarchy. Names without one were flattened
# by synthesis or added by the layout flow (buffers, hold cells, taps).
BLOCKS = [
    (r"u_lookup\.g_way\[(\d+)\]\.u_cache_way\.", "cache way {0}"),
    (r"u_node_bank(\d+)\.", "node bank {0}"),
    (r"u_lookup\.", "lookup pipeline"),
    (r"u_bank_sched\.", "bank scheduler and crossbar"),
    (r"u_walker\.g_lane\[(\d+)\]\.", "walker lane {0}"),
    (r"u_walker\.", "walker"),
    (r"u_bus_stage_([ab])\.", "bus stage {0}"),
    (r"u_ring_stop\.", "ring stop"),
    (r"u_ring_cmd\.", "ring command queues"),
    (r"u_ring_rst", "ring reset"),
    (r"u_threads\.g_thread\[(\d+)\]\.", "thread context {0}"),
    (r"u_threads\.", "thread contexts"),
    (r"u_rob\.g_quarter\[(\d+)\]\.", "reorder buffer quarter {0}"),
    (r"u_rob\.", "reorder buffer"),
    (r"u_root_table\.", "root table"),
    (r"u_sweeper\.", "sweeper"),
    (r"u_(core|port)_rst", "{0} reset"),
    (r"spare", "spare cells"),
    (r"clkbuf_.*ring_clk$", "ring_clk tree"),
    (r"clkbuf_", "clk tree"),
]


def block_of(name):
    for pattern, label in BLOCKS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "unnamed cells"


# PICTURE
ANCHORS = [(0.0, (40, 40, 150)), (0.25, (30, 140, 220)), (0.5, (40, 190, 90)),
           (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]


def colours(values):
    """Blue through green and yellow to red for values from 0 to 1."""
    values = numpy.clip(values, 0.0, 1.0)
    points = [anchor for anchor, _ in ANCHORS]
    return numpy.stack([numpy.interp(values, points, [colour[channel] for _, colour in ANCHORS])
                        for channel in range(3)], axis=-1).astype(numpy.uint8)


class Picture:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.pixels = numpy.zeros((self.height, self.width, 3), numpy.uint8)
        self.texts = []

    def point(self, x, y):
        column = int((x - self.die[0]) * self.scale)
        row = int((self.die[3] - y) * self.scale)
        return min(max(column, 0), self.width - 1), min(max(row, 0), self.height - 1)

    def field(self, grid, bounds, empty):
        """Fills the picture from a grid of values from 0 to 1 over bounds, NaN drawn as empty."""
        rows = numpy.clip(((self.die[3] - (numpy.arange(self.height) + 0.5) / self.scale - bounds[1])
                           / (bounds[3] - bounds[1]) * grid.shape[0]).astype(int), 0, grid.shape[0] - 1)
        columns = numpy.clip((((numpy.arange(self.width) + 0.5) / self.scale + self.die[0] - bounds[0])
                              / (bounds[2] - bounds[0]) * grid.shape[1]).astype(int), 0, grid.shape[1] - 1)
        values = grid[rows[:, None], columns[None, :]]
        self.pixels[:] = colours(numpy.nan_to_num(values))
        self.pixels[numpy.isnan(values)] = empty

    def box(self, box, colour, thickness=2, fill=None):
        left, top = self.point(box[0], box[3])
        right, bottom = self.point(box[2], box[1])
        if fill is not None:
            self.pixels[top:bottom + 1, left:right + 1] = fill
        for step in range(thickness):
            self.pixels[top + step, left:right + 1] = colour
            self.pixels[bottom - step, left:right + 1] = colour
            self.pixels[top:bottom + 1, left + step] = colour
            self.pixels[top:bottom + 1, right - step] = colour

    def ring(self, x, y, radius, colour, thickness=3):
        column, row = self.point(x, y)
        rows, columns = numpy.ogrid[:self.height, :self.width]
        distance = numpy.sqrt((rows - row) ** 2 + (columns - column) ** 2)
        self.pixels[(distance >= radius - thickness) & (distance <= radius)] = colour

    def text(self, x, y, words, colour="white", size=16, anchor="center"):
        column, row = self.point(x, y)
        self.texts.append((column, row, words, colour, size, anchor))

    def save(self, path, title, legend):
        """Writes the picture under a title band, with a colour bar and its labels on the right."""
        header, bar_width, margin, label_width = 40, 24, 16, 150
        height = self.height
        ramp = colours(numpy.linspace(1.0, 0.0, height - 2 * margin))
        canvas = numpy.zeros((header + height, self.width + bar_width + label_width + 2 * margin, 3), numpy.uint8)
        canvas[header:, :self.width] = self.pixels
        left = self.width + margin
        canvas[header + margin:header + height - margin, left:left + bar_width] = ramp[:, None, :]
        raw = path + ".ppm"
        with open(raw, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
            handle.write(canvas.tobytes())
        command = ["convert", raw, "-font", "DejaVu-Sans", "-gravity", "NorthWest"]
        for column, row, words, colour, size, anchor in self.texts:
            if anchor == "center":
                column = max(column - int(0.3 * size * len(words)), 0)
            command += ["-fill", colour, "-pointsize", str(size), "-annotate",
                        f"+{column}+{header + max(row - size // 2, 0)}", words]
        for fraction, words in legend:
            row = header + margin + int((1.0 - fraction) * (height - 2 * margin - 1))
            command += ["-fill", "white", "-pointsize", "15", "-annotate", f"+{left + bar_width + 6}+{row - 8}", words]
        command += ["-fill", "white", "-pointsize", "18", "-annotate", "+12+10", title, "PNG8:" + path]
        subprocess.run(command, check=True)
        os.remove(raw)


def outline_macros(picture, macros, colour=(255, 255, 255)):
    for name, _, box in macros:
        picture.box(box, colour)
        picture.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, macro_label(name))


# CONGESTION
def congestion(arguments):
    die, macros = read_layout(arguments.layout, macro_sizes(arguments.lef))
    cells = []
    with open(arguments.grid) as handle:
        for row in csv.DictReader(handle):
            cells.append([float(row[key]) for key in ("x0", "y0", "x1", "y1", "h_capacity", "h_usage",
                                                       "v_capacity", "v_usage")])
    if not cells:
        fail(f"{arguments.grid} has no gcells")
    cells = numpy.array(cells)
    xs = numpy.unique(cells[:, 0])
    ys = numpy.unique(cells[:, 1])
    grid = numpy.full((len(ys), len(xs)), numpy.nan)
    load = numpy.zeros(len(cells))
    for direction, (capacity, usage) in {"H": (4, 5), "V": (6, 7)}.items():
        ratio = numpy.divide(cells[:, usage], cells[:, capacity], out=numpy.zeros(len(cells)),
                             where=cells[:, capacity] > 0)
        load = numpy.maximum(load, ratio)
    grid[numpy.searchsorted(ys, cells[:, 1]), numpy.searchsorted(xs, cells[:, 0])] = load
    picture = Picture(die, arguments.width)
    picture.field(grid / arguments.full_scale, (xs[0], ys[0], cells[:, 2].max(), cells[:, 3].max()), (0, 0, 0))
    for x0, y0, x1, y1, *_ in cells[load > 1.0]:
        picture.ring((x0 + x1) / 2, (y0 + y1) / 2, 8, (255, 0, 255), thickness=2)
    outline_macros(picture, macros)
    over = int((load > 1.0).sum())
    title = (f"Global route usage over capacity, {os.path.basename(arguments.source)}: worst gcell "
             f"{100 * load.max():.0f}%, {over} of {len(cells)} over (magenta rings); blocked tracks over macros count as used")
    steps = [0.0, 0.25, 0.5, 0.75, 1.0]
    picture.save(arguments.png, title, [(step, f"{100 * step * arguments.full_scale:.0f}%") for step in steps])
    print(f"layout_map: {title}")


# DROP
def read_drop(path, net, supply, scale):
    nodes = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or [word.strip() for word in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} is not a voltage map (header {header})")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row[5])
                nodes.append((row[0].replace("\\", ""), float(row[3]), float(row[4]),
                              scale * 1e3 * (volts if net == "VSS" else supply - volts)))
            except (IndexError, ValueError):
                fail(f"{path} line {number} is not a node: {row}")
    if not nodes:
        fail(f"{path} has no nodes")
    return nodes


def feed_points(path, net):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    points = power.get("sources", {}).get(net)
    if not points:
        fail(f"{path} gives no [power] sources for {net}")
    return [(layer, float(x), float(y)) for layer, x, y in points]


def drop(arguments):
    die, macros = read_layout(arguments.layout, macro_sizes(arguments.lef))
    nodes = read_drop(arguments.voltage, arguments.net, arguments.supply, arguments.scale)
    feeds = feed_points(arguments.sources, arguments.net)
    drops = numpy.array([node[3] for node in nodes])
    xs = numpy.array([node[1] for node in nodes])
    ys = numpy.array([node[2] for node in nodes])

    # Every bin takes the worst node in it. Bins without a node outside the macros take the
    # worst of their neighbours, so the rows between the cell pins stay filled.
    bin_um = arguments.bin
    columns = int(math.ceil((die[2] - die[0]) / bin_um))
    rows = int(math.ceil((die[3] - die[1]) / bin_um))
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (numpy.clip(((ys - die[1]) / bin_um).astype(int), 0, rows - 1),
                            numpy.clip(((xs - die[0]) / bin_um).astype(int), 0, columns - 1)), drops)
    covered = numpy.zeros((rows, columns), bool)
    for _, _, box in macros:
        covered[int(box[1] / bin_um):int(math.ceil(box[3] / bin_um)), int(box[0] / bin_um):int(math.ceil(box[2] / bin_um))] = True
    for _ in range(3):
        empty = (grid < 0) & ~covered
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]
    top = arguments.full_scale or float(drops.max())
    field = numpy.where(grid < 0, numpy.nan, grid / top)
    picture = Picture(die, arguments.width)
    picture.field(field, die, (60, 60, 60))
    outline_macros(picture, macros)
    for _, x, y in feeds:
        picture.box((x - 0.6, y - 0.6, x + 0.6, y + 0.6), (255, 255, 255), thickness=1, fill=(255, 255, 255))

    worst = int(drops.argmax())
    name, x, y, value = nodes[worst]
    picture.ring(x, y, 18, (255, 0, 255))
    picture.text(x + 20 / picture.scale, y, f"worst {value:.2f} mV", colour="magenta", size=18, anchor="west")
    title = (f"{arguments.net} static drop, {arguments.label}: worst {value:.2f} mV at ({x:.1f}, {y:.1f}) um, "
             f"{arguments.net} feed points white")
    steps = [0.0, 0.25, 0.5, 0.75, 1.0]
    picture.save(arguments.png, title, [(step, f"{step * top:.2f} mV") for step in steps])

    # WORST SPOT
    # The cells within the radius are grouped by block and ranked by the worst drop of each.
    near = numpy.hypot(xs - x, ys - y) <= arguments.radius
    blocks = {}
    for index in numpy.nonzero(near)[0]:
        cell, _, _, value_there = nodes[index]
        entry = blocks.setdefault(block_of(cell), {"cells": set(), "worst": 0.0})
        entry["cells"].add(cell)
        entry["worst"] = max(entry["worst"], value_there)
    lines = [f"{arguments.net}, {arguments.label}, from {arguments.voltage}"
             + (f" with every drop times {arguments.scale:g}" if arguments.scale != 1.0 else ""),
             f"worst drop {value:.2f} mV ({100 * value / 1e3 / arguments.supply:.2f}% of {arguments.supply:.2f} V) "
             f"at ({x:.3f}, {y:.3f}) um, pin of {name} ({block_of(name)})",
             f"mean drop {drops.mean():.2f} mV over {len(nodes)} pins", ""]
    inside = [macro_label(macro) for macro, _, box in macros if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    gaps = sorted((math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), macro_label(macro))
                  for macro, _, box in macros)
    lines.append(f"inside macro: {', '.join(inside) or 'none'}; nearest macros: "
                 + ", ".join(f"{label} {gap:.1f} um" for gap, label in gaps[:2]))
    lines.append(f"cells within {arguments.radius:g} um, by block:")
    for label, entry in sorted(blocks.items(), key=lambda item: -item[1]["worst"]):
        lines.append(f"  {label:30s} {len(entry['cells']):5d} cells, worst {entry['worst']:.2f} mV")
    lines.append(f"nearest {arguments.net} feed points (layer, x, y, distance):")
    for layer, feed_x, feed_y in sorted(feeds, key=lambda feed: math.hypot(feed[1] - x, feed[2] - y))[:4]:
        lines.append(f"  {layer} ({feed_x:.3f}, {feed_y:.3f}) {math.hypot(feed_x - x, feed_y - y):.1f} um")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("congestion", "drop"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="layout", required=True, help="DEF of the layout, for the die and macros")
        command.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
        command.add_argument("--png", required=True)
        command.add_argument("--width", type=int, default=1600, help="map width in pixels")
    congestion_command = commands.choices["congestion"]
    congestion_command.add_argument("--grid", required=True, help="gcell table of scripts/congestion_grid.tcl")
    congestion_command.add_argument("--source", required=True, help="layout the table was read from, for the title")
    congestion_command.add_argument("--full-scale", type=float, default=1.0, help="usage over capacity drawn red")
    drop_command = commands.choices["drop"]
    drop_command.add_argument("--voltage", required=True, help="NET.voltage.csv of the drop analysis")
    drop_command.add_argument("--net", required=True, choices=["VDD", "VSS"])
    drop_command.add_argument("--supply", type=float, required=True, help="supply in V")
    drop_command.add_argument("--scale", type=float, default=1.0,
                              help="multiplies every drop, for a map solved at another power (the grid is linear)")
    drop_command.add_argument("--label", required=True, help="what the power is, for the title")
    drop_command.add_argument("--sources", required=True, help="TOML with the [power] sources of the net")
    drop_command.add_argument("--report", required=True, help="text report of the worst spot")
    drop_command.add_argument("--radius", type=float, default=4.0, help="um around the worst spot")
    drop_command.add_argument("--bin", type=float, default=0.5, help="map bin in um")
    drop_command.add_argument("--full-scale", type=float, help="drop in mV drawn red; default the worst")
    arguments = parser.parse_args()
    {"congestion": congestion, "drop": drop}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
