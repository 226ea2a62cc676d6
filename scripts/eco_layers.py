#!/usr/bin/env python3
"""Compare the routed signal wiring of two DEF files of one design: the nets whose wiring
changed, and the metal and via layers that the changes lie on."""
import argparse
import re
import sys

STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)(.*?)(?=\s+NEW\s|\s*;\s*$|\s+\+\s)", re.S)
VIA_NAME = re.compile(r"^VIA(\d)(\d)$|^via(\d)_(\d)_", re.I)


def read_nets(path):
    """Wiring statements of each net in the NETS section."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_layers: {path} has no NETS section")
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        body = block.split("+ ROUTED", 1)
        statements = set()
        if len(body) == 2:
            wiring = "+ ROUTED" + body[1].split(";")[0] + " ;"
            for match in STATEMENT.finditer(wiring):
                statements.add(" ".join([match.group(1)] + match.group(2).split()))
        nets[name] = statements
    if not nets:
        sys.exit(f"eco_layers: no nets read from {path}")
    if not any(nets.values()):
        sys.exit(f"eco_layers: {path} has no routed net")
    return nets


def layers_of(statement):
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        match = VIA_NAME.match(word)
        if match:
            low, high = (match.group(1), match.group(2)) if match.group(1) else (match.group(3), match.group(4))
            layers.update({f"V{low}", f"M{high}"})
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    touched = {}
    for name in changed + added:
        for statement in start.get(name, set()) ^ final.get(name, set()):
            for layer in layers_of(statement):
                touched.setdefault(layer, set()).add(name)

    def order(layer):
        return (int(layer[1:]), layer[0] == "M")

    with open(args.report, "w") as report:
        report.write(f"nets in start {len(start)}, in final {len(final)}\n")
        report.write(f"nets added {len(added)}: {' '.join(added)}\n")
        report.write(f"nets removed {len(removed)}: {' '.join(removed)}\n")
        report.write(f"nets with changed wiring {len(changed)}: {' '.join(changed)}\n")
        for layer in sorted(touched, key=order):
            report.write(f"layer {layer}: {len(touched[layer])} nets\n")
        report.write(f"layers touched: {' '.join(sorted(touched, key=order))}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
