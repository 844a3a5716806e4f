set build $::env(FLOW_BUILD)
set flow_scripts [file normalize [file dirname [info script]]]
source $build/settings.tcl
file mkdir $build/reports

# routing and keep-outs shared by the stages and the floorplan check
set signal_layers {Metal2 Metal5}
set clock_layers {Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}
set macro_halo 10.0

# corners whose names start with slow or fast read that corner's libraries
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  set ::timing_corners $corners
  set ::rc_corners {slow fast}
  foreach corner $corners {
    foreach lib [expr {[string match slow* $corner] ? $::flow(SLOW_LIB_FILES) : $::flow(FAST_LIB_FILES)}] {
      read_liberty -corner $corner $lib
    }
  }
}

# a name in the constraints that matches nothing is an error, not a warning
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_quiet
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_quiet $id $message
  }
  set code [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_quiet ::sta::sta_warn
  if {$code} {
    error $result
  }

  # scan_en is left free in the flow so that repair sees the shift paths too
  unset_case_analysis [get_ports scan_en]
}

proc load_database {path {corners {slow fast}}} {
  read_libraries $corners
  read_db $path
  source $::flow(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]

  # Each corner's layer, via and wire RC are fitted to the extraction of a routed layout
  # (rc_fit.py), in place of the platform's nominal values: those read the long channel wires of
  # run 9 at 0.79 of their extracted capacitance at the slow corner, Metal5 at half its value, and
  # the wires' resistance at up to 5.8 times. Clock wires' placement estimates
  # are fitted apart, since they run on Metal4 and Metal5 and the trunk on double width and spacing.
  source $::flow_scripts/layer_rc.tcl
  set_dont_use $::flow(DONT_USE_CELLS)
}

proc load_stage {odb {corners {slow fast}}} {
  load_database $::build/$odb $corners
  read_constraints $::env(FLOW_SDC)
}

# the clock gates come from the RTL, although synthesis never maps to their cell. Each one
# found at the floorplan must remain in every later stage. A dont_touch would also keep the
# resizer from buffering the nets at their pins.
proc clock_gates {} {
  return [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
}

proc keep_clock_gates {} {
  set block [ord::get_db_block]
  set names [lmap inst [clock_gates] {get_full_name $inst}]
  set recorded [odb::dbStringProperty_find $block clock_gates]
  if {$recorded eq "NULL"} {
    odb::dbStringProperty_create $block clock_gates $names
    return
  }
  foreach name [$recorded getValue] {
    if {[lsearch -exact $names $name] < 0} {
      error "clock gate $name from the RTL is gone"
    }
  }
}

# illegal macro placement
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macro [$inst getName] is rotated to [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}

proc require_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are unconnected"
  }
}

proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked timing"
  }
}

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc area_figures {} {
  set block [ord::get_db_block]
  set std_area 0.0
  set cells [std_cells]
  foreach inst $cells {
    set std_area [expr {$std_area + [master_area [$inst getMaster]]}]
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {$core_area > 0 ? 100.0 * ($std_area + $macro_area) / $core_area : 0.0}]
  return [dict create cells [llength $cells] std_area_um2 $std_area macro_area_um2 $macro_area \
    core_area_um2 $core_area utilization_pct $utilization]
}

# late arrival of a rising clock edge at a pin, by corner and clock
proc late_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict set found $corner $clock [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

# latency of every register and SRAM clock pin from its clock's port, as a dict of clock and
# corner to a list of {latency pin}. Clock gates are not sinks, and axi_clk's source latency
# is left out.
proc sink_latencies {} {
  sta::worst_slack -max
  set sources {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    dict for {corner clocks} [late_arrivals $port] {
      dict set sources $name $corner [dict get $clocks $name]
    }
  }
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
      continue
    }
    dict for {corner clocks} [late_arrivals $pin] {
      dict for {clock arrival} $clocks {
        set entry [list [expr {$arrival - [dict get $sources $clock $corner]}] $pin]
        if {[dict exists $latencies $clock $corner]} {
          dict set latencies $clock $corner [linsert [dict get $latencies $clock $corner] end $entry]
        } else {
          dict set latencies $clock $corner [list $entry]
        }
      }
    }
  }
  return $latencies
}

# splits {x y ...} entries by halves along the longer side until each group holds at most size,
# and spans at most reach um when reach is given.
proc split_groups {entries size {reach 0}} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {$reach > 0 && max($width, $height) > [ord::microns_to_dbu $reach]}]
  if {[llength $entries] <= 1 || ([llength $entries] <= $size && !$spread)} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
    [split_groups [lrange $sorted $half end] $size $reach]]
}

# loads of a net (a timing object) by location, as {x y pin}.
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  }
  return $loads
}

# puts a buffer beside each group of up to size loads, level by level from the loads up,
# until the driver itself has at most size loads. Returns the number of buffers.
proc fanout_tree {net cell size prefix} {
  set count 0
  while {[llength [set loads [net_loads $net]]] > $size} {
    foreach group [split_groups $loads $size] {
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
      }
      set n [llength $group]
      insert_buffer -net $net -load_pins [lmap load $group {lindex $load 2}] -buffer_cell $cell \
        -buffer_name ${prefix}_$count -net_name ${prefix}_$count \
        -location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]]
      incr count
    }
  }
  return $count
}

# timing objects of the nets that carry a clock
proc clock_nets {} {
  set ids {}
  foreach net [sta::find_all_clk_nets] {
    dict set ids [$net getId] 1
  }
  set nets {}
  foreach net [get_nets *] {
    if {[dict exists $ids [[sta::sta_to_db_net $net] getId]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc report_stage {stage {parasitics ""}} {
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set figures [area_figures]
  foreach corner $::timing_corners {
    dict set figures setup_ws_${corner}_ns [sta::worst_slack -max -corner $corner]
    dict set figures setup_tns_${corner}_ns [sta::total_negative_slack -max -corner $corner]
    dict set figures hold_ws_${corner}_ns [sta::worst_slack -min -corner $corner]
    dict set figures hold_tns_${corner}_ns [sta::total_negative_slack -min -corner $corner]
  }
  set out [open $::build/reports/$stage.txt w]
  dict for {key value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.3f $value]
    }
    puts $out [format "%-24s %s" $key $value]
    puts [format "figure %-24s %s" $key $value]
  }
  close $out
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $::build/reports/$stage.setup.txt
  set hold_corner [expr {"fast_plain" in $::timing_corners ? "fast_plain" : "fast"}]
  report_checks -path_delay min -corner $hold_corner -format full_clock_expanded -digits 3 > $::build/reports/$stage.hold.txt
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}
