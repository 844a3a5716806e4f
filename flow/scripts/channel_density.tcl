source [file dirname [info script]]/common.tcl

# density of the SRAM channels on CHANNEL_DB, written to CHANNEL_REPORT: the five open rows along
# each SRAM's pin edge (beyond its halo) and the interior between them, which is blocked during
# global placement
load_database $env(CHANNEL_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set rows [ord::microns_to_dbu [expr {5 * 3.78}]]
set column {}
set column_east 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
    lappend column [list [$box yMin] [$box yMax] [$inst getName]]
    set column_east [expr {max($column_east, [$box xMax])}]
  }
}
set strips {}
set below [list [$core yMin] [$core yMin] core]
foreach sram [lsort -integer -index 0 $column] {
  lassign $below below_low below_high below_name
  lassign $sram low high name
  if {$low - $below_high > [ord::microns_to_dbu 60.0] && $low - $below_high < [ord::microns_to_dbu 200.0]} {
    set bottom [expr {$below_name eq "core" ? $below_high : $below_high + $halo}]
    set top [expr {$low - $halo}]
    lappend strips [list "$name, rows along its edge" [expr {$top - $rows}] $top]
    lappend strips [list "$name, channel interior" [expr {$bottom + $rows}] [expr {$top - $rows}]]
    if {$below_name ne "core"} {
      lappend strips [list "$below_name, rows along its edge" $bottom [expr {$bottom + $rows}]]
    }
  }
  set below $sram
}
if {[llength $strips] != 11} {
  error "[llength $strips] channel strips found, 11 expected (four channels, one on the core edge)"
}
set out [open $env(CHANNEL_REPORT) w]
foreach strip $strips {
  lassign $strip label y0 y1
  set area 0.0
  set count 0
  set tie 0
  set buffers 0
  foreach inst [std_cells] {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= $column_east && $y >= $y0 && $y < $y1} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
      incr count
      set master [[$inst getMaster] getName]
      incr tie [string match sg13g2_tie* $master]
      incr buffers [string match sg13g2_buf* $master]
    }
  }
  set strip_area [expr {[ord::dbu_to_microns [expr {$column_east - [$core xMin]}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  set line [format "%-52s %5d cells (%4d tie, %4d buffers) %5.1f%% of %6.0f um2" $label $count $tie $buffers \
    [expr {100.0 * $area / $strip_area}] $strip_area]
  puts $out $line
  puts "channel: $line"
}
close $out
