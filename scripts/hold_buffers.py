#!/usr/bin/env python3
"""Sorts the hold buffers of a routed layout by the class of path they sit on, from the records of scripts/hold_buffers.tcl."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

HEADER = ("layout", "parasitics", "corner", "constraints")
NUMBERS = ("slack", "launch", "capture", "hold", "crpr", "arrival", "buffer_delay", "buffers")
CLASSES = ("scan shift", "macro input", "macro output", "register to register", "port", "unknown")


class RecordError(Exception):
    pass


def read_records(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"{path}: {error.strerror}")
    header = {}
    fields = {}
    rows = {"buffer": [], "link": []}
    end = None
    for number, line in enumerate(lines, 1):
        words = line.split("\t") if "\t" in line else line.split()
        if not words or not words[0]:
            continue
        kind = words[0]
        if kind in HEADER and len(words) == 2:
            header[kind] = words[1]
        elif kind in ("buffer_fields", "link_fields"):
            fields[kind[:-7]] = words[1:]
        elif kind in rows:
            if kind not in fields or len(words) - 1 != len(fields[kind]):
                raise RecordError(f"{path}:{number}: {kind} line does not match its fields: {line}")
            row = dict(zip(fields[kind], words[1:]))
            if row["start_kind"] != "none":
                try:
                    for name in NUMBERS:
                        row[name] = float(row[name])
                    if kind == "buffer":
                        row["own_delay"] = float(row["own_delay"])
                except ValueError:
                    raise RecordError(f"{path}:{number}: unreadable figure: {line}")
            rows[kind].append(row)
        elif kind == "end" and len(words) == 3 and words[1].isdigit() and words[2].isdigit():
            end = (int(words[1]), int(words[2]))
        else:
            raise RecordError(f"{path}:{number}: unparsed line: {line}")
    missing = [name for name in HEADER if name not in header]
    if missing:
        raise RecordError(f"{path}: no {', '.join(missing)} line")
    if end is None:
        raise RecordError(f"{path}: no end line, the records are cut short")
    if end != (len(rows["buffer"]), len(rows["link"])):
        raise RecordError(f"{path}: {len(rows['buffer'])} buffers and {len(rows['link'])} links listed "
                          f"against {end[0]} and {end[1]} at the end")
    return header, rows["buffer"], rows["link"]


def path_class(row):
    start, end = row["start_kind"], row["end_kind"]
    if start == "none":
        return "unknown"
    if start == "port" or end == "port":
        return "port"
    if end == "macro":
        return "macro input"
    if start == "macro":
        return "macro output"
    if start == "register" and end == "register" and row["start_pin"] == "QN" and row["end_pin"] == "SI":
        return "scan shift"
    if start == "register" and end in ("register", "clock_gate"):
        return "register to register"
    return "unknown"


def origin(name):
    """Hold repair names its buffers hold*, port buffering input* and output*."""
    prefix = re.match(r"[a-z_]+", name)
    prefix = prefix.group(0) if prefix else name
    if prefix == "hold":
        return "repair"
    if prefix in ("input", "output"):
        return "port"
    return "other"


def port_group(row):
    name = row["start"] if row["start_kind"] == "port" else row["end"]
    direction = "in" if row["start_kind"] == "port" else "out"
    base = re.sub(r"\[\d+\]$", "", name)
    return f"{base} ({direction})"


def macro_group(row):
    pin = row["end_pin"] if row["end_kind"] == "macro" else row["start_pin"]
    return re.sub(r"\[\d+\]$", "", pin)


def mean(values):
    values = list(values)
    return statistics.fmean(values) if values else float("nan")


def removable(buffers, margin):
    """Buffers that could go from each path, smallest first, keeping the margin at this corner."""
    by_path = defaultdict(list)
    for row in buffers:
        by_path[(row["start"], row["end"])].append(row)
    count = 0
    for rows in by_path.values():
        spare = rows[0]["slack"] - margin
        for row in sorted(rows, key=lambda item: item["own_delay"]):
            if row["own_delay"] > spare:
                break
            spare -= row["own_delay"]
            count += 1
    return count


def class_table(buffers, margin):
    lines = [f"{'class':<22}{'buffers':>8}{'repair':>8}{'port':>6}{'other':>7}{'paths':>7}{'per path':>9}"
             f"{'skew':>7}{'crpr':>7}{'hold':>7}{'delay':>7}{'bare':>7}{'slack':>7}{'<0':>6}{'<margin':>8}{'spare':>7}"]
    by_class = defaultdict(list)
    for row in buffers:
        by_class[row["class"]].append(row)
    for name in CLASSES:
        rows = by_class.get(name, [])
        origins = Counter(origin(row["name"]) for row in rows)
        timed = [row for row in rows if row["start_kind"] != "none"]
        paths = {(row["start"], row["end"]): row for row in timed}
        if not paths:
            lines.append(f"{name:<22}{len(rows):>8}{origins['repair']:>8}{origins['port']:>6}{origins['other']:>7}"
                         f"{0:>7}")
            continue
        path_rows = list(paths.values())
        bare = [row["slack"] - row["buffer_delay"] for row in path_rows]
        lines.append(
            f"{name:<22}{len(rows):>8}{origins['repair']:>8}{origins['port']:>6}{origins['other']:>7}{len(paths):>7}"
            f"{len(timed) / len(paths):>9.2f}"
            f"{mean(row['capture'] - row['launch'] for row in path_rows):>7.1f}"
            f"{mean(row['crpr'] for row in path_rows):>7.1f}"
            f"{mean(row['hold'] for row in path_rows):>7.1f}"
            f"{mean(row['buffer_delay'] for row in path_rows):>7.1f}"
            f"{mean(bare):>7.1f}"
            f"{mean(row['slack'] for row in path_rows):>7.1f}"
            f"{sum(value < 0 for value in bare):>6}"
            f"{sum(0 <= value < margin for value in bare):>8}"
            f"{removable(timed, margin):>7}")
    return lines


def group_table(buffers, title, key):
    groups = defaultdict(list)
    for row in buffers:
        groups[key(row)].append(row)
    lines = [f"{title:<26}{'buffers':>8}{'repair':>8}{'port':>6}{'skew':>7}{'hold':>7}{'delay':>7}{'slack':>7}"]
    for name in sorted(groups, key=lambda item: -len(groups[item])):
        rows = groups[name]
        origins = Counter(origin(row["name"]) for row in rows)
        paths = list({(row["start"], row["end"]): row for row in rows}.values())
        lines.append(f"{name:<26}{len(rows):>8}{origins['repair']:>8}{origins['port']:>6}"
                     f"{mean(row['capture'] - row['launch'] for row in paths):>7.1f}"
                     f"{mean(row['hold'] for row in paths):>7.1f}"
                     f"{mean(row['buffer_delay'] for row in paths):>7.1f}"
                     f"{mean(row['slack'] for row in paths):>7.1f}")
    return lines


def chains(links):
    """Scan chains from their links, each from its scan_in port to its last flop."""
    following = {}
    firsts = []
    for row in links:
        if row["start_kind"] == "none":
            continue
        flop = row["end"].rsplit("/", 1)[0]
        if row["start_kind"] == "port":
            firsts.append(flop)
        else:
            following[row["start"].rsplit("/", 1)[0]] = flop
    found = []
    for first in firsts:
        chain = [first]
        while chain[-1] in following and len(chain) <= len(links):
            chain.append(following[chain[-1]])
        found.append(chain)
    return found


def link_table(links, margin):
    register_links = [row for row in links if row["start_kind"] == "register" and row["end_pin"] == "SI"]
    lines = [f"{'scan links':<22}{'links':>7}{'buffered':>9}{'buffers':>8}{'skew':>7}{'crpr':>7}{'hold':>7}"
             f"{'bare':>7}{'<margin':>8}"]
    summary = {}
    for label, same in (("same clock leaf", True), ("across clock leaves", False)):
        rows = [row for row in register_links if (row["start_leaf"] == row["end_leaf"]) == same]
        bare = [row["slack"] - row["buffer_delay"] for row in rows]
        buffers = sum(row["buffers"] for row in rows)
        summary[same] = (len(rows), buffers)
        lines.append(f"{label:<22}{len(rows):>7}{sum(row['buffers'] > 0 for row in rows):>9}{buffers:>8.0f}"
                     f"{mean(row['capture'] - row['launch'] for row in rows):>7.1f}"
                     f"{mean(row['crpr'] for row in rows):>7.1f}{mean(row['hold'] for row in rows):>7.1f}"
                     f"{mean(bare):>7.1f}{sum(value < margin for value in bare):>8}")

    leaf = {}
    for row in links:
        if row["start_kind"] != "none":
            leaf[row["end"].rsplit("/", 1)[0]] = row["end_leaf"]
    found = chains(links)
    crossings = sum(len({leaf[flop] for flop in chain}) - 1 for chain in found)
    same_links, same_buffers = summary[True]
    cross_links, cross_buffers = summary[False]
    per_cross = cross_buffers / cross_links if cross_links else 0.0
    per_same = same_buffers / same_links if same_links else 0.0
    flops = sum(len(chain) for chain in found)
    expected = crossings * per_cross + (flops - len(found) - crossings) * per_same
    lines.append("")
    lines.append(f"chains {len(found)}, flops {flops}, leaf crossings now {cross_links}, "
                 f"fewest with each chain ordered leaf by leaf {crossings}")
    lines.append(f"scan hold buffers now {same_buffers + cross_buffers:.0f}, expected with that order "
                 f"{expected:.0f} ({per_cross:.2f} a crossing, {per_same:.4f} a link within a leaf)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("records", help="records of scripts/hold_buffers.tcl")
    parser.add_argument("--report", required=True, help="table to write")
    parser.add_argument("--margin-ps", type=float, required=True, help="hold margin of the repair at this corner")
    parser.add_argument("--max-unknown-pct", type=float, default=1.0,
                        help="largest share of hold buffers that may stay unclassified")
    parser.add_argument("--max-buffers", type=int, help="most hold buffers in all")
    parser.add_argument("--max-group", nargs=2, action="append", default=[], metavar=("GROUP", "COUNT"),
                        help="most hold buffers of one port group, as the port table names it")
    parser.add_argument("--open-group", action="append", default=[], metavar="GROUP",
                        help="a port group whose bound is an open item: a miss is reported, a pass fails")
    parser.add_argument("--open-total", action="store_true",
                        help="the bound on all hold buffers is an open item: a miss is reported, a pass fails")
    options = parser.parse_args()

    try:
        header, buffers, links = read_records(options.records)
    except RecordError as error:
        print(f"hold buffers: {error}", file=sys.stderr)
        return 1
    if not buffers:
        print(f"hold buffers: {options.records} lists no hold buffer", file=sys.stderr)
        return 1
    for row in buffers:
        row["class"] = path_class(row)

    counts = Counter(row["class"] for row in buffers)
    unknown_pct = 100.0 * counts["unknown"] / len(buffers)
    timed = [row for row in buffers if row["start_kind"] != "none"]

    lines = [f"{name} {header[name]}" for name in HEADER]
    lines.append(f"hold buffers {len(buffers)}, hold repair's own {sum(origin(row['name']) == 'repair' for row in buffers)}")
    lines.append("")
    lines.append("Times in ps over distinct worst paths. skew is the capture clock's late arrival less the launch")
    lines.append("clock's early one, bare the slack less the hold buffers' delay, spare the buffers that could go")
    lines.append(f"while every path keeps {options.margin_ps:.0f} ps.")
    lines.append("")
    lines.extend(class_table(buffers, options.margin_ps))
    lines.append("")
    lines.extend(group_table([row for row in timed if row["class"] == "port"], "port", port_group))
    lines.append("")
    lines.extend(group_table([row for row in timed if row["class"] in ("macro input", "macro output")],
                             "macro pin", macro_group))
    lines.append("")
    lines.extend(link_table(links, options.margin_ps))
    lines.append("")
    for row in buffers:
        if row["class"] == "unknown":
            lines.append(f"unclassified {row['name']} {row['master']} {row['start']} -> {row['end']}")
    verdict = unknown_pct <= options.max_unknown_pct
    lines.append(f"unclassified {counts['unknown']} ({unknown_pct:.2f}%, bound {options.max_unknown_pct:.2f}%)")
    misses = []

    # A bound listed as open reports its miss, and fails once it is met.
    def bound(label, count, most, listed_open):
        lines.append(f"{label} {count} (bound {most}{', an open item' if listed_open else ''})")
        if listed_open and count <= most:
            misses.append(f"{label}: {count}, within the bound of {most}, but listed as open")
        elif not listed_open and count > most:
            misses.append(f"{count} {label}, over {most}")

    if options.max_buffers is not None:
        bound("hold buffers", len(buffers), options.max_buffers, options.open_total)
    groups = Counter(port_group(row) for row in timed if row["class"] == "port")
    for group, most in options.max_group:
        if not re.fullmatch(r"\S+ \((in|out)\)", group):
            print(f"hold buffers: '{group}' names no port group, such as 'bus_in (in)'", file=sys.stderr)
            return 1
        bound(f"hold buffers on {group}", groups[group], int(most), group in options.open_group)
    verdict = verdict and not misses
    lines.append("result " + ("PASS" if verdict else "FAIL"))

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unknown_pct > options.max_unknown_pct:
        print(f"hold buffers: {unknown_pct:.2f}% of the hold buffers are unclassified, over "
              f"{options.max_unknown_pct:.2f}%", file=sys.stderr)
    for miss in misses:
        print(f"hold buffers: {miss}", file=sys.stderr)
    if not verdict:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
