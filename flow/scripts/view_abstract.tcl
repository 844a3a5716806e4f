source [file join [file dirname [info script]] common.tcl]

set views $env(VIEWS_DIR)
load_database $env(VIEWS_ODB)

# parasitics before the constraints: the port budgets follow the clock arrivals that they give
if {$env(VIEWS_SPEF) eq ""} {
  puts "note: no SPEF given, so the SPEF view is estimated from placement"
  estimate_parasitics -placement -spef_file $build/estimate.spef
  file copy -force $build/estimate_slow.spef $views/cauca_vse.spef
} else {
  read_spef $env(VIEWS_SPEF)
}

# functional constraints as sign-off reads them
set ::clock_tree_built 1
read_constraints $env(VIEWS_FUNC_SDC)
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/cauca_vse.sdc

write_abstract_lef -bloat_occupied_layers $views/cauca_vse.lef

# fill, decap and antenna cells are left out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/cauca_vse.v
puts "views: wrote the LEF, SDC and netlist in $views"
