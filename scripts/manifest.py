#!/usr/bin/env python3
"""Write the size and SHA-256 of each hand-off view into a tab-separated manifest."""
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--view", nargs="+", required=True, help="views that must be present")
    parser.add_argument("--optional", nargs="*", default=[], help="patterns listed when present")
    args = parser.parse_args()

    missing = [name for name in args.view if not (args.folder / name).is_file()]
    if missing:
        print(f"manifest: missing views in {args.folder}: {' '.join(missing)}", file=sys.stderr)
        return 1

    names = list(args.view)
    for pattern in args.optional:
        found = sorted(path.name for path in args.folder.glob(pattern) if path.is_file())
        if found:
            names += [name for name in found if name not in names]
        else:
            print(f"manifest: no {pattern} in {args.folder}, so it is not listed")

    rows = ["file\tsize_bytes\tsha256"]
    for name in names:
        path = args.folder / name
        rows.append(f"{name}\t{path.stat().st_size}\t{digest(path)}")
    args.out.write_text("\n".join(rows) + "\n")
    print(f"manifest: {len(names)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
