#!/usr/bin/env python3
"""Copy of a testbench that also counts the keys that hit at the cache's lookup stage."""
import argparse
import sys

MARK = "  // hard stop\n"

COUNTER = """  // CACHE HITS AT THE LOOKUP STAGE
  longint lookup_hit_cycles [$];
  longint lookup_cycles [$];

  always @(posedge clk)
    if (dut.u_lookup.k2_valid) begin
      lookup_cycles.push_back(cycle);
      if (dut.u_lookup.k2_hit)
        lookup_hit_cycles.push_back(cycle);
    end

  final begin
    int window_hits;
    int window_lookups;
    window_hits = 0;
    window_lookups = 0;
    foreach (lookup_hit_cycles[i])
      if (lookup_hit_cycles[i] >= window_start_cycle && lookup_hit_cycles[i] < window_end_cycle)
        window_hits++;
    foreach (lookup_cycles[i])
      if (lookup_cycles[i] >= window_start_cycle && lookup_cycles[i] < window_end_cycle)
        window_lookups++;
    $display("lookup hits: run %0d of %0d, window %0d of %0d (cycles %0d to %0d)",
             lookup_hit_cycles.size(), lookup_cycles.size(), window_hits, window_lookups,
             window_start_cycle, window_end_cycle);
  end

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.bench) as handle:
        text = handle.read()
    if text.count(MARK) != 1:
        sys.exit("hit_count_bench: %s has %d '// hard stop' lines, expected 1" % (args.bench, text.count(MARK)))
    with open(args.out, "w") as handle:
        handle.write(text.replace(MARK, COUNTER + MARK))


if __name__ == "__main__":
    main()
