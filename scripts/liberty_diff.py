#!/usr/bin/env python3
"""Compare two timing models of one block: the cell area and, for each pin and arc, the
largest change of a table value at the index points that both models share."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def numbers(text):
    return [float(number) for number in NUMBER.findall(text)]


def read_model(path):
    """Points of each table, keyed by pin, related pin, timing type and table name. A point is
    keyed by its index values, since the writer chooses each table's indices."""
    tables = {}
    area = None
    pin = related = kind = None
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        templates[name] = [numbers(axis) for axis in re.findall(r"index_\d\s*\(([^)]*)\)", body)]
    statement = re.compile(r'\b(pin|related_pin|timing_type|area)\s*(?:\(\s*"?([^")]*)"?\s*\)|:\s*"?([^;"]*)"?\s*;)'
                           r'|\b(\w+)\s*\(\s*"?([\w.]*)"?\s*\)\s*\{((?:\s*index_\d\s*\([^)]*\)\s*;)*)\s*values\s*\(([^)]*)\)',
                           re.S)
    for match in statement.finditer(text):
        key, value_a, value_b, table, template, indices, values = match.groups()
        value = (value_a if value_a is not None else value_b or "").strip()
        if key == "area" and pin is None:
            area = float(value)
        elif key == "pin":
            pin, related, kind = value, None, None
        elif key == "related_pin":
            related = value
        elif key == "timing_type":
            kind = value
        elif table:
            axes = [numbers(axis) for axis in re.findall(r"index_\d\s*\(([^)]*)\)", indices)]
            if not axes and template in templates:
                axes = templates[template]
            grid = [()]
            for axis in axes:
                grid = [point + (index,) for point in grid for index in axis]
            entries = numbers(values)
            if axes and len(grid) != len(entries):
                sys.exit(f"liberty_diff: {path}: table {table} of pin {pin} has {len(entries)} values for "
                         f"{len(grid)} index points")
            points = dict(zip(grid, entries)) if axes else {(i,): entry for i, entry in enumerate(entries)}
            tables.setdefault((pin, related, kind, table), []).append(points)
    if not tables or area is None:
        sys.exit(f"liberty_diff: no area or no table read from {path}")
    return area, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=10, help="largest changes to list")
    args = parser.parse_args()

    old_area, old = read_model(args.old)
    new_area, new = read_model(args.new)
    if set(old) != set(new):
        sys.exit(f"liberty_diff: the models differ in their tables: {sorted(set(old) ^ set(new), key=str)[:5]}")
    changes = []
    unmatched = 0
    for key in old:
        if len(old[key]) != len(new[key]):
            sys.exit(f"liberty_diff: {key} has {len(old[key])} tables in one model and {len(new[key])} in the other")
        largest = 0.0
        for table_old, table_new in zip(old[key], new[key]):
            common = set(table_old) & set(table_new)
            unmatched += len(set(table_old) ^ set(table_new))
            for point in common:
                largest = max(largest, abs(table_old[point] - table_new[point]))
        changes.append((largest, key))
    changes.sort(reverse=True)
    print(f"area {old_area} -> {new_area} um2 ({new_area - old_area:+.3f})")
    print(f"tables {len(changes)}, changed {sum(1 for largest, _ in changes if largest > 0)}, "
          f"points at indices of one model only {unmatched}")
    for largest, (pin, related, kind, table) in changes[:args.top]:
        print(f"{largest:10.4f}  pin {pin} related {related} {kind or '-'} {table}")


if __name__ == "__main__":
    main()
