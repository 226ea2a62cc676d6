# ECO 2: a key to 0.0.0.0/8, 127.0.0.0/8 or 224.0.0.0/4 is answered but not filled. The
# completion register's fill_key[31:24] is the destination's first byte. Its flops give QN
# alone, so each bit's true polarity comes from a spare inverter.
set key_flops [dict create]
for {set bit 24} {$bit < 32} {incr bit} {
  dict set key_flops $bit [register_by_name "u_threads.fill_key\[$bit\]\$"]
}

# The leaf flag's one load toward the fill takes the inverted fill enable, so the new enable
# is leaf_n | uncached, made as NAND3(leaf, not zero or loopback, not multicast).
set leaf_flop [register_by_name {u_threads.done_leaf$}]
set leaf_loads [functional_loads $leaf_flop]
set load_points [lmap iterm $leaf_loads {inst_point [$iterm getInst]}]
measure_registers [concat [dict values $key_flops] [list $leaf_flop]]

set bit_low [dict create]
set bit_high [dict create]
dict for {bit flop} $key_flops {
  dict set bit_low $bit [register_signal $flop "addr\[$bit\]_n"]
  dict set bit_high $bit [inverted_signal $flop "addr\[$bit\]"]
}

proc high {bits} {
  return [lmap bit $bits {dict get $::bit_high $bit}]
}

proc low {bits} {
  return [lmap bit $bits {dict get $::bit_low $bit}]
}

# FIRST LEVEL
# Each gate goes to the nearest free spare to its inputs.
proc first_level {function role inputs name} {
  return [place_spare $function $role $inputs $name [centroid [signal_points $inputs]]]
}
set zero_high [first_level NOR4 "bits 31 to 28 all zero" [high {31 30 29 28}] eco2_zero_high]
set zero_low [first_level NOR4 "bits 27 to 24 all zero" [high {27 26 25 24}] eco2_zero_low]
set loopback_high [first_level NOR4 "bit 31 zero, 30 to 28 one" [concat [high 31] [low {30 29 28}]] eco2_loopback_high]
set loopback_low [first_level NOR4 "bits 27 to 24 all one" [low {27 26 25 24}] eco2_loopback_low]
set multicast_n [first_level NAND4 "not 1110 in bits 31 to 28" [concat [high {31 30 29}] [low 28]] eco2_multicast_n]

# SECOND LEVEL
set inputs [list $zero_high $zero_low $loopback_high $loopback_low]
set cached_n [place_spare AOI22 "neither zero nor loopback" $inputs eco2_zero_loopback_n \
                [centroid [signal_points $inputs]]]

# LAST LEVEL
# The leaf flag's true polarity comes from a spare inverter by the flag's register, and the
# enable's gate stands between the compare and the load.
set leaf [place_spare INV "leaf flag, true polarity" [list [register_signal $leaf_flop done_leaf_n]] \
            eco2_done_leaf [inst_point $leaf_flop]]
set inputs [list $leaf $cached_n $multicast_n]
set enable_n [place_spare NAND3 "fill enable, inverted" $inputs eco2_fill_enable_n \
                [centroid [concat $load_points [signal_points $inputs]]]]
move_loads $leaf_loads $enable_n
