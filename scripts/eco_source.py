#!/usr/bin/env python3
"""Make the patched source copy of an ECO: the RTL, testbench and model with the ECO's patch
applied, and a design.json that names the copy."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model"]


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
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, source / folder)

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
        head = Path(path).parts[0]
        return str(source / path) if head in COPIED else path

    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    text = json.dumps(design, indent=2) + "\n"
    target = out / "design.json"
    if not target.exists() or target.read_text() != text:
        target.write_text(text)
    print(f"eco_source: {source} patched, {target} written")


if __name__ == "__main__":
    main()
