# Checks by which a stage run ends under --no-guess. Placement comes before timing repair,
# so slack is reported there but does not end the run, and the cells are legal and on
# their rails only after the second pass.
proc hook_save {stage} {
  switch -- $stage {
    6_pdn {
      check_run power_grid
    }
    7_place {
      check_run {clocked timed}
    }
    8_scan_stitch {
      check_run {placement power_grid clocked timed}
    }
    9_cts {
      check_run -allow STA-1556 {placement power_grid clocked timed setup hold limits}
    }
    10_grt {
      check_run -allow STA-1556 {placement power_grid clocked timed setup hold limits}
    }
    11_drt - 12_hold - 13_fill {
      check_run -allow {STA-1556 DRT-9890} {placement power_grid clocked timed routed route_violations setup hold limits}
    }
  }
}

# Two corners read the macros' one typical view twice (STA-1140). The FF library gives four
# RVT XOR and XNOR arcs another unateness than the SS library that the cells link to, and the
# timer passes those groups by (STA-1122). --no-guess would stop at either.
# A timing model leaves out the exceptions of the clock crossings, which end inside the
# block, and is the tighter for it (LPN-0006).
# The views time each input of a gate alone, as flat timing in OpenSTA does. By default the
# router times inputs that carry one signal as switching together (an OA332x1 with A2 and A3
# on one net read 100.3 ps against 89.2 at SS). That put up to 27 ps more setup into the SS
# model's arcs of ring_in, key_valid and res_ready, and up to 15 ps more hold into ring_in's.
# The estimate's check reads the sign-off's parasitics of the final layout into the global
# routes' database, whose data nets the post-route hold stage changed or added afterwards
# (STA-1647, STA-1650, STA-1654, STA-3192). That stage fails on any change to a clock net, and
# the check reads clock arrivals alone.
proc hook_open {stage} {
  if {$stage eq "handoff"} {
    check_run -allow {STA-1140 STA-1122 LPN-0006}
    set_joint_inputs 0
  } elseif {$stage eq "path_classes"} {
    # A report by class is read on layouts that miss setup too.
    check_run -allow {STA-1140 STA-1122} {clocked timed}
  } elseif {$stage eq "correlation"} {
    check_run -allow {STA-1140 STA-1122 STA-1647 STA-1650 STA-1654 STA-3192}
  } else {
    check_run -allow {STA-1140 STA-1122}
  }
}

# The constraints read again after the tree replace each port delay of the first reading
# (STA-9738).
proc hook_tree {stage} {
  check_run -allow STA-9738
}

# Cells taken out of a routed and extracted layout leave their loads on nets whose extracted
# wiring no longer fits (STA-3192). The router estimates those nets until the stage has routed
# them and read their extraction again.
proc hook_edit {stage} {
  check_run -allow STA-3192
}

# Estimates follow the kit's extraction rules in place of the platform's wire values alone.
# On run respin4's global routes they read the bus input stage's clock 18.7 ps late at FF
# against sign-off's extraction, and 1.0 ps early with the rules.
proc hook_estimate {stage} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# By default the router's hold repair also pads ends that meet the margin narrowly, for the
# wires to come. On the routed layout's extraction none are to come, so the post-route stage
# repairs only the ends under the margin: on run h3's layout the default put 400 delay cells
# (183 of them on bus_in) on 5 ends that missed it.
proc hook_hold_options {stage} {
  if {$stage eq "12_hold"} {
    return -hold_missed_only
  }
  return {}
}

# The technology LEF gives M5 and Pad density rules that the router does not check (DRT-9890).
proc hook_route {stage} {
  check_run -allow DRT-9890
}
