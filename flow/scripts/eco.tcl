source [file dirname [info script]]/common.tcl

load_stage $env(ECO_FROM).odb
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the routed wires, extracted, give the repairs their starting point; the parasitics reach the
# timing corners only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$env(ECO_TO)_before.spef
read_spef $build/$env(ECO_TO)_before.spef
report_stage $env(ECO_TO)_before

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
set before [cell_state]

# slew, capacitance and timing on the routed database. Wires kept across the edits gave the router
# non-orthogonal segments (DRT-1010) at moved pins, so every signal wire is routed again from the
# updated global routes.
remove_fillers
global_route -start_incremental
# setup is repaired in functional mode, since shift runs at 40 ns; hold covers both modes. On the
# routed layout of 0954a63 the same worst path read 0.235 ns short here and 0.820 ns short at
# sign-off, and sign-off found slew and capacitance misses that this extraction did not, so the
# repairs keep margins of 0.6 ns and 20%.
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.6 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05

# only new and resized cells move to legalize
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $before] cells before, $changed new, resized or moved, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/$env(ECO_TO)_congestion.rpt

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

set route_options [list -output_drc $build/reports/$env(ECO_TO)_drc.rpt -output_maze $build/logs/$env(ECO_TO)_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/$env(ECO_TO)_antennas.txt

global_connect
require_supplies
keep_clock_gates
save_stage $env(ECO_TO)
