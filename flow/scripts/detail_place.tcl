source [file dirname [info script]]/common.tcl

load_stage 3_2_place_resized.odb

# pin registers that repair upsized must legalize too, so they are freed for this step
set pinned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lappend pinned $inst
  }
}
detailed_placement
foreach inst $pinned {
  $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose
odb::dbIntProperty_create [ord::get_db_block] legalized 1

require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

keep_clock_gates
report_stage 3_place -placement
save_stage 3_place
