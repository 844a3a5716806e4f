set step $env(PORT_STEP)
set corner $env(VIEWS_CORNER)
set work $env(PORT_WORK)
set scripts [file dirname [info script]]

# worst slack over the paths from or to one port; a port without a timed path is a miss
proc worst_slack {direction port side} {
  set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]]
}

# setup and hold constraint of each input and late and early clock-to-output of each output,
# each against the clk edge at the macro's clk pin, with zero port delays and no uncertainty
proc port_figures {file} {
  set chain_inputs [get_ports -filter "direction == input" {west_* east_*}]
  set chain_outputs [get_ports -filter "direction == output" {west_* east_*}]
  set_input_delay 0.0 -clock clk $chain_inputs
  set_output_delay 0.0 -clock clk $chain_outputs
  set_clock_uncertainty 0.0 [all_clocks]
  unset_timing_derate
  set period [get_property [get_clocks clk] period]
  set stream [open $file w]
  foreach port $chain_inputs {
    set setup [worst_slack from $port max]
    set hold [worst_slack from $port min]
    if {$setup eq "" || $hold eq ""} {
      error "[get_full_name $port] reaches no register"
    }
    puts $stream [format "%s input %.4f %.4f" [get_full_name $port] [expr {$period - $setup}] [expr {-$hold}]]
  }
  foreach port $chain_outputs {
    set late [worst_slack to $port max]
    set early [worst_slack to $port min]
    if {$late eq "" || $early eq ""} {
      error "[get_full_name $port] is reached by no register"
    }
    puts $stream [format "%s output %.4f %.4f" [get_full_name $port] [expr {$period - $late}] $early]
  }
  close $stream
}

# figures of a file written by port_figures or by the inside step, as a dict by port
proc read_figures {file} {
  set figures {}
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $figures
}

# inside delay of every chain port, as sign-off times the functional mode: the port budgets
# are set to zero at the reference pin that the constraints chose, so that the slack leaves
# the period less the inside delay, counted from the mean clock arrival
if {$step eq "inside"} {
  source [file join $scripts view_session.tcl]
  load_database $env(VIEWS_ODB)
  read_parasitics
  set ::clock_tree_built 1
  read_constraints $env(PORT_SDC)
  set_case_analysis 0 [get_ports scan_en]
  set_propagated_clock [all_clocks]

  set chain_inputs [get_ports -filter "direction == input" {west_* east_*}]
  set chain_outputs [get_ports -filter "direction == output" {west_* east_*}]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside 0.0 $chain_inputs
  set_output_delay {*}$outside 0.0 $chain_outputs
  set_clock_uncertainty 0.0 [all_clocks]
  set period [get_property [get_clocks clk] period]
  puts [format "port %-5s inside delays against %s, mean clk arrival %.3f ns" \
    $corner [get_full_name [lindex $outside end]] [mean_clock_arrival clk]]

  set stream [open $work/inside_$corner.txt w]
  foreach port $chain_inputs {
    set slack [worst_slack from $port max]
    if {$slack eq ""} {
      error "[get_full_name $port] reaches no register"
    }
    puts $stream [format "%s %.4f" [get_full_name $port] [expr {$period - $slack}]]
  }
  foreach port $chain_outputs {
    set slack [worst_slack to $port max]
    if {$slack eq ""} {
      error "[get_full_name $port] is reached by no register"
    }
    puts $stream [format "%s %.4f" [get_full_name $port] [expr {$period - $slack}]]
  }
  close $stream
}

# the routed macro under the constraints that the models were written from
if {$step eq "layout"} {
  source [file join $scripts view_session.tcl]
  load_database $env(VIEWS_ODB)
  read_parasitics
  read_constraints $env(VIEWS_SDC)
  set_case_analysis 0 [get_ports scan_en]
  set_propagated_clock [all_clocks]
  require_no_driving_cell $work/layout_$corner.sdc
  port_figures $work/layout_$corner.txt
}

# the Liberty model as one instance under the same constraints, against the two files above
if {$step eq "model"} {
  source [file join $scripts row_netlist.tcl]
  read_liberty $env(PORT_LIBERTY)
  write_row_netlist cauca_vse 1 cauca_vse_model $work/model_$corner.v
  read_verilog $work/model_$corner.v
  link_design cauca_vse_model
  read_sdc $env(VIEWS_SDC)

  # with an ideal clock, OpenSTA moves the model's clk pin ahead by the clock tree path of the
  # model, so that its registers clock at the ideal edge; propagated, its arcs count from the pin
  set_propagated_clock [all_clocks]
  port_figures $work/model_$corner.txt
  set slew [get_property [lindex [get_ports -filter "direction == input" west_*] 0] slew_max]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [get_ports -filter "direction == output" east_*] 0] max]]
  puts [format "port %-5s figures at %.3f ns input slew and %.3f pF output load, without derates or uncertainty" $corner $slew $load]

  set inside [read_figures $work/inside_$corner.txt]
  set layout [read_figures $work/layout_$corner.txt]
  set model [read_figures $work/model_$corner.txt]
  set inside_limit $env(PORT_INSIDE_LIMIT)
  set tolerance $env(PORT_TOLERANCE)
  set misses 0
  set groups {}
  dict for {port figures} $layout {
    lassign $figures direction first second
    lassign [dict get $model $port] model_direction model_first model_second
    set delay [lindex [dict get $inside $port] 0]
    set differences [list [expr {abs($model_first - $first)}] [expr {abs($model_second - $second)}]]
    set difference [tcl::mathfunc::max {*}$differences]
    set faults {}
    if {$delay > $inside_limit} {
      lappend faults inside
    }
    if {$difference > $tolerance || $model_direction ne $direction} {
      lappend faults model
    }
    set verdict [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]
    incr misses [expr {[llength $faults] > 0}]
    set names [expr {$direction eq "input" ? {setup hold} : {late early}}]
    puts [format "port %-5s %-18s %-6s inside %6.3f  %-5s layout %6.3f model %6.3f  %-5s layout %6.3f model %6.3f  %s" \
      $corner $port $direction $delay [lindex $names 0] $first $model_first [lindex $names 1] $second $model_second $verdict]

    regsub {\[[0-9]+\]$} $port {} group
    if {![dict exists $groups $group]} {
      dict set groups $group [list $delay $difference]
    }
    lassign [dict get $groups $group] worst_delay worst_difference
    dict set groups $group [list [expr {max($worst_delay, $delay)}] [expr {max($worst_difference, $difference)}]]
  }
  dict for {group figures} [lsort -stride 2 -index 0 $groups] {
    lassign $figures worst_delay worst_difference
    puts [format "group %-5s %-14s worst inside %6.3f ns (limit %.3f), worst model difference %6.3f ns (limit %.3f)" \
      $corner $group $worst_delay $inside_limit $worst_difference $tolerance]
  }
  if {$misses} {
    puts "port timing $corner: FAIL, $misses of [dict size $layout] ports miss"
    exit 1
  }
  puts "port timing $corner: PASS, [dict size $layout] ports"
}
