source [file dirname [info script]]/common.tcl

load_stage 2_1_floorplan.odb

# on this kit scan_replace fails once the power grid exists, so it runs ahead of it.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# every scan enable joins scan_en now; the chains are stitched by location after placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    $pin connect $scan_enable
    incr replaced
  }
}
puts "scan: $replaced scan flops"

keep_clock_gates
report_stage 2_2_scan
save_stage 2_2_scan
