source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl

# Writes what rc_fit.py compares, from one routed database (RC_FIT_DB) and the SPEF of each corner
# extracted from it (RC_FIT_SPEF, the base name of BASE_slow.spef and BASE_fast.spef), into RC_FIT_OUT:
#   route.def                   the routed wires, for each net's length by layer and its vias
#   place_nominal_CORNER.spef   the placement and global-route estimates of every net at each
#   grt_nominal_CORNER.spef     corner, on the platform's nominal layer and wire RC
#   place_CORNER.spef           the same estimates on the fitted RC of layer_rc.tcl
#   grt_CORNER.spef
#   channel_nets.txt            the nets with a pin inside an SRAM channel
#   slack_grt.txt, slack_ext.txt  the 20 worst slow-corner setup endpoints on the global-route
#                               estimate, and the same endpoints on the extracted SPEFs
set out $env(RC_FIT_OUT)
file mkdir $out
load_stage $env(RC_FIT_DB)
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$env(RC_FIT_DB) holds no global routes"
}

write_def $out/route.def

# channels as the clock tree finds them: gaps of 60 to 200 um between the SRAMs of the column
# on the core's west edge
set core [$block getCoreArea]
set column {}
set column_east 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
    lappend column [list [$box yMin] [$box yMax]]
    set column_east [expr {max($column_east, [$box xMax])}]
  }
}
set channels {}
set below [$core yMin]
foreach sram [lsort -integer -index 0 $column] {
  lassign $sram low high
  if {$low - $below > [ord::microns_to_dbu 60.0] && $low - $below < [ord::microns_to_dbu 200.0]} {
    lappend channels [list $below $low]
  }
  set below $high
}
if {[llength $channels] < 2} {
  error "[llength $channels] SRAM channels found"
}
set stream [open $out/channel_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] > $column_east || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach channel $channels {
      if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
        set inside 1
      }
    }
  }
  if {$inside} {
    puts $stream [$net getName]
    incr count
  }
}
close $stream
puts "rc_fit: [llength $channels] channels, $count nets with a pin inside one"

proc worst_endpoints {count} {
  set found {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

proc write_slacks {file endpoints} {
  set stream [open $file w]
  foreach entry $endpoints {
    puts $stream [format "%s %.3f" {*}$entry]
  }
  close $stream
}

# the fit starts from the platform's nominal values, and the comparison uses the fitted ones
source $::flow(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::clock_layers
estimate_parasitics -placement -spef_file $out/place_nominal.spef
estimate_parasitics -global_routing -spef_file $out/grt_nominal.spef

source $::flow_scripts/layer_rc.tcl
estimate_parasitics -placement -spef_file $out/place.spef
estimate_parasitics -global_routing -spef_file $out/grt.spef
set grt [worst_endpoints 20]
write_slacks $out/slack_grt.txt $grt

read_corner_spefs $env(RC_FIT_SPEF)
set ext {}
foreach entry $grt {
  set pin [get_pins -quiet [lindex $entry 0]]
  if {$pin eq ""} {
    set pin [get_ports [lindex $entry 0]]
  }
  lappend ext [list [lindex $entry 0] [get_property $pin slack_max]]
}
write_slacks $out/slack_ext.txt $ext
