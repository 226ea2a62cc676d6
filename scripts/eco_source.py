#!/usr/bin/env python3
"""Make the patched source copy of an ECO: the RTL, testbench, model and test cases with the
ECO's patch applied, and a design.json that names the copy."""
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests/cases"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="unified diff against the project root, for patch -p1")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        sys.exit("eco_source: --out must be relative to the project root, since design.json names it")
    source = out / "src"

    # The copy is made again only when the patch or a copied file changes, so
    # that a run reading the copy never sees it rewritten under it.
    digest = hashlib.sha256()
    for path in [Path(args.patch), Path(args.design)] + sorted(
            file for folder in COPIED for file in Path(folder).rglob("*")
            if file.is_file() and "__pycache__" not in file.parts):
        digest.update(str(path).encode() + b"\0" + path.read_bytes() + b"\0")
    stamp = out / "src.sha256"
    if source.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        print(f"eco_source: {source} is up to date")
        return
    if stamp.exists():
        stamp.unlink()
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, source / folder, ignore=shutil.ignore_patterns("__pycache__"))

    # A hunk that does not apply exactly stops the copy.
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(source),
                             "-i", str(Path(args.patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"eco_source: {args.patch} does not apply")
    rejects = list(source.rglob("*.rej")) + list(source.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_source: patch left {', '.join(map(str, rejects))}")

    def moved(path):
        inside = any(Path(path) == Path(folder) or Path(folder) in Path(path).parents for folder in COPIED)
        return str(source / path) if inside else path

    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    text = json.dumps(design, indent=2) + "\n"
    target = out / "design.json"
    if not target.exists() or target.read_text() != text:
        target.write_text(text)
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"eco_source: {source} patched, {target} written")


if __name__ == "__main__":
    main()
