source [file dirname [info script]]/common.tcl

# instance names and masters of the synthesized netlist, from a database of its own
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $env(CELL_COUNT_SYNTH)
set synthesized_block [[$synthesized getChip] getBlock]
set synthesized_masters {}
foreach inst [$synthesized_block getInsts] {
  dict set synthesized_masters [$inst getName] [[$inst getMaster] getName]
}
if {[dict size $synthesized_masters] == 0} {
  error "$env(CELL_COUNT_SYNTH) holds no instances"
}

read_db $env(CELL_COUNT_DB)
set block [ord::get_db_block]
if {[$block getName] ne [$synthesized_block getName]} {
  error "$env(CELL_COUNT_DB) holds [$block getName], the netlist [$synthesized_block getName]"
}

# classes in the order that they are tried, each as {class row pattern}; a pattern is matched
# against the instance name, or against the master where it starts with master=
set rows {
  spare "spare cells (spare_*)" {^spare_}
  antenna "diodes (sg13g2_antennanp)" {master=^sg13g2_antennanp$}
  antenna "diodes (ANTENNA_*)" {^ANTENNA_}
  tie "tie high (sg13g2_tiehi)" {master=^sg13g2_tiehi$}
  tie "tie low (sg13g2_tielo)" {master=^sg13g2_tielo$}
  synthesized "logic and registers" synthesized
  clock "trunk (clk_trunk_*, clk_root*)" {^clk_(trunk_|root)}
  clock "tree buffers (clkbuf_*)" {^clkbuf_}
  clock "dummy loads (clkload*)" {^clkload}
  clock "gate drive buffers (*_drive)" {_drive$}
  clock "gate copies (*_leaf<n>)" {_leaf\d+$}
  clock "balance (clk_balance_*)" {^clk_balance_}
  clock "split (clk_split_*)" {^clk_split_}
  clock "axi_clk delay (axi_clk_delay_*)" {^axi_clk_delay_}
  clock "delay buffers (delaybuf_*)" {^delaybuf_}
  repair "fanout trees (fanout_*)" {^fanout_}
  repair "fanout (fanout<n>)" {^fanout\d}
  repair "split (split*)" {^split}
  repair "rebuffer (rebuffer*)" {^rebuffer}
  repair "buffer (buffer*)" {^buffer}
  repair "port buffers (input*, output*)" {^(input|output)\d}
  repair "long wires (wire*)" {^wire\d}
  repair "slew (load_slew*)" {^load_slew}
  repair "ECO drive buffers (eco_drive*)" {^eco_drive}
  hold "hold buffers (hold*)" {^hold}
}

proc lookup {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc classify {name master} {
  foreach {class label pattern} $::rows {
    if {$pattern eq "synthesized"} {
      if {[dict exists $::synthesized_masters $name]} {
        return [list $class $label]
      }
    } elseif {[string match master=* $pattern]} {
      if {[regexp [string range $pattern 7 end] $master]} {
        return [list $class $label]
      }
    } elseif {[regexp $pattern $name]} {
      return [list $class $label]
    }
  }
  return [list other [regsub -all {\d+} $name <n>]]
}

# scan and sizing keep the synthesized name, so they show only as a new master
set counts {}
set areas {}
set masters {}
set class_of {}
set scan_flops 0
set resized 0
set cells [std_cells]
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set key [classify $name $master]
  dict set class_of $name [lindex $key 0]
  if {[lindex $key 0] eq "synthesized"} {
    set original [dict get $synthesized_masters $name]
    if {[string match sg13g2_sdf* $master] && ![string match sg13g2_sdf* $original]} {
      incr scan_flops
    } elseif {$master ne $original} {
      incr resized
    }
  }
  dict incr counts $key
  dict set areas $key [expr {[lookup $areas $key 0.0] + [master_area [$inst getMaster]]}]
  set row_masters [lookup $masters $key {}]
  dict incr row_masters $master
  dict set masters $key $row_masters
}

set lines {}
lappend lines "database     $env(CELL_COUNT_DB)" \
  "synthesized  $env(CELL_COUNT_SYNTH), [dict size $synthesized_masters] instances" "" \
  [format "%-12s %-34s %7s %11s  %s" class row cells area_um2 masters]
set total 0
set total_area 0.0
foreach class {synthesized tie clock repair hold antenna spare other} {
  set class_count 0
  set class_area 0.0
  set class_rows [lsort [lmap key [dict keys $counts] {expr {[lindex $key 0] eq $class ? [lindex $key 1] : [continue]}}]]
  foreach row $class_rows {
    set key [list $class $row]
    set count [dict get $counts $key]
    set area [dict get $areas $key]
    set listed {}
    foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing [dict get $masters $key]] {
      if {[llength $listed] == 3} {
        lappend listed ...
        break
      }
      lappend listed "$master $number"
    }
    lappend lines [format "%-12s %-34s %7d %11.1f  %s" $class $row $count $area [join $listed ", "]]
    incr class_count $count
    set class_area [expr {$class_area + $area}]
  }
  lappend lines [format "%-12s %-34s %7d %11.1f" $class "all" $class_count $class_area] ""
  incr total $class_count
  set total_area [expr {$total_area + $class_area}]
}
lappend lines [format "%-12s %-34s %7d %11.1f" placed "no fill, no decap" $total $total_area] \
  "synthesized cells now scan flops: $scan_flops, with another master after sizing: $resized" ""
if {$total != [llength $cells]} {
  error "$total cells classified out of [llength $cells]"
}

# cells without a function: outputs that nothing reads, buffers back to back, ties per pin
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found [lmap port [$net getBTerms] {expr {[$port getIoType] eq "OUTPUT" ? "port:[$port getName]" : [continue]}}]
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal] && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
      lappend found $other
    }
  }
  return $found
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
set unread {}
set series {}
set near_series {}
set inverter_pairs 0
set scan_only 0
set tie_loads {}
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set class [lookup $class_of $name other]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {![llength $outputs]} {
    continue
  }
  set read 0
  foreach iterm $outputs {
    incr read [llength [loads $iterm]]
  }
  if {!$read} {
    dict incr unread "$class [regsub {_\d+$} $master {}]"
    continue
  }

  # registers whose outputs go only into the scan path
  if {[string match sg13g2_sdf* $master]} {
    set functional 0
    foreach iterm $outputs {
      foreach load [loads $iterm] {
        if {[string match port:* $load]} {
          if {![string match port:scan_out* $load]} {
            incr functional
          }
        } elseif {[[$load getMTerm] getName] ne "SCD"} {
          incr functional
        }
      }
    }
    if {!$functional} {
      incr scan_only
    }
  }

  # ties by what they hold
  if {[string match sg13g2_tie* $master]} {
    foreach load [loads [lindex $outputs 0]] {
      if {[string match port:* $load]} {
        dict incr tie_loads "$master port"
        continue
      }
      set load_master [[$load getInst] getMaster]
      if {[$load_master isBlock]} {
        dict incr tie_loads "$master SRAM pin"
      } elseif {[string match sg13g2_*df* [$load_master getName]]} {
        dict incr tie_loads "$master register [[$load getMTerm] getName]"
      } else {
        dict incr tie_loads "$master logic input"
      }
    }
  }

  # a buffer whose only load is another buffer, or an inverter driving only one inverter
  set targets [loads [lindex $outputs 0]]
  if {[llength $outputs] == 1 && [llength $targets] == 1 && ![string match port:* [lindex $targets 0]]} {
    set next [[lindex $targets 0] getInst]
    if {[is_buffer $inst] && [is_buffer $next]} {
      set pair "$class > [lookup $class_of [$next getName] other]"
      dict incr series $pair
      set here [$inst getBBox]
      set there [$next getBBox]
      set distance [expr {(abs([$here xMin] + [$here xMax] - [$there xMin] - [$there xMax])
        + abs([$here yMin] + [$here yMax] - [$there yMin] - [$there yMax])) / 2}]
      if {$distance < [ord::microns_to_dbu 20.0]} {
        dict incr near_series $pair
      }
    } elseif {[is_inverter $inst] && [is_inverter $next]} {
      incr inverter_pairs
    }
  }
}

lappend lines "outputs that nothing reads (class, master)"
foreach key [lsort [dict keys $unread]] {
  lappend lines [format "  %-44s %7d" $key [dict get $unread $key]]
}
lappend lines "buffer driving only one buffer (class of both), all and within 20 um"
foreach key [lsort [dict keys $series]] {
  lappend lines [format "  %-44s %7d %7d" $key [dict get $series $key] [lookup $near_series $key 0]]
}
lappend lines [format "  %-44s %7d" "inverter driving only one inverter" $inverter_pairs] \
  "pins held by tie cells (tie, load)"
foreach key [lsort [dict keys $tie_loads]] {
  lappend lines [format "  %-44s %7d" $key [dict get $tie_loads $key]]
}
lappend lines [format "%-46s %7d" "scan flops read only by the scan path" $scan_only]

set out [open $env(CELL_COUNT_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
