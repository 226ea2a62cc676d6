# ECO 1's class: a leaf whose result is 18'h3FFFF or 18'h3FFFE is answered but not filled.
# The fill enable already holds this term in the RTL, so the function does not change.
set leaf_flop [register_by_name {u_threads.done_leaf$}]
set leaf_loads [functional_loads $leaf_flop]
require {[llength $leaf_loads] == 1} "expected one load of the leaf flag toward the fill, found [llength $leaf_loads]"
set result_flops [dict create]
for {set bit 1} {$bit < 18} {incr bit} {
  dict set result_flops $bit [register_by_name "u_threads.done_result\[$bit\]\$"]
}
measure_registers [concat [dict values $result_flops] [list $leaf_flop]]

# RESULT COMPARE
# Both codes have bits 17 to 1 at one. The flops give QN alone, so a NOR4 of four QN nets is
# high when its four bits are one. Bits 17 to 2 are taken in fours from left to right, since
# the register spreads across the thread band in x.
set bits {}
for {set bit 2} {$bit < 18} {incr bit} {
  lappend bits [register_signal [dict get $result_flops $bit] "done_result\[$bit\]_n"]
}
set bits [lsort -integer -index {1 0} $bits]

set all_one {}
for {set first 0} {$first < [llength $bits]} {incr first 4} {
  set inputs [lrange $bits $first [expr {$first + 3}]]
  lappend all_one [place_spare NOR4 "four result bits at one" $inputs ${eco_name}_ones[expr {$first / 4}] \
                     [centroid [signal_points $inputs]]]
}
set not_all_one [place_spare NAND4 "bits 17 to 2 not all one" $all_one ${eco_name}_not_ones \
                   [centroid [signal_points $all_one]]]

# FILL ENABLE
# The load takes the enable inverted, leaf_n | reserved, from OAI22(not all one, bit 1's QN,
# leaf, leaf). The stage joins every input of a cell, so both B pins take the leaf flag,
# whose true polarity comes from a spare inverter by its register.
set leaf [inverted_signal $leaf_flop done_leaf]
set bit1_n [register_signal [dict get $result_flops 1] "done_result\[1\]_n"]
set load_points [lmap iterm $leaf_loads {inst_point [$iterm getInst]}]
set enable_n [place_spare OAI22 "fill enable, inverted" [list $not_all_one $bit1_n $leaf $leaf] \
                ${eco_name}_fill_enable_n \
                [centroid [concat $load_points [signal_points [list $not_all_one $bit1_n $leaf]]]]]
move_loads $leaf_loads $enable_n
