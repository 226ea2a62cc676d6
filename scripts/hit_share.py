#!/usr/bin/env python3
"""Share of a mixed run's window keys that hit at the cache's lookup stage, held to bounds."""
import argparse
import re
import sys

COUNT = re.compile(r"^lookup hits: run (\d+) of (\d+), window (\d+) of (\d+) \(keys (\d+) to (\d+)\)$")


def fail(message):
    print("hit share: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_count(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail("%s holds no passing run" % path)
    counts = [line for line in lines if line.startswith("lookup hits:")]
    if len(counts) != 1:
        fail("%s holds %d 'lookup hits:' lines, expected 1" % (path, len(counts)))
    match = COUNT.match(counts[0])
    if not match:
        fail("cannot read '%s' in %s" % (counts[0], path))
    run_hits, run_keys, hits, keys, first, last = (int(value) for value in match.groups())
    if keys == 0 or keys != last - first + 1 or hits > keys or run_hits > run_keys:
        fail("'%s' in %s does not add up" % (counts[0], path))
    return hits, keys, first, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench copy that scripts/hit_count_bench.py writes")
    parser.add_argument("--min-pct", type=float, required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    hits, keys, first, last = read_count(args.log)
    share = 100.0 * hits / keys
    inside = args.min_pct <= share <= args.max_pct
    line = "hit share %.1f%%: %d of the window's %d keys (keys %d to %d) hit at the lookup stage, %s %g to %g%%" % (
        share, hits, keys, first, last, "inside" if inside else "outside", args.min_pct, args.max_pct)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("%s\nresult %s\n" % (line, "PASS" if inside else "FAIL"))
    print(line, file=sys.stdout if inside else sys.stderr)
    if not inside:
        sys.exit(1)


if __name__ == "__main__":
    main()
