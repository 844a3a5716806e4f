source [file dirname [info script]]/../flow/scripts/common.tcl
source [file dirname [info script]]/../flow/scripts/clock_network.tcl
source [file dirname [info script]]/apply_change.tcl

load_database $env(ECO_START)
read_constraints $env(FLOW_SDC)
set block [ord::get_db_block]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc fill_shapes {block} {
  set shapes {}
  foreach fill [$block getFills] {
    set box [$fill getRect]
    lappend shapes "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $shapes]
}

proc cell_state {block} {
  return [lsort [lmap inst [$block getInsts] {
    string cat [$inst getName] " " [[$inst getMaster] getName] " " [$inst getLocation] " " [$inst getOrient]
  }]]
}

set cells_before [cell_state $block]
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set fill_before [fill_shapes $block]

# the change list
set used [apply_change_list $env(ECO_CHANGE_LIST)]

# Metal fill comes out while the changed nets are routed, and the kit's fill rules then draw it
# again over the whole die. Drawn again on release 1.2's own layout, they gave the same 575,716
# shapes, so the fill changes only where wires changed.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# A tie net whose spare inputs were all taken keeps its tie cell alone, and goes, so that the tie
# drives nothing, as a spare output does.
set emptied {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]
      && [[[[lindex [$net getITerms] 0] getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    lappend emptied [$net getName]
    set tie [[lindex [$net getITerms] 0] getInst]
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    $tie setDoNotTouch 1
  }
}
puts "change: [llength $emptied] tie nets left without a load are removed: $emptied"

# only the nets whose pins changed are routed again
global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "change: [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/change_congestion.rpt

set route_options [list -output_drc $build/reports/change_drc.rpt -output_maze $build/logs/change_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# antennas by jumpers alone, since a diode is a new cell
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas_on_clock_nets sg13g2_antennanp -jumper_only
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/change_antennas.txt

density_fill -rules [file dirname $flow_scripts]/fill/metal_fill.json
set fill_after [fill_shapes $block]
set removed 0
set before_set {}
set added 0
set layers {}
foreach shape $fill_before {
  dict set before_set $shape 1
}
foreach shape $fill_after {
  if {![dict exists $before_set $shape]} {
    incr added
    dict incr layers [lindex $shape 0]
  } else {
    dict unset before_set $shape
  }
}
set removed [dict size $before_set]
dict for {shape -} $before_set {
  dict incr layers [lindex $shape 0]
}
puts "change: fill [llength $fill_before] shapes before, [llength $fill_after] after, $removed gone and $added new"
puts "change: fill shapes that differ by layer: $layers"
if {[dict exists $layers TopMetal2]} {
  error "fill on TopMetal2"
}

# the change may touch nothing but wires: the same cells, in the same places
if {[cell_state $block] ne $cells_before} {
  error "the change moved, added or removed a cell"
}

global_connect
require_supplies
keep_clock_gates
check_clock_network

set out [open $build/reports/change.txt w]
puts $out "spare cells used [llength $used]"
puts $out "nets routed again [llength $rerouted]"
puts $out "fill shapes gone $removed"
puts $out "fill shapes new $added"
puts $out "fill layers changed $layers"
close $out

# the final stage reads the filled database under this name
save_stage 5_5_fill
