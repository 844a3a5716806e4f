source [file join [file dirname [info script]] view_session.tcl]

set corner $env(VIEWS_CORNER)
load_database $env(VIEWS_ODB)
read_parasitics

# functional mode: read_constraints frees scan_en for the flow's repair, and it is held again
read_constraints $env(VIEWS_SDC)
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
require_no_driving_cell $build/views_$corner.sdc

write_timing_model -library_name cauca_vse_$corner -cell_name cauca_vse $env(VIEWS_DIR)/cauca_vse_$corner.lib
puts "views: wrote $env(VIEWS_DIR)/cauca_vse_$corner.lib"
