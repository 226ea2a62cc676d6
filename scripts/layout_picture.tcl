set platform $::env(FLOW_HOME)/platforms/asap7
set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/flow/placed.def"}]
set picture [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "build/flow/placed.png"}]
set view [expr {[info exists ::env(LAYOUT_VIEW)] ? $::env(LAYOUT_VIEW) : "cells"}]
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1200}]

if {$view ni {cells routed density clock eco}} {
  puts stderr "layout_picture: unknown view '$view' (cells, routed, density, clock or eco)"
  exit 1
}
if {![file readable $layout]} {
  puts stderr "layout_picture: no layout at $layout"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

# MACRO LABELS
# Each macro is named by its block in the design, at its centre.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts stderr "layout_picture: $layout has no macros"
  exit 1
}

proc macro_label {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_way\[(\d+)\]} $name -> way]} {
    return "cache way $way"
  }
  if {[regexp {u_node_bank(\d+)} $name -> bank]} {
    return "node bank $bank"
  }
  return $name
}

proc label_macros {macros color} {
  foreach inst $macros {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color $color -size 14 [macro_label $inst]
  }
}

# VIEW
# Display controls work only inside the window system, which runs offscreen here.
# Supply nets are never drawn, because the M8 and M9 mesh would cover everything below it.
proc draw_picture {picture view width macros} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true

  switch $view {
    cells {
      gui::set_display_controls "Nets/Signal" visible true
      gui::set_display_controls "Nets/Clock" visible true
      gui::set_display_controls "Layers/M8" visible false
      gui::set_display_controls "Layers/M9" visible false
    }
    routed {
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
      foreach inst $macros {
        gui::highlight_inst [$inst getName] 1
      }
      label_macros $macros white
    }
    density {
      gui::set_display_controls "Shape Types/Routing/*" visible false
      gui::set_display_controls "Heat Maps/Placement Density" visible true
      gui::set_heatmap Placement GridX 4.0
      gui::set_heatmap Placement GridY 4.0
      gui::set_heatmap Placement ShowLegend 1
      gui::set_heatmap Placement rebuild
      label_macros $macros white
    }
    clock {
      # Cell outlines without their wires are the dim backdrop, and the trees of both
      # clocks are drawn over it: nets and buffers of clk in one colour, of ring_clk in
      # another. Gated branches belong to clk.
      gui::set_display_controls "Nets/Clock" visible true
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
          continue
        }
        set group [expr {[string match *ring_clk [$net getName]] ? 4 : 2}]
        gui::highlight_net [$net getName] $group
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            gui::highlight_inst [[$iterm getInst] getName] $group
          }
        }
      }
      label_macros $macros gray
    }
    eco {
      # The ECO's cells and new nets in one colour and the nets that it rewired in another,
      # over the cells around them. Other wires are hidden. The ECO's nets are named after it.
      set prefix $::env(LAYOUT_ECO)_
      gui::set_display_controls "Nets/*" visible false
      set box {}
      foreach net [[ord::get_db_block] getNets] {
        if {![string match $prefix* [$net getName]]} {
          continue
        }
        gui::highlight_net [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal]} {
            gui::highlight_inst [$inst getName] 1
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"
                  && ![string match $prefix* [[$input getNet] getName]]} {
                gui::highlight_net [[$input getNet] getName] 3
              }
            }
          }
          set cell [$inst getBBox]
          lappend box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        }
      }
      if {[llength $box] == 0} {
        puts stderr "layout_picture: no ECO net in the layout"
        exit 1
      }
      set margin [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
      set left [expr {[tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]] - $margin}]
      set bottom [expr {[tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]] - $margin}]
      set right [expr {[tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]] + $margin}]
      set top [expr {[tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]] + $margin}]
      save_image -width $width -area [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
        [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]] $picture
      return
    }
  }
  gui::fit
  save_image -width $width $picture
}

gui::show [list draw_picture $picture $view $width $macros] false
