#!/usr/bin/env python3
"""Delay at SS of the logic that a metal ECO chose from the spare cells, before it is routed."""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

LIBRARY_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Slews are 10 to 90%, so a single pole adds ln 9 times its Elmore constant.
SLEW_PER_ELMORE = math.log(9.0)


class BudgetError(Exception):
    pass


# SETTINGS
def tcl_setting(text, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.M)
    if not match:
        raise BudgetError(f"no setting {name} in the flow settings")
    return match.group(1)


def layer_rc(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise BudgetError(f"wire RC: {error}")
    layers = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        layers[layer] = (float(resistance), float(capacitance))
    for layer in ("M2", "M3"):
        if layer not in layers:
            raise BudgetError(f"no resistance and capacitance of {layer} in {path}")
    return layers


# LIBERTY
TOKEN = re.compile(r'(/\*.*?\*/)|"((?:[^"\\]|\\.)*)"|\\\n|\s+|([A-Za-z0-9_.+\-!*\[\]]+|[(){}:;,])|(.)', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, quoted, word, stray = match.groups()
        if stray is not None:
            raise BudgetError(f"Liberty: unexpected '{stray}' in '{text[max(0, match.start() - 40):match.end()]}'")
        if quoted is not None:
            yield quoted
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(stream, kind, args):
    group = Group(kind, args)
    for token in stream:
        if token == "}":
            return group
        name = token
        token = next(stream)
        if token == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token)
            group.attributes[name] = " ".join(value)
            continue
        if token != "(":
            raise BudgetError(f"unexpected '{token}' after '{name}' in {kind} {' '.join(args)}")
        values = []
        for token in stream:
            if token == ")":
                break
            if token != ",":
                values.append(token)
        token = next(stream)
        if token == "{":
            group.groups.append(parse_group(stream, name, values))
        elif token == ";":
            group.attributes[name] = values
        else:
            raise BudgetError(f"unexpected '{token}' after {name} ({', '.join(values)})")
    raise BudgetError(f"{kind} {' '.join(args)} is not closed")


class Library:
    def __init__(self, platform, corner):
        self.platform = platform
        self.corner = corner
        self.texts = {}
        self.cells = {}
        self.templates = {}

    def files(self, threshold):
        found = []
        for group in LIBRARY_GROUPS:
            # The flow reads the first of each group's files, in name order.
            matches = sorted((self.platform / "lib" / "NLDM").glob(
                f"asap7sc7p5t_{group}_{threshold}_{self.corner}_nldm_*.lib*"))
            if not matches:
                raise BudgetError(f"no {group} {threshold} {self.corner} library under {self.platform}")
            found.append(matches[0])
        return found

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.suffix == ".gz" else open
            try:
                with opener(path, "rt") as handle:
                    text = handle.read()
            except OSError as error:
                raise BudgetError(f"Liberty: {error}")
            # The kit's INVBUF libraries end each cell's area without a semicolon, which would swallow
            # the cell's pins, so the semicolon is put back first.
            text = re.sub(r"^(\s*area\s*:\s*[-\d.eE+]+)[ \t]*$", r"\1;", text, flags=re.M)
            self.texts[path] = text
            for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
                variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
                indices = [[float(value) for value in re.findall(r"[-\d.eE+]+", axis)]
                           for axis in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
                self.templates[(path, name)] = (variables, indices)
        return self.texts[path]

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        suffix = master.rsplit("_", 1)[-1]
        if suffix not in THRESHOLDS:
            raise BudgetError(f"cell {master}: no threshold suffix of the kit (_L, _R, _SL)")
        pattern = re.compile(rf'\bcell\s*\(\s*"?{re.escape(master)}"?\s*\)\s*\{{')
        for path in self.files(THRESHOLDS[suffix]):
            text = self.text(path)
            match = pattern.search(text)
            if match:
                stream = tokens(text[match.end():])
                cell = Cell(master, parse_group(stream, "cell", [master]), self, path)
                if not cell.pins:
                    raise BudgetError(f"cell {master}: no pins read from {path.name}")
                self.cells[master] = cell
                return cell
        raise BudgetError(f"cell {master} is not in the {THRESHOLDS[suffix]} {self.corner} libraries")


class Table:
    def __init__(self, group, library, path, where):
        template = group.args[0] if group.args else None
        variables, indices = library.templates.get((path, template), ([], []))
        explicit = [group.attributes.get(f"index_{axis}") for axis in (1, 2)]
        if all(explicit):
            indices = [[float(value) for value in re.findall(r"[-\d.eE+]+", " ".join(axis))] for axis in explicit]
        if len(indices) != 2 or len(variables) != 2:
            raise BudgetError(f"{where}: {group.kind} is not a two-axis table with a known template")
        if set(variables) != {"input_net_transition", "total_output_net_capacitance"}:
            raise BudgetError(f"{where}: {group.kind} is indexed by {', '.join(variables)}")
        values = [float(value) for value in re.findall(r"[-\d.eE+]+", " ".join(group.attributes.get("values", [])))]
        if len(values) != len(indices[0]) * len(indices[1]):
            raise BudgetError(f"{where}: {group.kind} has {len(values)} values for "
                              f"{len(indices[0])} x {len(indices[1])} points")
        self.slew_first = variables[0] == "input_net_transition"
        self.rows, self.columns = indices
        self.values = [values[row * len(self.columns):(row + 1) * len(self.columns)]
                       for row in range(len(self.rows))]

    def __call__(self, slew, load):
        row_value, column_value = (slew, load) if self.slew_first else (load, slew)
        row, row_weight = bracket(self.rows, row_value)
        column, column_weight = bracket(self.columns, column_value)
        corners = [self.values[row + i][column + j] for i in (0, 1) for j in (0, 1)]
        low = corners[0] + (corners[1] - corners[0]) * column_weight
        high = corners[2] + (corners[3] - corners[2]) * column_weight
        return low + (high - low) * row_weight


# Past either end of an axis the end segment is carried on, as timers do.
def bracket(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Arc:
    def __init__(self, related, sense, tables):
        self.related = related
        self.sense = sense
        self.tables = tables


class Cell:
    def __init__(self, master, group, library, path):
        self.master = master
        self.path = path
        self.pins = {}
        for pin in group.find("pin"):
            for name in pin.args:
                self.pins[name] = pin
        self.library = library

    def capacitance(self, pin_name):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise BudgetError(f"cell {self.master} has no pin {pin_name}")
        values = [float(pin.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                  if key in pin.attributes]
        if not values:
            raise BudgetError(f"pin {self.master}/{pin_name} has no capacitance")
        return max(values)

    def arcs(self, output, kinds=("combinational",)):
        pin = self.pins.get(output)
        if pin is None:
            raise BudgetError(f"cell {self.master} has no pin {output}")
        found = []
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in kinds:
                continue
            where = f"{self.master} {timing.attributes.get('related_pin', '?')} to {output}"
            tables = {}
            for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                groups = timing.find(name)
                if len(groups) != 1:
                    raise BudgetError(f"{where}: no {name} table")
                tables[name] = Table(groups[0], self.library, self.path, where)
            sense = timing.attributes.get("timing_sense", "non_unate")
            found.append(Arc(timing.attributes.get("related_pin", ""), sense, tables))
        return found


# WIRES
class Wire:
    def __init__(self, segments, rc):
        self.segments = segments                 # (layer, um), from the driver
        for layer, _ in segments:
            if layer not in rc:
                raise BudgetError(f"no resistance and capacitance of {layer}")
        self.rc = rc

    def length(self):
        return sum(length for _, length in self.segments)

    def capacitance(self):
        return sum(self.rc[layer][1] * length for layer, length in self.segments)

    def elmore(self, sink_ff):
        delay = 0.0
        downstream = sink_ff + self.capacitance()
        for layer, length in self.segments:
            resistance, capacitance = self.rc[layer]
            piece = capacitance * length
            downstream -= piece
            delay += resistance * length * (piece / 2.0 + downstream)
        return delay


# A hop of x on M2 and y on M3
def hop(rc, spacing):
    dx, dy = spacing
    segments = [(layer, length) for layer, length in (("M2", dx), ("M3", dy)) if length > 0]
    return Wire(segments, rc)


# TIMING
class Edge:
    def __init__(self, arrival, slew):
        self.arrival = arrival
        self.slew = slew


def gate(cell, output, inputs, load, related=None, causes=None):
    """Latest output edges when the latest input edge is taken on every arc of the cell, or on
    the arcs from the pins in related. causes, if given, gets the input edge behind each output edge."""
    result = {}
    for out in ("rise", "fall"):
        best = None
        cause = None
        for arc in cell.arcs(output):
            if related is not None and arc.related not in related:
                continue
            if arc.sense == "positive_unate":
                sources = [out]
            elif arc.sense == "negative_unate":
                sources = ["fall" if out == "rise" else "rise"]
            else:
                sources = ["rise", "fall"]
            for source in sources:
                edge = inputs[source]
                arrival = edge.arrival + arc.tables[f"cell_{out}"](edge.slew, load)
                slew = arc.tables[f"{out}_transition"](edge.slew, load)
                if best is None or arrival > best.arrival:
                    cause = source
                if best is None:
                    best = Edge(arrival, slew)
                else:
                    best = Edge(max(best.arrival, arrival), max(best.slew, slew))
        if best is None:
            raise BudgetError(f"cell {cell.master} has no arc to {output}")
        result[out] = best
        if causes is not None:
            causes[out] = cause
    return result


def delayed(edges, delay):
    return {out: Edge(edge.arrival + delay, math.hypot(edge.slew, SLEW_PER_ELMORE * delay))
            for out, edge in edges.items()}


def later(first, second):
    """The later arrival and the larger slew of each output edge, first None for none yet."""
    if first is None:
        return second
    return {out: Edge(max(first[out].arrival, second[out].arrival), max(first[out].slew, second[out].slew))
            for out in ("rise", "fall")}


# ECO LOGIC
# One line a pin, tab-separated: kind, net, instance, master, pin, x um, y um, last field.
#   driver    the pin driving the net; clock_slew_ps=S for a start register, inputs=PIN:NET,... for a gate
#   sink/end  an input pin that the ECO put on the net, the end pins being the ones predicted; last field -
#   old       an input pin that was on an existing net before the ECO and still is; last field -
#   existing  a net that was there before the ECO, load_ff=F as the timer saw it; other fields -
ECO_KINDS = ("driver", "sink", "end", "old", "existing")


class EcoPin:
    def __init__(self, line, kind, net, instance, master, pin, x, y):
        self.line = line
        self.kind = kind
        self.net = net
        self.instance = instance
        self.master = master
        self.pin = pin
        self.x = x
        self.y = y
        self.clock_slew = None                   # a start register
        self.inputs = {}                         # a gate, pin to net
        self.capacitance = 0.0

    def name(self):
        return f"{self.instance}/{self.pin}"


def eco_number(text, where, what):
    try:
        value = float(text)
    except ValueError:
        raise BudgetError(f"{where}: {what} '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise BudgetError(f"{where}: {what} {text} must be a finite number, 0 or more")
    return value


def eco_pin(library, record, direction, where):
    try:
        cell = library.cell(record.master)
    except BudgetError as error:
        raise BudgetError(f"{where}: {error}")
    pin = cell.pins.get(record.pin)
    if pin is None:
        raise BudgetError(f"{where}: cell {record.master} has no pin {record.pin}")
    if pin.attributes.get("direction") != direction:
        raise BudgetError(f"{where}: {record.master}/{record.pin} is not an {direction}")
    return cell


def read_eco(path, library):
    try:
        text = path.read_text()
    except OSError as error:
        raise BudgetError(f"ECO logic: {error}")

    # LINES
    records = []
    existing = {}
    for number, raw in enumerate(text.splitlines(), 1):
        if raw.startswith("#") or not raw.strip():
            continue
        where = f"{path}:{number}"
        fields = raw.split("\t")
        if len(fields) != 8:
            raise BudgetError(f"{where}: {len(fields)} tab-separated fields, not 8: '{raw}'")
        kind, net, instance, master, pin, x, y, last = fields
        if kind not in ECO_KINDS:
            raise BudgetError(f"{where}: kind '{kind}' is none of {', '.join(ECO_KINDS)}")
        if not net:
            raise BudgetError(f"{where}: no net name")
        if kind == "existing":
            if fields[2:7] != ["-"] * 5:
                raise BudgetError(f"{where}: an existing line has - in the instance to y fields")
            key, sep, value = last.partition("=")
            if key != "load_ff" or not sep:
                raise BudgetError(f"{where}: an existing line ends in load_ff=F, not '{last}'")
            if net in existing:
                raise BudgetError(f"{where}: net {net} already has an existing load, line {existing[net][0]}")
            existing[net] = (number, eco_number(value, where, "load_ff"))
            continue
        article = "an" if kind in ("end", "old") else "a"
        if not all((instance, master, pin)) or "-" in (instance, master, pin):
            raise BudgetError(f"{where}: {article} {kind} line names an instance, a master and a pin")
        record = EcoPin(number, kind, net, instance, master, pin,
                        eco_number(x, where, "x"), eco_number(y, where, "y"))
        if kind in ("sink", "end", "old"):
            if last != "-":
                raise BudgetError(f"{where}: {article} {kind} line ends in -, not '{last}'")
        elif last.startswith("clock_slew_ps="):
            record.clock_slew = eco_number(last.partition("=")[2], where, "clock_slew_ps")
        elif last.startswith("inputs="):
            for item in last.partition("=")[2].split(","):
                input_pin, sep, input_net = item.partition(":")
                if not sep or not input_pin or not input_net:
                    raise BudgetError(f"{where}: input '{item}' is not PIN:NET")
                if input_pin in record.inputs:
                    raise BudgetError(f"{where}: input pin {input_pin} is listed twice")
                record.inputs[input_pin] = input_net
        else:
            raise BudgetError(f"{where}: a driver line ends in clock_slew_ps=S or inputs=PIN:NET,..., "
                              f"not '{last}'")
        records.append(record)

    # CELLS AND PINS
    masters = {}
    drivers = {}
    sinks = {}
    olds = {}
    for record in records:
        where = f"{path}:{record.line}"
        cell = eco_pin(library, record, "output" if record.kind == "driver" else "input", where)
        seen = masters.setdefault(record.instance, record)
        if seen.master != record.master:
            raise BudgetError(f"{where}: {record.instance} is {record.master} here and {seen.master} "
                              f"on line {seen.line}")
        if record.kind == "driver":
            if record.net in drivers:
                raise BudgetError(f"{where}: net {record.net} has two drivers, lines {drivers[record.net].line} "
                                  f"and {record.line}")
            drivers[record.net] = record
            if record.clock_slew is not None:
                if not cell.arcs(record.pin, kinds=("rising_edge",)):
                    raise BudgetError(f"{where}: {record.master} has no clock arc to {record.pin}")
                continue
            related = {arc.related for arc in cell.arcs(record.pin)}
            for input_pin in record.inputs:
                if input_pin not in cell.pins:
                    raise BudgetError(f"{where}: cell {record.master} has no pin {input_pin}")
                if input_pin not in related:
                    raise BudgetError(f"{where}: {record.master} has no arc from {input_pin} to {record.pin}")
        else:
            key = (record.instance, record.pin)
            seen = sinks.get(key) or olds.get(key)
            if seen is not None:
                raise BudgetError(f"{where}: {record.name()} is already on line {seen.line} as {seen.kind}")
            record.capacitance = cell.capacitance(record.pin)
            (olds if record.kind == "old" else sinks)[key] = record

    # CONNECTIONS
    if not any(record.kind == "end" for record in records):
        raise BudgetError(f"{path}: no end line, so there is nothing to predict")
    for record in records:
        where = f"{path}:{record.line}"
        if record.net not in drivers:
            raise BudgetError(f"{where}: net {record.net} has no driver line")
        if record.kind == "old" and record.net not in existing:
            raise BudgetError(f"{where}: old pin {record.name()} is on net {record.net}, which has no existing line")
        for input_pin, input_net in record.inputs.items():
            if input_net not in drivers:
                raise BudgetError(f"{where}: net {input_net} at {record.instance}/{input_pin} has no driver line")
            sink = sinks.get((record.instance, input_pin)) or olds.get((record.instance, input_pin))
            if sink is not None and sink.net != input_net:
                raise BudgetError(f"{where}: {sink.name()} is on {input_net} here and on {sink.net} "
                                  f"on line {sink.line}")
            if sink is None and input_net not in existing:
                raise BudgetError(f"{where}: {record.instance}/{input_pin} on {input_net} has no sink line, "
                                  f"and {input_net} has no existing load to hold it")
    for (instance, pin), sink in list(sinks.items()) + list(olds.items()):
        for driver in drivers.values():
            if driver.instance != instance or driver.clock_slew is not None or pin in driver.inputs:
                continue
            if any(arc.related == pin for arc in library.cell(driver.master).arcs(driver.pin)):
                raise BudgetError(f"{path}:{sink.line}: {sink.name()} is on {sink.net} but not in the inputs "
                                  f"of line {driver.line}, which would take it as a constant")
    for net, (number, _) in existing.items():
        if net not in drivers:
            raise BudgetError(f"{path}:{number}: net {net} has no driver line")

    # ORDER
    order = []
    waiting = {net: set(driver.inputs.values()) for net, driver in drivers.items()}
    while waiting:
        ready = sorted(net for net, inputs in waiting.items() if not inputs & waiting.keys())
        if not ready:
            raise BudgetError(f"{path}: a loop through nets {', '.join(sorted(waiting))}")
        order += ready
        for net in ready:
            del waiting[net]
    return order, drivers, sinks, olds, existing


def start_edges(cell, output, clock_slew, load):
    edges = None
    for arc in cell.arcs(output, kinds=("rising_edge",)):
        found = {out: Edge(arc.tables[f"cell_{out}"](clock_slew, load),
                           arc.tables[f"{out}_transition"](clock_slew, load)) for out in ("rise", "fall")}
        edges = later(edges, found)
    return edges


# SPANNING TREES
def spanning_tree(points):
    """Parent of each point in Prim's rectilinear minimum spanning tree grown from points[0].
    Ties go to the lower index, so a tree depends only on the order of the lines."""
    parents = [None] * len(points)
    distance = [math.inf] * len(points)
    distance[0] = 0.0
    waiting = set(range(len(points)))
    while waiting:
        index = min(waiting, key=lambda item: (distance[item], item))
        waiting.remove(index)
        x, y = points[index]
        for other in waiting:
            length = abs(points[other][0] - x) + abs(points[other][1] - y)
            if length < distance[other]:
                distance[other] = length
                parents[other] = index
    return parents


def tree_wires(rc, points, parents):
    return [None if parent is None else
            hop(rc, (abs(point[0] - points[parent][0]), abs(point[1] - points[parent][1])))
            for point, parent in zip(points, parents)]


class NetTree:
    """A net's driver, old pins and ECO pins on one spanning tree, and the wire that the ECO pins add
    to the tree over the driver and the old pins alone."""

    def __init__(self, rc, driver, old, new):
        self.pins = [driver] + old + new
        points = [(pin.x, pin.y) for pin in self.pins]
        self.parents = spanning_tree(points)
        self.wires = tree_wires(rc, points, self.parents)
        before = tree_wires(rc, points[:1 + len(old)], spanning_tree(points[:1 + len(old)]))

        # A negative growth is not taken off the measured load, because the old wire as routed
        # need not follow the old tree.
        self.added_ff = max(0.0, sum(wire.capacitance() for wire in self.wires[1:])
                            - sum(wire.capacitance() for wire in before[1:]))
        self.added_um = max(0.0, sum(wire.length() for wire in self.wires[1:])
                            - sum(wire.length() for wire in before[1:]))

        # Elmore delay from the driver, each edge loaded by the pins and wire beyond it
        downstream = [pin.capacitance for pin in self.pins]
        downstream[0] = 0.0
        for index in self.leaves_first():
            parent = self.parents[index]
            if parent is not None:
                downstream[parent] += self.wires[index].capacitance() + downstream[index]
        self.delay = [0.0] * len(self.pins)
        self.length = [0.0] * len(self.pins)
        for index in reversed(self.leaves_first()):
            parent = self.parents[index]
            if parent is not None:
                self.delay[index] = self.delay[parent] + self.wires[index].elmore(downstream[index])
                self.length[index] = self.length[parent] + self.wires[index].length()

    def leaves_first(self):
        depth = [0] * len(self.pins)
        for index in range(1, len(self.pins)):
            parent = self.parents[index]
            while parent is not None:
                depth[index] += 1
                parent = self.parents[parent]
        return sorted(range(len(self.pins)), key=lambda index: (-depth[index], index))


def eco_timing(library, rc, order, drivers, sinks, olds, existing):
    nets = {}
    pins = {}                                    # (instance, pin) to (edges, wire ps), ECO and old pins
    causes = {}                                  # (net, edge) to (input pin, its net, its edge)
    for net in order:
        driver = drivers[net]
        cell = library.cell(driver.master)
        on_net = [sink for sink in sinks.values() if sink.net == net]
        old = [pin for pin in olds.values() if pin.net == net]
        tree = NetTree(rc, driver, old, on_net)
        load = existing.get(net, (0, 0.0))[1] + sum(sink.capacitance for sink in on_net) + tree.added_ff

        if driver.clock_slew is not None:
            edges = start_edges(cell, driver.pin, driver.clock_slew, load)
        else:
            edges = None
            for input_pin, input_net in sorted(driver.inputs.items()):
                arriving = pins[driver.instance, input_pin][0] if (driver.instance, input_pin) in pins \
                    else nets[input_net][1]
                senses = {}
                found = gate(cell, driver.pin, arriving, load, related={input_pin}, causes=senses)
                for out in ("rise", "fall"):
                    if edges is None or found[out].arrival > edges[out].arrival:
                        causes[net, out] = (input_pin, input_net, senses[out])
                edges = later(edges, found)
        farthest = max(tree.length[1 + len(old):], default=0.0)
        nets[net] = (load, edges, tree.added_um, farthest, len(on_net))

        for pin, delay in zip(tree.pins[1:], tree.delay[1:]):
            pins[pin.instance, pin.pin] = (delayed(edges, delay), delay)
    return nets, pins, causes


def latest(edges):
    return max(("rise", "fall"), key=lambda out: edges[out].arrival)


def eco_path(drivers, nets, pins, causes, end):
    edges, wire_ps = pins[end.instance, end.pin]
    out = latest(edges)
    rows = [(end.name(), end.master, wire_ps, None, out, edges[out])]
    net = end.net
    while True:
        driver = drivers[net]
        output = nets[net][1][out]
        if driver.clock_slew is not None:
            rows.append((f"{driver.instance}/{driver.pin}", driver.master, None, output.arrival, out, output))
            return driver, rows[::-1]
        input_pin, input_net, source = causes[net, out]
        if (driver.instance, input_pin) in pins:
            arriving, wire_ps = pins[driver.instance, input_pin]
        else:
            arriving, wire_ps = nets[input_net][1], 0.0
        rows.append((f"{driver.instance}/{input_pin}>{driver.pin}", driver.master, wire_ps,
                     output.arrival - arriving[source].arrival, out, output))
        net, out = input_net, source


def eco_report(path, library, rc, corner):
    order, drivers, sinks, olds, existing = read_eco(path, library)
    nets, pins, causes = eco_timing(library, rc, order, drivers, sinks, olds, existing)
    ends = [sink for sink in sinks.values() if sink.kind == "end"]
    paths = [(end,) + eco_path(drivers, nets, pins, causes, end) for end in sorted(ends, key=lambda record: record.line)]

    print(f"ECO logic of {path} at {corner}, gates from the kit's {corner} Liberty, before routing")
    for layer in ("M2", "M3"):
        print(f"  {layer}: {rc[layer][0] * 1000:.2f} ohm/um, {rc[layer][1]:.4f} fF/um (kit setRC.tcl)")
    print("  a net's load is its existing load plus the pins the ECO put on it and the wire they add to a")
    print("  rectilinear spanning tree (x on M2, y on M3) over the driver and the old pins; a pin's wire delay")
    print("  is Elmore along the whole tree; times are from the start registers' clock edge")
    print()

    net_width = max(len("net"), *(len(net) for net in order))
    pin_width = max(len("driver pin"), *(len(drivers[net].name()) for net in order))
    cell_width = max(len("cell"), *(len(record.master) for record in list(drivers.values()) + list(sinks.values())))
    print("Nets in timing order: driver's load, wire the ECO adds, tree path to its farthest ECO pin, and the")
    print("latest edge at the driver")
    print(f"  {'net':<{net_width}} {'driver pin':<{pin_width}} {'cell':<{cell_width}} {'old fF':>6} "
          f"{'pins':>4} {'load fF':>7} {'added um':>8} {'path um':>7} {'edge':>4} {'slew ps':>7} {'at ps':>7}")
    for net in order:
        load, edges, added, farthest, count = nets[net]
        out = latest(edges)
        old = f"{existing[net][1]:6.2f}" if net in existing else f"{'-':>6}"
        print(f"  {net:<{net_width}} {drivers[net].name():<{pin_width}} {drivers[net].master:<{cell_width}} "
              f"{old} {count:4d} {load:7.2f} {added:8.1f} {farthest:7.1f} {out:>4} {edges[out].slew:7.1f} "
              f"{edges[out].arrival:7.1f}")
    print()

    for end, start, rows in paths:
        step_width = max(len("step"), *(len(row[0]) for row in rows))
        print(f"Worst path to {end.name()} from the clock edge of {start.instance}: wire into each pin, "
              f"then the cell's arc")
        print(f"  {'step':<{step_width}} {'cell':<{cell_width}} {'wire ps':>7} {'gate ps':>7} {'edge':>4} "
              f"{'slew ps':>7} {'at ps':>7}")
        for step, master, wire_ps, gate_ps, out, edge in rows:
            wire_text = f"{wire_ps:7.1f}" if wire_ps is not None else f"{'':>7}"
            gate_text = f"{gate_ps:7.1f}" if gate_ps is not None else f"{'':>7}"
            print(f"  {step:<{step_width}} {master:<{cell_width}} {wire_text} {gate_text} {out:>4} "
                  f"{edge.slew:7.1f} {edge.arrival:7.1f}")
        print()

    # Several end pins give one path each; the last line names the latest.
    end, start, rows = max(paths, key=lambda item: item[2][-1][5].arrival)
    print(f"predicted: {end.name()} at {rows[-1][5].arrival:.1f} ps after the clock edge of {start.instance} "
          f"(clock-to-{start.pin} included)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco", type=Path, metavar="FILE",
                        help="the ECO stage's description of the nets of its change (budget.tsv)")
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7")
    args = parser.parse_args()

    try:
        corner = tcl_setting(args.settings.read_text(), "timing_corner")
        rc = layer_rc(args.platform / "setRC.tcl")
        return eco_report(args.eco, Library(args.platform, corner), rc, corner)
    except (OSError, BudgetError) as error:
        print(f"spare budget: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
