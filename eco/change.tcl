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

# Antennas without a new cell: a net over the ratio also drives the input of the nearest unused
# spare inverter, whose gate area adds to that of the pin, and is routed again. In the third
# trial, jumpers left eco_count_half1 (300 um on Metal3 and Metal4 into a NAND input) at a
# cumulative ratio of 237 against 200 in three rounds.
proc antenna_pins {path} {
  check_antennas -report_file $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {- net pin} [regexp -all -inline -line {^Net: (\S+)\n\s+Pin:\s+(\S+)} $text] {
    dict set pins $net $pin
  }
  return $pins
}

proc spare_load {block near_inst used} {
  lassign [$near_inst getLocation] x y
  set best {}
  set distance 1e18
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_inv_* $name] || [dict exists $used $name]} {
      continue
    }
    set tie [[$inst findITerm A] getNet]
    if {$tie eq "NULL" || [llength [$tie getITerms]] < 4} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  return $best
}

set antenna_loads {}
for {set round 0} {$round < 3 && [dict size [set violating [antenna_pins $build/reports/change_antennas.txt]]]} {incr round} {
  global_route -start_incremental
  dict for {name pin} $violating {
    set net [$block findNet $name]
    set load [spare_load $block [$block findInst [lindex [split $pin /] 0]] [dict merge [concat {*}[lmap u $used {list $u 1}]] $antenna_loads]]
    if {$load eq ""} {
      error "no unused spare inverter for the antenna of $name"
    }
    set iterm [$load findITerm A]
    set tie [$iterm getNet]
    foreach object [list $load $tie $net] {
      $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch 1
    dict set antenna_loads [$load getName] $name
    puts "change: antenna round [expr {$round + 1}]: $name ($pin) also drives [$load getName]/A"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
}
if {[dict size [antenna_pins $build/reports/change_antennas.txt]]} {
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
puts $out "spare cells used [expr {[llength $used] + [dict size $antenna_loads]}]"
dict for {load name} $antenna_loads {
  puts $out "antenna load $load on $name"
}
puts $out "nets routed again [llength $rerouted]"
puts $out "fill shapes gone $removed"
puts $out "fill shapes new $added"
puts $out "fill layers changed $layers"
close $out

# the final stage reads the filled database under this name
save_stage 5_5_fill
