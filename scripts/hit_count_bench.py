#!/usr/bin/env python3
"""Copy of a testbench that also counts the keys that hit at the cache's lookup stage."""
import argparse
import sys

MARK = "  // hard stop\n"

COUNTER = """  // CACHE HITS AT THE LOOKUP STAGE
  // Keys reach K2 in the order they were taken, so lookup n is key n while no core reset drops keys.
  bit lookup_hit [$];

  always @(posedge clk)
    if (dut.u_lookup.k2_valid)
      lookup_hit.push_back(dut.u_lookup.k2_hit);

  final begin
    int run_hits;
    int window_hits;
    run_hits = 0;
    window_hits = 0;
    foreach (lookup_hit[i]) begin
      run_hits += lookup_hit[i];
      if (i >= window_start_index && i < window_end_index)
        window_hits += lookup_hit[i];
    end
    if (lookup_hit.size() != accepted_total || core_resets_done != 1 || window_end_index <= window_start_index)
      $display("lookup hits: %0d lookups for %0d keys taken, %0d core resets, window keys %0d to %0d, so no count",
               lookup_hit.size(), accepted_total, core_resets_done - 1, window_start_index, window_end_index - 1);
    else
      $display("lookup hits: run %0d of %0d, window %0d of %0d (keys %0d to %0d)", run_hits, lookup_hit.size(),
               window_hits, window_end_index - window_start_index, window_start_index, window_end_index - 1);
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
