source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_network.tcl

load_stage 3_place.odb
set block [ord::get_db_block]
proc um {value} {
  return [ord::microns_to_dbu $value]
}

# the SRAM column's east edge and the band's height, from the placed macros and chain pins
set core [$block getCoreArea]
set column_east 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
    set column_east [expr {max($column_east, [$box xMax])}]
  }
}
set band_low 1e12
set band_high 0
foreach bterm [$block getBTerms] {
  if {[string match west_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set band_low [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}
set trunk_x [expr {$column_east + [um [expr {$macro_halo + 5.0}]]}]
set root_y [expr {($band_low + $band_high) / 2}]

# clk trunk: from the pin at the middle of the south edge up the column boundary to a root at
# band level, one buffer about every 250 um, on double width and spacing. Each buffer goes in
# on the port's net, so the trunk grows from the root down to the pin.
create_ndr -name clock_trunk -spacing {Metal3:Metal5 *2} -width {Metal3:Metal5 *2}
set stages [expr {max(1, int(ceil(double($root_y) / [um 250.0])))}]
set trunk_nets {}
for {set index [expr {$stages - 1}]} {$index >= 0} {incr index -1} {
  set y [expr {$root_y * ($index + 1) / $stages}]
  set name [expr {$index == $stages - 1 ? "clk_root" : "clk_trunk_$index"}]
  set buffer [insert_buffer -net clk -buffer_cell sg13g2_buf_16 -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $y]]]
  set trunk_buffer [$block findInst [get_full_name $buffer]]

  # the tree builder takes a net driven by one of its own buffer cells as built, unless the
  # buffer came with the netlist
  $trunk_buffer setSourceType NETLIST
  set net [[$trunk_buffer findITerm X] getNet]
  $net rename $name
  assign_ndr -ndr clock_trunk -net $name
  lappend trunk_nets $name
  if {$index == $stages - 1} {
    set root_buffer $trunk_buffer
  }
}
puts "cts: trunk of $stages buffers on [join [lreverse $trunk_nets]], root at [format %.1f [ord::dbu_to_microns $trunk_x]] [format %.1f [ord::dbu_to_microns $root_y]]"

# the tree is built below the root and on axi_clk from its pin; the named nets keep the trunk
# as placed. A gate with at most 8 registers (the fanout limit), as every leaf copy has, drives
# them through one buffer beside it, since the gate alone gives them up to 370 ps of clock slew
# at the typical corner against 150. A tree of its own would add three buffers a gate, and the
# elevation table's 68 gates put theirs into the AXI block at the south pins, where global routing
# overflowed.
set tree_nets [list clk_root [[[$block findBTerm axi_clk] getNet] getName]]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set drive_master [[ord::get_db] findMaster sg13g2_buf_8]
set direct_gates 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 8} {
    lappend tree_nets [$gated getName]
    continue
  }
  set driver [odb::dbInst_create $block $drive_master "[$inst getName]_drive"]
  set driven [odb::dbNet_create $block "[$gated getName]_drive"]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$driver findITerm A] connect $gated
  [$driver findITerm X] connect $driven
  set box [$inst getBBox]
  $driver setLocation [$box xMax] [$box yMin]
  $driver setPlacementStatus PLACED
  incr direct_gates
}
puts "cts: $direct_gates clock gates drive their registers through one buffer"

# SRAM channels: a tree net from the logic column into a channel routes round the SRAMs to the
# channel's east end, which placement estimates miss by up to 0.7 ns (run 7). Each channel gets
# a branch of its own from the trunk, one buffer at its east end on the trunk net that feeds the
# root, and the tree below it stays inside the channel.
set column {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
    lappend column [list [$box yMin] [$box yMax]]
  }
}
set column [lsort -integer -index 0 $column]
set channels {}
set below [$core yMin]
foreach sram $column {
  lassign $sram low high
  if {$low - $below > [um 60.0] && $low - $below < [um 200.0]} {
    lappend channels [list $below $low]
  }
  set below $high
}
set feed [[$root_buffer findITerm A] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set channel_buffers {}
foreach channel $channels {
  lassign $channel low high
  set index [llength $channel_buffers]
  set moved {}
  foreach iterm [[$block findNet clk_root] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= $column_east && $y > $low && $y < $high} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clk_channel_$index]
  # the net is named apart from its buffer: a net and an instance of one name are not allowed in
  # the netlist, and sign-off's timing left such nets unannotated
  set net [odb::dbNet_create $block clk_channel_${index}_net]
  $net setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setLocation $trunk_x [expr {($low + $high) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType NETLIST
  lappend tree_nets clk_channel_${index}_net
  lappend channel_buffers [list $buffer $low $high]
  puts "cts: channel from y [format %.1f [ord::dbu_to_microns $low]] to [format %.1f [ord::dbu_to_microns $high]] um, [llength $moved] sinks on its own branch"
}
if {[llength $channel_buffers] != 4} {
  error "[llength $channel_buffers] SRAM channels with clock sinks found, 4 expected"
}
#
# Clock gates and SRAM clock pins form the tree's macro sinks, which it clusters by default in
# fours over up to 1609 um. One such cluster joined a gate in the pb2 channel to three in the pb0
# channel, and its routed net went round the SRAMs with 2.4 times the estimated capacitance,
# which made the capture registers behind it 0.4 ns late (run 6). Macro clusters are therefore
# held to the register clusters' 60 um, which keeps each within one channel.
#
# Only the root gets sg13g2_buf_16. Offered it, the tree builder used it for all of its 501
# buffers, which drew 12.5 mW of release 1.3's 32.8 mW, and its 224 dummy loads drew another
# 1.0 mW. A cluster of up to 8 sinks within 60 um needs no more than sg13g2_buf_4.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -distance_between_buffers 300 -obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Each channel's branch is lengthened at its east end until the mean latency of the clock pins in
# the channel is within 0.1 ns of clk's at the slow corner.
proc mean_latency {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [expr {$sum / [llength $entries]}]
}
set channel_delays 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set entries [dict get [sink_latencies] clk slow]
  set clk_mean [mean_latency $entries]
  set lengthened 0
  foreach channel $channel_buffers {
    lassign $channel buffer low high
    set inside {}
    foreach entry $entries {
      set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $entry 1]]] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMax] <= $column_east && $y > $low && $y < $high} {
        lappend inside $entry
      }
    }
    if {![llength $inside]} {
      error "no register or SRAM clock pin found in the channel from y $low to $high"
    }
    if {[mean_latency $inside] < $clk_mean - 0.1} {
      set input [[$buffer findITerm A] getNet]
      set location [$buffer getLocation]
      insert_buffer -net [$input getName] -load_pins [list [$buffer getName]/A] -buffer_cell sg13g2_buf_8 \
        -buffer_name clk_channel_delay_$channel_delays -net_name clk_channel_delay_$channel_delays \
        -location [list [ord::dbu_to_microns [expr {[lindex $location 0] + [um 10.0]}]] [ord::dbu_to_microns [lindex $location 1]]]
      incr channel_delays
      incr lengthened
    }
  }
  if {!$lengthened} {
    break
  }
}
puts "cts: $channel_delays buffers lengthen the channel branches to clk's mean latency"

# The tree builder times a clock gate's pin as a sink, so the registers behind each gate and its
# drive buffer come about 0.2 ns after the free registers of the same branch. Each branch's
# register tree is delayed at its root until its mean latency is within 0.12 ns of the gated
# registers' in that branch: one buffer there does what about 200 balance buffers at the leaves
# did in release 1.3.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc registers_below {net} {
  set registers {}
  foreach inst [clock_loads $net] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      lappend registers $inst
      continue
    }
    foreach pin {X GCLK} {
      set output [$inst findITerm $pin]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend registers {*}[registers_below [$output getNet]]
      }
    }
  }
  return $registers
}
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    foreach register [registers_below [[$inst findITerm GCLK] getNet]] {
      dict set gated $register 1
    }
  }
}
set register_delays 0
foreach root [$block getInsts] {
  if {![regexp {^clkbuf_regs_\d+_$} [$root getName]]} {
    continue
  }
  set tree {}
  foreach register [registers_below [[$root findITerm X] getNet]] {
    dict set tree $register 1
  }
  set branch {}
  foreach register [registers_below [[$root findITerm A] getNet]] {
    if {[dict exists $gated $register] && ![dict exists $tree $register]} {
      dict set branch $register 1
    }
  }
  while {[dict size $branch] && $register_delays < 24} {
    estimate_parasitics -placement
    set tree_entries {}
    set branch_entries {}
    foreach entry [dict get [sink_latencies] clk slow] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $entry 1]]]
      if {[dict exists $tree $inst]} {
        lappend tree_entries $entry
      } elseif {[dict exists $branch $inst]} {
        lappend branch_entries $entry
      }
    }
    if {![llength $tree_entries] || ![llength $branch_entries]} {
      break
    }
    set gap [expr {[mean_latency $branch_entries] - [mean_latency $tree_entries]}]
    puts "cts: [$root getName] clocks [llength $tree_entries] registers [format %.3f $gap] ns before the\
      [llength $branch_entries] gated registers of its branch"
    if {$gap < 0.12} {
      break
    }
    lassign [$root getLocation] x y
    insert_buffer -net [[[$root findITerm A] getNet] getName] -load_pins [list [$root getName]/A] -buffer_cell sg13g2_buf_8 \
      -buffer_name clk_register_delay_$register_delays -net_name clk_register_delay_$register_delays \
      -location [list [ord::dbu_to_microns [expr {$x + [um 10.0]}]] [ord::dbu_to_microns $y]]
    incr register_delays
  }
}
puts "cts: $register_delays buffers delay the register trees"

# skew: in rounds, a buffer goes in ahead of the early sinks of each leaf net until every clk
# register arrives within 0.3 ns of the latest sink at the slow corner. Routing added up to 0.2 ns
# to the spread of placement estimates outside the channels (run 7). An SRAM clock pin is brought
# only within 0.4 ns, since any delay there comes off the read path into its capture registers:
# two balance buffers on u_pb3's clock made it trail them and missed setup by 0.35 ns.
set window 0.3
set macro_window 0.4
set balance_buffers 0
# The target follows the latest sink, but by at most 0.15 ns over that of the first round: left
# free, it crept up round by round as buffered sinks came out past it, and took the insertion
# delay from 2.45 to 2.72 ns (run 15). Held at the first round's, it left 0.55 ns of skew.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set entries [dict get [sink_latencies] clk slow]
  set round_latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
  if {$round == 0} {
    set first_latest $round_latest
  }
  set latest [expr {min($round_latest, $first_latest + 0.15)}]
  set early {}
  foreach entry $entries {
    lassign $entry latency pin
    set sink_window [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? $macro_window : $window}]
    if {$latency < $latest - $sink_window} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts "cts: balance round $round, latest sink [format %.3f $round_latest] ns against [format %.3f $latest] ns,\
    early sinks on [dict size $early] nets"
  if {![dict size $early]} {
    break
  }
  # The early sinks of a net are grouped by place first: one buffer for read_done[1] in the pb0
  # channel and read_done[2] in the pb2 channel, both on a net from the band, went round the
  # SRAMs with 0.76 ns of slew and put the routed skew at 0.82 ns (run 7). Each buffer then
  # drives at most 8 pins within 60 um, which sg13g2_buf_4 does within the clock slew limit.
  dict for {net pins} $early {
    # Sinks are placed by their pins. The corner of an SRAM's outline lies at the core's west edge,
    # and a balance buffer put there for u_pb0's clock pin made it the latest sink at 2.727 ns
    # (run 21, clock tree stage).
    set sinks {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend sinks [list [$box xMin] [$box yMin] $pin]
    }
    foreach group [split_groups $sinks 8 60] {
      lassign [lindex $group 0] x y
      # without explicit names insert_buffer -load_pins crashes
      insert_buffer -net $net -load_pins [lmap sink $group {get_full_name [lindex $sink 2]}] -buffer_cell sg13g2_buf_4 \
        -buffer_name clk_balance_$balance_buffers -net_name clk_balance_$balance_buffers \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr balance_buffers
    }
  }
}
puts "cts: $balance_buffers buffers balance early sinks"

# the tree builder can leave a top net over the fanout limit of 8 (axi_clk's); its loads then
# get buffers of their own.
set split_buffers 0
foreach net [clock_nets] {
  incr split_buffers [fanout_tree $net sg13g2_buf_8 8 clk_split_[[sta::sta_to_db_net $net] getId]]
}
puts "cts: $split_buffers buffers split clock nets over the fanout limit"

# axi_clk reaches its pin within 0.6 ns of clk, and the paths between the clocks are timed as
# synchronous paths, so its tree is lengthened at the pin until its mean sink latency matches
# clk's at the slow corner. Its own tree is about 1.2 ns shorter, which otherwise comes off every
# path from clk into the AXI slave.
set axi_pin [[$block findBTerm axi_clk] getBBox]
set delay_buffers 0
while {$delay_buffers < 24} {
  estimate_parasitics -placement
  set latencies [sink_latencies]
  set clk_mean [mean_latency [dict get $latencies clk slow]]
  set axi_mean [mean_latency [dict get $latencies axi_clk slow]]
  if {$clk_mean - $axi_mean < 0.1} {
    break
  }
  insert_buffer -net [[[$block findBTerm axi_clk] getNet] getName] -buffer_cell sg13g2_buf_8 \
    -buffer_name axi_clk_delay_$delay_buffers -net_name axi_clk_delay_$delay_buffers \
    -location [list [ord::dbu_to_microns [$axi_pin xCenter]] [expr {20.0 + 4.0 * $delay_buffers}]]
  incr delay_buffers
}
puts "cts: $delay_buffers buffers put axi_clk's mean latency at [format %.3f $axi_mean] ns, clk's at [format %.3f $clk_mean] ns"

estimate_parasitics -placement
detailed_placement

# global_connect passes over dont_touch cells, so the clock cells get their supplies first
global_connect
hold_clock_network
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
# hold buffers sit on long wires too (hold22936 drove 367 fF in run 9)
repair_design -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies
keep_clock_gates

report_stage 4_cts -placement
save_stage 4_cts

source [file dirname [info script]]/clock_report.tcl
