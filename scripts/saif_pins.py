#!/usr/bin/env python3
"""Turns a simulator's SAIF file of the slice's nets into one that names every cell pin."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_verilog  # noqa: E402

TOKEN = re.compile(r"\s*(?:(\()|(\))|\"((?:[^\"\\]|\\.)*)\"|([^\s()\"]+))")
STATES = ("T0", "T1", "TX", "TZ", "TB", "TC", "IG")


class SaifError(Exception):
    pass


def tree(text):
    """Nested lists of the file's parenthesised groups."""
    stack = [[]]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise SaifError(f"cannot read '{text[position:position + 40]}'")
            break
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            if len(stack) < 2:
                raise SaifError("unbalanced ')'")
            group = stack.pop()
            stack[-1].append(group)
        elif match.group(3) is not None:
            stack[-1].append(match.group(3))
        else:
            stack[-1].append(match.group(4))
    if len(stack) != 1 or len(stack[0]) != 1:
        raise SaifError("unbalanced '('")
    return stack[0][0]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_$.\[\]\\])", r"\\\1", name).replace("[", r"\[").replace("]", r"\]")


def durations(group):
    values = {}
    for item in group[1:]:
        if not isinstance(item, list) or len(item) != 2 or item[0] not in STATES or not item[1].isdigit():
            raise SaifError(f"net {group[0]}: cannot read {item}")
        values[item[0]] = int(item[1])
    if "T0" not in values or "T1" not in values or "TC" not in values:
        raise SaifError(f"net {group[0]}: T0, T1 or TC missing")
    return values


def read_saif(path, scope):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        root = tree(handle.read())
    if not root or root[0] != "SAIFILE":
        raise SaifError(f"{path}: not a SAIF file")
    header = {}
    instance = None
    for item in root[1:]:
        if not isinstance(item, list) or not item:
            raise SaifError(f"{path}: cannot read {item}")
        if item[0] == "INSTANCE":
            instance = item
        else:
            header[item[0]] = item[1:]
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise SaifError(f"{path}: no {key}")

    path_names = scope.split("/")
    for depth, name in enumerate(path_names):
        if instance is None or plain(instance[1]) != name:
            raise SaifError(f"{path}: no instance {'/'.join(path_names[:depth + 1])}")
        if depth + 1 < len(path_names):
            children = [item for item in instance[2:] if item[0] == "INSTANCE" and plain(item[1]) == path_names[depth + 1]]
            instance = children[0] if children else None
    nets = {}
    for item in instance[2:]:
        if item[0] == "NET":
            for group in item[1:]:
                nets[plain(group[0])] = durations(group)
    if not nets:
        raise SaifError(f"{path}: no nets under {scope}")
    return header, nets


def record(name, values):
    states = " ".join(f"({state} {values[state]})" for state in STATES if state in values)
    return f"({saif_name(name)} {states})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", type=Path, required=True, help="the simulator's SAIF file of nets")
    parser.add_argument("--scope", required=True, help="instance path of the slice in it, parts split by /")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="rlu_slice", help="instance name of the slice in the output")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        header, nets = read_saif(args.saif, args.scope)
        module = read_verilog(args.netlist)
    except (OSError, SaifError, NetlistError) as error:
        print(f"saif pins: {error}", file=sys.stderr)
        return 1

    duration = int(header["DURATION"][0])
    # CONSTANT PINS
    # Tie cells drive every constant in the final netlist, so a literal on a pin is rare and
    # gets a fixed level with no toggles.
    constant = {"1'b0": {"T0": duration, "T1": 0, "TX": 0, "TC": 0},
                "1'b1": {"T0": 0, "T1": duration, "TX": 0, "TC": 0}}

    lines = []
    pins = 0
    missing = []
    unknown = 0
    for instance in module.instances:
        entries = []
        for pin, bits in instance.pins.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                if bit is None:
                    continue
                key = bit.lstrip("\\")
                values = constant.get(key) or nets.get(key)
                if values is None:
                    missing.append(f"{instance.name.lstrip(chr(92))}/{pin_bit} on {key}")
                    continue
                if values.get("TX", 0):
                    unknown += 1
                entries.append(record(pin_bit, values))
                pins += 1
        if entries:
            lines.append(f"(INSTANCE {saif_name(instance.name.lstrip(chr(92)))}\n(NET\n" + "\n".join(entries) + "\n)\n)")

    if missing:
        print(f"saif pins: {len(missing)} pins on nets that {args.saif} does not hold, first {missing[0]}",
              file=sys.stderr)
        return 1

    top_nets = "\n".join(record(name, values) for name, values in sorted(nets.items()))
    text = "\n".join([
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{args.top}")',
        '(PROGRAM_NAME "saif_pins.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {' '.join(header['TIMESCALE'])})",
        f"(DURATION {duration})",
        f"(INSTANCE {args.top}",
        "(NET",
        top_nets,
        ")",
        *lines,
        ")",
        ")",
        "",
    ])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    opener = gzip.open if args.out.suffix == ".gz" else open
    with opener(args.out, "wt") as handle:
        handle.write(text)
    print(f"saif pins: {len(nets)} nets, {pins} pins of {len(module.instances)} instances, "
          f"{unknown} pins unknown for part of the window, duration {duration}, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
