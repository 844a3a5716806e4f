set target_utilization 0.53
set aspect 1.3
set site_width 0.48
set row_height 3.78

# margins of 32 sites and 4 rows keep the core on the routing grid of 0.48 um by 0.42 um
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]

# port buffers, fanout trees, the clock tree with its leaf gates, hold buffers and timing repair
# grew the cell area by 40% from synthesis with scan to the trial clock tree
set repair_allowance 0.40

set synth_area 0.0
set scan_growth 0.0
set flops 0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set synth_area [expr {$synth_area + $area}]
  set name [$master getName]
  if {[regsub {^sg13g2_d} $name sg13g2_sd twin] && [set scan_master [[ord::get_db] findMaster $twin]] ne "NULL"} {
    incr flops
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - $area}]
  }
}
set cell_area [expr {($synth_area + $scan_growth) * (1.0 + $repair_allowance)}]
set core_target [expr {($cell_area + $sram_area) / $target_utilization}]

# (W - 2 mx) (aspect W - 2 my) = core area, solved for the die width W
set a $aspect
set b [expr {-(2.0 * $margin_y + 2.0 * $aspect * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_width_exact [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  lassign $::env(FLOW_OUTLINE) die_width die_height
  set sites [expr {round(($die_width - 2 * $margin_x) / $site_width)}]
  set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
  set outline_source "fixed by FLOW_OUTLINE"
} else {
  set sites [expr {int(ceil(($die_width_exact - 2 * $margin_x) / $site_width))}]
  set rows [expr {int(ceil(($aspect * ($sites * $site_width + 2 * $margin_x) - 2 * $margin_y) / $row_height))}]
  set outline_source "computed"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set planned_utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]

set derivation [list \
  "synthesized cell area, buffers removed   [format %10.0f $synth_area] um2" \
  "scan twins for $flops flops                [format %10.0f $scan_growth] um2" \
  "allowance for tree and repair [format %4.0f%% [expr {100 * $repair_allowance}]]     [format %10.0f [expr {$cell_area - $synth_area - $scan_growth}]] um2" \
  "expected placed cell area              [format %10.0f $cell_area] um2" \
  "SRAM area                              [format %10.0f $sram_area] um2" \
  "core area at [format %.0f%% [expr {100 * $target_utilization}]] utilization          [format %10.0f $core_target] um2" \
  "die width for height = $aspect x width   [format %10.2f $die_width_exact] um" \
  "outline ($outline_source): die [format %.2f $die_width] x [format %.2f $die_height] um, core $sites sites x $rows rows = [format %.2f $core_width] x [format %.2f $core_height] um" \
  "margins [format %.2f $margin_x] um west and east, [format %.2f $margin_y] um south and north" \
  "height / width [format %.4f [expr {$die_height / $die_width}]], planned utilization [format %.2f%% $planned_utilization]"]
foreach line $derivation {
  puts "outline: $line"
}
set out [open $build/reports/outline.txt w]
puts $out [join $derivation \n]
close $out
