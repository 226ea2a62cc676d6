#!/usr/bin/env python3
"""Write the size and SHA-256 of each hand-off view into a tab-separated manifest.

The GDS and the SPEF carry the date on which they were written, so each view also gets a digest
of its content without it: the GDS with the dates of its library and cells zeroed, the SPEF
without its *DATE line. Two builds of one layout then list the same content digest."""
import argparse
import hashlib
import struct
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


GDS_DATED_RECORDS = (0x0102, 0x0502)   # BGNLIB, BGNSTR


def gds_content(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: a record of length {length} at byte {offset} does not fit")
        if kind in GDS_DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:                # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:offset])).hexdigest()


def spef_content(path):
    sha = hashlib.sha256()
    dated = 0
    with path.open("rb") as file:
        for line in file:
            if line.startswith(b"*DATE "):
                dated += 1
                continue
            sha.update(line)
    if dated != 1:
        raise ValueError(f"{path}: {dated} *DATE lines, expected 1")
    return sha.hexdigest()


def content_digest(path):
    if path.suffix == ".gds":
        return gds_content(path)
    if path.suffix == ".spef":
        return spef_content(path)
    return digest(path)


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

    rows = ["file\tsize_bytes\tsha256\tcontent_sha256"]
    for name in names:
        path = args.folder / name
        try:
            content = content_digest(path)
        except ValueError as error:
            print(f"manifest: {error}", file=sys.stderr)
            return 1
        rows.append(f"{name}\t{path.stat().st_size}\t{digest(path)}\t{content}")
    args.out.write_text("\n".join(rows) + "\n")
    print(f"manifest: {len(names)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
