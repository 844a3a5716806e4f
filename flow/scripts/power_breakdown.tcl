source [file dirname [info script]]/common.tcl

# one typical corner, as at sign-off's power check
define_corners typ
set ::rc_corners {}
foreach lib $::flow(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
read_db $env(POWER_DB)
source $::flow(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Routed layouts read their typical SPEF. Placed ones get the wire RC fitted at the slow corner
# without its 1.12 capacitance scale.
if {[info exists env(POWER_SPEF)] && $env(POWER_SPEF) ne ""} {
  read_spef $env(POWER_SPEF)
} else {
  set_wire_rc -signal -capacitance [expr {2.23366e-04 / 1.12}] -resistance 1.36695e-03
  set_wire_rc -clock -capacitance [expr {1.59889e-04 / 1.12}] -resistance 1.85439e-03
  estimate_parasitics -placement
}

# Pin activity of a gate-level run of the workload, as sign-off writes it. Pins that the file
# does not name (cells added since) take the clock's activity on the clock network and sta's
# propagated activity elsewhere.
namespace eval ::so {}
source $env(POWER_ACTIVITY)

set classes {
  tree_buffer {^(clkbuf_|clk_root$|clk_trunk_|clk_channel_|axi_clk_delay_|clk_split_|clk_register_delay_|delaybuf_)}
  dummy_load {^clkload}
  balance_buffer {^clk_balance_}
  gate_drive {_drive$}
}
proc class_of {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master isFiller] || [string match sg13g2_decap* [$master getName]] || [$master getType] eq "CORE_ANTENNACELL"} {
    return physical
  }
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    return clock_gate
  }
  foreach {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  if {[string match sg13g2_sdfrbp* [$master getName]]} {
    return flop
  }
  return logic
}

set units {
  stream_tap {^u_stream_tap\.}
  return_detector {^u_return_detector\.}
  plane_buffer {^u_plane_buffer\.}
  seam_buffer {^u_seam_buffer\.}
  cube_classifier {^u_cube_classifier\.}
  cube_fifo {^u_cube_fifo\.}
  vertex_dispatch {^u_vertex_dispatch\.}
  vertex_lane {^gen_lane\\?\[\d+\\?\]\.u_vertex_lane\.}
  vertex_chain {^u_vertex_chain\.}
  axi_regs {^u_axi_regs\.}
}
proc unit_of {name} {
  foreach {unit pattern} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# clock sinks below each clock cell, counted by unit, so that a cell's power is shared among the
# units whose registers and SRAMs it clocks
proc sinks_below {inst} {
  if {[dict exists $::below $inst]} {
    return [dict get $::below $inst]
  }
  set counts {}
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_sdfrbp* [$master getName]]} {
    dict set counts [unit_of [$inst getName]] 1
  } else {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
          dict for {unit count} [sinks_below [$iterm getInst]] {
            dict incr counts $unit $count
          }
        }
      }
    }
  }
  dict set ::below $inst $counts
  return $counts
}
set below {}

# Flop power is split into the part that the clock pin alone draws and the rest: a second pass
# takes every other flop pin's activity to zero.
set sta_inst {}
foreach instance [sta::network_leaf_instances] {
  dict set sta_inst [sta::sta_to_db_inst $instance] $instance
}
set flops {}
foreach inst [$block getInsts] {
  if {[class_of $inst] eq "flop"} {
    lappend flops $inst
  }
}
set scene [sta::cmd_scene]
set flop_total {}
foreach inst $flops {
  dict set flop_total $inst [lindex [sta::instance_power [dict get $sta_inst $inst] $scene] 3]
}
foreach inst $flops {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isClocked] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set_power_activity -pins [sta::find_pin [get_full_name [dict get $sta_inst $inst]]/[[$iterm getMTerm] getName]] -activity 0 -duty 0
    }
  }
}
set flop_clock {}
foreach inst $flops {
  dict set flop_clock $inst [lindex [sta::instance_power [dict get $sta_inst $inst] $scene] 3]
}
namespace eval ::so {}
source $env(POWER_ACTIVITY)

set rows {}
set flop_clock_sum 0.0
set clock_wire 0.0
set clock_pins 0.0
set by_unit {}
set total 0.0
foreach inst [$block getInsts] {
  set class [class_of $inst]
  lassign [sta::instance_power [dict get $sta_inst $inst] $scene] internal switching leakage power
  set total [expr {$total + $power}]
  dict update rows $class row {
    lassign [expr {[info exists row] ? $row : {0 0.0 0.0 0.0 0.0}}] count sum_internal sum_switching sum_leakage sum
    set row [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}] [expr {$sum + $power}]]
  }
  if {$class eq "flop"} {
    set flop_clock_sum [expr {$flop_clock_sum + [dict get $flop_clock $inst]}]
  }

  # the switching power of a clock cell's output net, shared between its wire and its pins
  if {$class in {tree_buffer balance_buffer gate_drive clock_gate}} {
    foreach pin [get_pins -of_objects [dict get $sta_inst $inst] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set wire [$net wire_capacitance $scene max]
        set pins [$net pin_capacitance $scene max]
        if {$wire + $pins > 0} {
          set clock_wire [expr {$clock_wire + $switching * $wire / ($wire + $pins)}]
          set clock_pins [expr {$clock_pins + $switching * $pins / ($wire + $pins)}]
        }
      }
    }
  }

  # the clock network by the unit that it serves
  if {$class in {tree_buffer dummy_load balance_buffer gate_drive clock_gate flop}} {
    set value [expr {$class eq "flop" ? [dict get $flop_clock $inst] : $power}]
    set counts [sinks_below $inst]
    if {$class eq "dummy_load"} {
      set counts {unclocked 1}
    }
    set sum 0
    dict for {unit count} $counts {
      incr sum $count
    }
    dict for {unit count} $counts {
      dict set by_unit $unit [expr {([dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0.0) + $value * $count / $sum}]
    }
  }
}

# how often each gate copy opens: its gated clock's toggles against clk's
set clock_rate [lindex [get_property [get_ports clk] activity] 0]
set openings {rarely 0 sometimes 0 always 0}
foreach inst [$block getInsts] {
  if {[class_of $inst] ne "clock_gate"} {
    continue
  }
  set pin [get_pins -of_objects [dict get $sta_inst $inst] -filter "direction == output"]
  set share [expr {[lindex [get_property $pin activity] 0] / $clock_rate}]
  dict incr openings [expr {$share < 0.02 ? "rarely" : ($share > 0.99 ? "always" : "sometimes")}]
}

set report [open $env(POWER_REPORT) w]
puts $report [format "%-16s %7s %10s %10s %10s %10s" class cells internal_mw switching_mw leakage_mw total_mw]
foreach class {tree_buffer dummy_load balance_buffer clock_gate gate_drive flop sram logic physical} {
  lassign [expr {[dict exists $rows $class] ? [dict get $rows $class] : {0 0 0 0 0}}] count internal switching leakage sum
  puts $report [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" $class $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
puts $report [format "%-16s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {$total * 1e3}]]
puts $report [format "flops: %.3f mW with every pin but the clock held at 0" [expr {$flop_clock_sum * 1e3}]]
puts $report [format "clock nets: switching %.3f mW in their wires and %.3f mW in the pins that they drive" \
  [expr {$clock_wire * 1e3}] [expr {$clock_pins * 1e3}]]
puts $report [format "gate copies: %d open in under 2%% of the cycles, %d in over 99%%, %d between" \
  [dict get $openings rarely] [dict get $openings always] [dict get $openings sometimes]]
puts $report ""
puts $report [format "%-16s %10s" unit clock_mw]
foreach unit [lsort [dict keys $by_unit]] {
  puts $report [format "%-16s %10.3f" $unit [expr {[dict get $by_unit $unit] * 1e3}]]
}
close $report
puts [exec cat $env(POWER_REPORT)]
