source [file dirname [info script]]/common.tcl

# Lengths of the register-to-register paths between units on CROSSINGS_DB: for each endpoint
# the worst path at the slow corner, measured as the Manhattan distance from pin to pin along it.
# Written to CROSSINGS_REPORT.
load_stage $env(CROSSINGS_DB)
# clocks are propagated once the tree is built and recorded
if {[odb::dbStringProperty_find [ord::get_db_block] clock_network] ne "NULL"} {
  set ::clock_tree_built 1
  read_constraints $env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

proc pin_location {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq ""} {
    return ""
  }
  set box [[$db_pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_length {path} {
  set length 0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set here [pin_location $pin]
    if {$here eq ""} {
      continue
    }
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  return [ord::dbu_to_microns $length]
}

proc unit_pins {pattern kind} {
  set cells [get_cells -quiet -filter "full_name =~ $pattern" *]
  if {$kind eq "from"} {
    return [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  }
  return [get_pins -quiet -of_objects $cells -filter "direction == input && is_register_clock == 0"]
}

set classes {
  "plane buffer channels to classifier" u_plane_buffer.gen_capture* u_cube_classifier.*
  "return detector to plane buffer requests" u_return_detector.* u_plane_buffer.request*
  "classifier to cube FIFO" u_cube_classifier.* u_cube_fifo.*
}
set out [open $env(CROSSINGS_REPORT) w]
foreach {label from to} $classes {
  set from_pins [unit_pins $from from]
  set to_cells [get_cells -quiet -filter "full_name =~ $to" *]
  if {![llength $from_pins] || ![llength $to_cells]} {
    error "no registers found for $label"
  }
  set paths [find_timing_paths -path_delay max -corner slow -from $from_pins -to $to_cells \
    -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no path found for $label"
  }
  set lengths {}
  set worst_slack 1e9
  foreach path $paths {
    lappend lengths [path_length $path]
    set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
  }
  if {[info exists env(CROSSINGS_VERBOSE)]} {
    set path [lindex $paths 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      puts "crossings: [get_full_name $pin] [pin_location $pin]"
    }
  }
  set lengths [lsort -real $lengths]
  set long 0
  foreach length $lengths {
    incr long [expr {$length > 1000.0}]
  }
  set line [format "%-42s %5d endpoints, path length median %6.0f um, longest %6.0f um, %4d over 1 mm, worst slack %.3f ns" \
    $label [llength $lengths] [lindex $lengths [expr {[llength $lengths] / 2}]] [lindex $lengths end] $long $worst_slack]
  puts $out $line
  puts "crossings: $line"
}
close $out
