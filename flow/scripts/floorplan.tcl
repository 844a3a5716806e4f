source [file dirname [info script]]/common.tcl

read_libraries
read_db $build/1_synth.odb
source $flow(PLATFORM_DIR)/setRC.tcl
set_dont_use $flow(DONT_USE_CELLS)
read_constraints $env(FLOW_SDC)
keep_clock_gates
require_constrained

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  return [ord::microns_to_dbu $value]
}

# netlist clean-up
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}
if {$flow(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# outline
source [file dirname [info script]]/outline.tcl
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master and instance name
proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# the edge that holds a macro's signal pins, from its LEF.
proc pin_edge {master} {
  set low_y 1e12
  set high_y -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low_y [expr {min($low_y, [$box yMin])}]
        set high_y [expr {max($high_y, [$box yMax])}]
      }
    }
  }
  if {$high_y <= [$master getHeight] / 2} {
    return south
  }
  if {$low_y >= [$master getHeight] / 2} {
    return north
  }
  error "[$master getName] has signal pins on both halves"
}

proc orientation_facing {inst facing} {
  set edge [pin_edge [$inst getMaster]]
  return [expr {$edge eq $facing ? "R0" : "MX"}]
}

set pb0 [find_macro RM_IHPSG13_1P_512x64* {u_pb0\W}]
set pb1 [find_macro RM_IHPSG13_1P_512x64* {u_pb1\W}]
set pb2 [find_macro RM_IHPSG13_1P_512x64* {u_pb2\W}]
set pb3 [find_macro RM_IHPSG13_1P_512x64* {u_pb3\W}]
set seam [find_macro RM_IHPSG13_2P_512x16* {u_seam\W}]
set fq0 [find_macro RM_IHPSG13_2P_256x32* {u_fq0\W}]
set fq1 [find_macro RM_IHPSG13_2P_256x32* {u_fq1\W}]
set fq2 [find_macro RM_IHPSG13_2P_256x32* {u_fq2\W}]

proc height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
proc width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

# SRAM column: pairs face each other across channels, back to back elsewhere, and the band
# between pb3 and fq0 carries the chains; channels and band share what the SRAMs leave
# in the ratio 80 to 220
set back_gap $macro_halo
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set sram_height 0.0
foreach inst [list $pb0 $pb1 $pb2 $pb3 $fq0 $fq1 $fq2] {
  set sram_height [expr {$sram_height + [height $inst]}]
}
set free_height [expr {$core_height - $sram_height - 2 * $back_gap}]
set scale [expr {$free_height / (4 * 80.0 + 220.0)}]
if {$scale < 0.9} {
  error "the SRAM column leaves [format %.1f $free_height] um for four channels and the band, under 90% of the plan"
}

# positions are snapped to the row grid
proc row_snap {y} {
  global core_y0 row_height
  return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}
set channel [expr {80.0 * $scale}]
set stack {}
set top $core_y1
foreach {inst facing below} [list \
    $pb0 south $channel $pb1 north $back_gap $pb2 south $channel $pb3 north 0 \
    $fq0 south $channel $fq1 north $back_gap $fq2 south 0] {
  set y [row_snap [expr {$top - [height $inst]}]]
  lappend stack $inst $facing $y
  set top [expr {$y - $below}]
  if {$inst eq $pb3} {
    set band_top $y
    set top [expr {$y - 220.0 * $scale}]
  }
  if {$inst eq $fq0} {
    set band_bottom [expr {$y + [height $inst]}]
  }
}

foreach {inst facing y} $stack {
  $inst setOrient [orientation_facing $inst $facing]
  $inst setLocation [um $core_x0] [um $y]
  $inst setPlacementStatus FIRM
}

# seam SRAM in the logic column, against the east edge, pins down into the band
set seam_x [expr {$core_x0 + floor(($core_width - [width $seam]) / $site_width) * $site_width}]
$seam setOrient [orientation_facing $seam south]
$seam setLocation [um $seam_x] [um [expr {$band_top + $macro_halo}]]
$seam setPlacementStatus FIRM

set sram_east 0.0
foreach {inst facing y} $stack {
  set sram_east [expr {max($sram_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
}
set column_boundary [expr {$sram_east + $macro_halo}]

set plan [list \
  "channels [format %.2f $channel] um, band [format %.2f [expr {$band_top - $band_bottom}]] um from y [format %.2f $band_bottom] to [format %.2f $band_top]" \
  "SRAM column from x [format %.2f $core_x0] to [format %.2f $sram_east], column boundary with its halo at [format %.2f $column_boundary]"]
foreach {inst facing y} $stack {
  lappend plan "[format %-34s [$inst getName]] [$inst getOrient] y [format %8.2f $y] pins face $facing"
}
lappend plan "[format %-34s [$seam getName]] [$seam getOrient] at [format %.2f $seam_x] [format %.2f [expr {$band_top + $macro_halo}]] pins face south"
foreach line $plan {
  puts "floorplan: $line"
}

check_macros

# keep-outs: no rows under a macro or its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [um $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# channel interiors: the placer filled them with the classifier's logic, whose paths then ran from
# channel to channel around the SRAMs (-2.0 ns after routing). Only 5 rows along each pin edge
# stay open, for the SRAM capture registers and the buffers of the SRAM inputs.
set capture_rows [expr {5 * $row_height}]
set edges {}
foreach {inst facing y} $stack {
  set box [$inst getBBox]
  lappend edges [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] $facing]
}
set edges [lsort -real -index 0 $edges]
set below [list $core_y0 $core_y0 none]
set channel_blockages 0
foreach edge $edges {
  lassign $below below_low below_high below_facing
  lassign $edge low high facing
  set bottom [expr {$below_high + ($below_facing eq "north" ? $macro_halo + $capture_rows : 0.0)}]
  set top [expr {$low - ($facing eq "south" ? $macro_halo + $capture_rows : 0.0)}]
  if {($below_facing eq "north" || $facing eq "south") && $top - $bottom > $row_height} {
    odb::dbBlockage_create $block [um $core_x0] [um $bottom] [um $sram_east] [um $top]
    lappend plan "placement blockage from y [format %.2f $bottom] to [format %.2f $top] in the channel below y [format %.2f $low]"
    incr channel_blockages
  }
  set below $edge
}
if {$channel_blockages != 4} {
  error "$channel_blockages channels found, 4 expected"
}

# pins from the pin order file
proc expand_pins {text} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $text -> base first last]} {
    set names {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $text]
}
set order {}
set handle [open $env(FLOW_PIN_ORDER)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(west|east|south|north) (\S+)$} $line -> edge layer]} {
    dict set order $edge layer $layer
    dict set order $edge pins {}
    continue
  }
  dict with order $edge {
    lappend pins {*}[expand_pins $line]
  }
}
close $handle
if {[dict exists $order north]} {
  error "the north edge is kept free of pins"
}
set placed {}
foreach edge [dict keys $order] {
  foreach name [dict get $order $edge pins] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order names $name, which is no port"
    }
    if {[dict exists $placed $name]} {
      error "pin order names $name twice"
    }
    dict set placed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}
foreach west [dict get $order west pins] east [dict get $order east pins] {
  if {"east_[string range $west 5 end]" ne $east} {
    error "east pin $east does not mirror west pin $west"
  }
}

# west and east pins run at three Metal3 tracks, centred on the band.
set chain_pitch 1.26
set chain_count [llength [dict get $order west pins]]
set chain_span [expr {($chain_count - 1) * $chain_pitch}]
if {$chain_span > $band_top - $band_bottom - 2 * $macro_halo} {
  error "[format %.1f $chain_span] um of chain pins do not fit the band"
}
set chain_y0 [expr {0.42 * round((($band_bottom + $band_top - $chain_span) / 2) / 0.42)}]
set pin_width 0.20
set pin_length 1.00
foreach edge {west east} {
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set y $chain_y0
  foreach name [dict get $order $edge pins] {
    place_pin -pin_name $name -layer [dict get $order $edge layer] -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    set y [expr {$y + $chain_pitch}]
  }
}

# south pins sit below the logic column, with clk first at the column boundary.
set south_pitch 3.84
set x [expr {0.48 * round($column_boundary / 0.48)}]
foreach name [dict get $order south pins] {
  place_pin -pin_name $name -layer [dict get $order south layer] -location [list $x 0] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
if {$x - $south_pitch > $core_x1} {
  error "south pins run past the core"
}
set clk_x [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] xCenter]]
lappend plan "west and east pins from y [format %.2f $chain_y0] at [format %.2f $chain_pitch] um on Metal3" \
  "south pins from x [format %.2f $clk_x] (clk) at [format %.2f $south_pitch] um on Metal4, middle of the south edge at [format %.2f [expr {$die_width / 2}]]"

set out [open $build/reports/floorplan_plan.txt w]
puts $out [join $plan \n]
close $out

report_stage 2_1_floorplan
save_stage 2_1_floorplan
