# ECO 2's class: a key to 0.0.0.0/8, 127.0.0.0/8 or 224.0.0.0/4 is answered but not filled,
# made as release 2.1 made it on the completion register's fill_key[31:24].
# The fill enable already holds this term in the RTL, so the function does not change.
set key_flops [dict create]
for {set bit 24} {$bit < 32} {incr bit} {
  dict set key_flops $bit [register_by_name "u_threads.fill_key\[$bit\]\$"]
}
set leaf_flop [register_by_name {u_threads.done_leaf$}]
set leaf_loads [functional_loads $leaf_flop]
require {[llength $leaf_loads] == 1} "expected one load of the leaf flag toward the fill, found [llength $leaf_loads]"
set load_points [lmap iterm $leaf_loads {inst_point [$iterm getInst]}]
measure_registers [concat [dict values $key_flops] [list $leaf_flop]]

# The flops give QN alone, so each key bit's true polarity comes from a spare inverter.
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

proc first_level {function role inputs name} {
  return [place_spare $function $role $inputs $name [centroid [signal_points $inputs]]]
}

# RANGE COMPARE
set zero_high [first_level NOR4 "bits 31 to 28 all zero" [high {31 30 29 28}] ${eco_name}_zero_high]
set zero_low [first_level NOR4 "bits 27 to 24 all zero" [high {27 26 25 24}] ${eco_name}_zero_low]
set loopback_high [first_level NOR4 "bit 31 zero, 30 to 28 one" [concat [high 31] [low {30 29 28}]] \
                     ${eco_name}_loopback_high]
set loopback_low [first_level NOR4 "bits 27 to 24 all one" [low {27 26 25 24}] ${eco_name}_loopback_low]
set multicast_n [first_level NAND4 "not 1110 in bits 31 to 28" [concat [high {31 30 29}] [low 28]] \
                   ${eco_name}_multicast_n]

set inputs [list $zero_high $zero_low $loopback_high $loopback_low]
set cached_n [first_level AOI22 "neither zero nor loopback" $inputs ${eco_name}_zero_loopback_n]

# FILL ENABLE
# The load takes the enable inverted, leaf_n | uncached, from NAND3(leaf, not zero or
# loopback, not multicast). The leaf flag's true polarity comes from a spare inverter by its
# register.
set leaf [inverted_signal $leaf_flop done_leaf]
set inputs [list $leaf $cached_n $multicast_n]
set enable_n [place_spare NAND3 "fill enable, inverted" $inputs ${eco_name}_fill_enable_n \
                [centroid [concat $load_points [signal_points $inputs]]]]
move_loads $leaf_loads $enable_n
