#!/usr/bin/env python3
"""Excerpt of the worst setup and hold paths of a sign-off run's timing reports, with the stage that dominates each."""

import argparse
import re
import sys

# Each report line folds the wire into the stage that it drives, so repeaters stand for wire.
STAGES = ("macro clock-to-output", "register clock-to-output", "port budget", "repeaters and wire", "cell chain")
REPEATER = re.compile(r"^(BUF|HB|INV)")


class ReportError(Exception):
    pass


def numbers_and_text(line):
    words = line.split()
    numbers = []
    for word in words:
        try:
            numbers.append(float(word))
        except ValueError:
            break
    return numbers, " ".join(words[len(numbers):])


def pin_and_master(text):
    match = re.match(r"^[\^v]\s+(\S+)\s+\((\S+)\)$", text)
    return (match.group(1), match.group(2)) if match else (None, None)


def is_macro(master):
    return master is not None and "_ASAP7_" not in master and master not in ("in", "out")


def read_paths(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise ReportError(f"{path}: no path found")
    return [read_path(path, block) for block in blocks]


def read_path(path, block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    kind = re.search(r"^Path Type: (max|min)$", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and kind and slack):
        raise ReportError(f"{path}: a path without start, end, group, type or slack: {block[:120]!r}")
    start, end = start.group(1), end.group(1)

    lines = block.splitlines()
    arrival_at = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_at is None:
        raise ReportError(f"{path}: path {start} -> {end} has no data arrival time")

    # The data path starts at the launching clock pin, or at the port's external delay.
    data_from = None
    for index, line in enumerate(lines[:arrival_at]):
        numbers, text = numbers_and_text(line)
        pin, _ = pin_and_master(text)
        if text == "input external delay" or (pin is not None and (pin == start or pin.rsplit("/", 1)[0] == start)):
            data_from = index
            break
    if data_from is None:
        raise ReportError(f"{path}: path {start} -> {end}: no line of its startpoint")

    shares = dict.fromkeys(STAGES, 0.0)
    launch = None
    stages = 0
    largest = (0.0, "")
    end_pin = end
    for position, line in enumerate(lines[data_from:arrival_at]):
        numbers, text = numbers_and_text(line)
        if len(numbers) < 2:
            continue
        delay, time = numbers[-2], numbers[-1]
        pin, master = pin_and_master(text)
        if text == "input external delay":
            shares["port budget"] += delay
            launch = time - delay
            continue
        if position == 0:
            launch = time
            continue
        if pin is None:
            if text.endswith("(in)"):
                shares["repeaters and wire"] += delay
                continue
            raise ReportError(f"{path}: unparsed line in {start} -> {end}: {line}")
        if pin.rsplit("/", 1)[0] == start and is_macro(master):
            stage = "macro clock-to-output"
        elif pin.rsplit("/", 1)[0] == start:
            stage = "register clock-to-output"
        elif len(numbers) < 5 or REPEATER.match(master or "") or master == "out":
            stage = "repeaters and wire"
        else:
            stage = "cell chain"
            stages += 1
        shares[stage] += delay
        end_pin = pin
        if delay > largest[0]:
            largest = (delay, f"{pin} ({master})")

    required = {}
    edge = None
    capture = None
    for line in lines[arrival_at + 1:]:
        numbers, text = numbers_and_text(line)
        if len(numbers) < 2:
            continue
        if edge is None and text.startswith("clock ") and text.endswith("edge)"):
            edge = numbers[-1]
        for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                     "library hold time", "output external delay", "max_delay", "min_delay"):
            if text == name:
                required[name] = numbers[-2]
        pin, master = pin_and_master(text)
        if pin is not None and (pin == end or pin.rsplit("/", 1)[0] == end.rsplit("/", 1)[0]):
            capture = numbers[-1]
        if text == "data required time":
            break
    skew = None
    if capture is not None and edge is not None and launch is not None:
        skew = (capture - edge) - launch
    if "output external delay" in required:
        shares["port budget"] += abs(required["output external delay"])

    total = sum(shares.values())
    dominant = max(STAGES, key=lambda name: shares[name])
    return {"start": start, "end": end_pin, "group": group.group(1), "type": kind.group(1),
            "slack": float(slack.group(1)), "shares": shares, "total": total, "dominant": dominant,
            "stages": stages, "largest": largest, "required": required, "skew": skew}


def limit_text(item):
    shares, required = item["shares"], item["required"]
    if item["dominant"] == "macro clock-to-output":
        text = f"macro read {1000 * shares['macro clock-to-output']:.0f} ps, then {item['stages']} cells"
    elif item["dominant"] == "register clock-to-output":
        text = f"clock-to-output {1000 * shares['register clock-to-output']:.0f} ps, {item['stages']} cells"
    elif item["dominant"] == "port budget":
        text = f"external delay {1000 * shares['port budget']:.0f} ps"
    elif item["dominant"] == "repeaters and wire":
        text = f"repeaters and wire {1000 * shares['repeaters and wire']:.0f} ps"
    else:
        text = f"{item['stages']} logic cells {1000 * shares['cell chain']:.0f} ps"
        if shares["macro clock-to-output"]:
            text += f" after a macro read of {1000 * shares['macro clock-to-output']:.0f} ps"
    check = required.get("library setup time", required.get("library hold time"))
    if check is not None:
        text += f", check {1000 * abs(check):.0f} ps"
    if "max_delay" in required:
        text += f", max delay {1000 * required['max_delay']:.0f} ps"
    if item["skew"] is not None:
        text += f", capture clock {1000 * item['skew']:+.0f} ps"
    if "clock reconvergence pessimism" in required:
        text += f" (crpr {1000 * abs(required['clock reconvergence pessimism']):.0f})"
    return text


def excerpt(title, items, count):
    worst = sorted(items, key=lambda item: item["slack"])[:count]
    lines = [title]
    for item in worst:
        share = item["shares"][item["dominant"]] / item["total"] if item["total"] else 0.0
        lines.append(f"  {1000 * item['slack']:6.1f} ps  {item['start']} -> {item['end']}")
        lines.append(f"             {item['dominant']} {100 * share:.0f}% of {1000 * item['total']:.0f} ps; "
                     f"{limit_text(item)}")
    return lines, len(worst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the sign-off run's timing folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True, help="excerpt to write")
    options = parser.parse_args()

    lines = []
    try:
        for corner, report, kind in (("SS", "setup.rpt", "setup"), ("FF", "hold.rpt", "hold")):
            path = f"{options.timing}/{options.mode}/{corner}/{report}"
            items = read_paths(path)
            wanted = "max" if kind == "setup" else "min"
            wrong = [item for item in items if item["type"] != wanted]
            if wrong:
                raise ReportError(f"{path}: {len(wrong)} paths of type {wrong[0]['type']}, expected {wanted}")
            block, found = excerpt(f"{kind} {options.mode} {corner} ({path})", items, options.count)
            if found < options.count:
                raise ReportError(f"{path}: {found} paths, {options.count} asked for")
            lines.extend(block)
    except ReportError as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
