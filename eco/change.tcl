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

# Metal fill comes out while the changed nets are routed, and the kit's fill rules then draw it
# again over the whole die. Drawn again on release 1.2's own layout, they gave the same 575,716
# shapes, so the fill changes only where wires changed.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Only the nets whose pins changed are routed again, and the clock trunk's nets whole, as in the
# flow's ECO. Detailed routing rewrites kept wires where it clears violations: a first trial of
# this change left clk_trunk_2 with an antenna ratio of 626 against 200, which jumpers on the kept
# wire could not mend.
set wide_rules {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      dict set wide_rules [$rule getName] 1
    }
  }
}
# The change list goes in after the incremental global route has started, so that its new nets
# get routes: applied before it, in a first trial, they were left without wires and without an
# error from either router.
global_route -start_incremental
set used [apply_change_list $env(ECO_CHANGE_LIST)]

# every tie net keeps a load, since a tie cell that drives nothing counts as removed
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]
      && [string match sg13g2_tie* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    error "net [$net getName] is left with one pin"
  }
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
      || ($rule ne "NULL" && [dict exists $wide_rules [$rule getName]])} {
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

# Antennas by jumpers alone, since a diode is a new cell. A jumper changes the global route, so
# the net's detailed wire goes and is routed again.
proc antenna_nets {path} {
  check_antennas -report_file $path
  set stream [open $path]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $stream]]
  close $stream
  return [lmap {- name} $names {set name}]
}
for {set round 0} {$round < 3 && [llength [set violating [antenna_nets $build/reports/change_antennas.txt]]]} {incr round} {
  puts "change: antenna round [expr {$round + 1}] on $violating"
  global_route -start_incremental
  repair_antennas_on_clock_nets sg13g2_antennanp -jumper_only
  foreach name $violating {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
}
if {[llength [antenna_nets $build/reports/change_antennas.txt]]} {
  puts "change: antenna violations left, see $build/reports/change_antennas.txt"
}

# every net of two pins or more has a wire
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] nets without wires: [lrange $open 0 9]"
}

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
