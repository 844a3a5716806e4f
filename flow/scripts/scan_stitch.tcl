# the clock port that reaches a register, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach name {CLK A} {
      if {[set pin [$driver findITerm $name]] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "scan register [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}
set clk_count [llength [dict get $domains clk]]
set axi_count [llength [dict get $domains axi_clk]]

# the fewest axi_clk chains that keep each at most half as long as a clk chain, so that a load
# takes the same time with the chip's divider left in.
set chain_count 8
for {set axi_chains 1} {$axi_chains < $chain_count} {incr axi_chains} {
  set clk_length [expr {int(ceil(double($clk_count) / ($chain_count - $axi_chains)))}]
  set axi_length [expr {int(ceil(double($axi_count) / $axi_chains))}]
  if {2 * $axi_length <= $clk_length} {
    break
  }
}
if {$axi_chains == $chain_count} {
  error "no split of $clk_count clk and $axi_count axi_clk registers into $chain_count chains keeps the axi_clk chains at half length"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# splits registers into count strips by x, and orders each strip up its west half and down its
# east half, so that every chain starts and ends near the south edge.
proc order_chains {insts count} {
  set placed {}
  foreach inst $insts {
    lappend placed [list {*}[location $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $placed [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set chain {}
    foreach entry [concat $up $down] {
      lappend chain [lindex $entry 2]
    }
    lappend chains $chain
  }
  return $chains
}

set chains [concat [order_chains [dict get $domains clk] [expr {$chain_count - $axi_chains}]] \
  [order_chains [dict get $domains axi_clk] $axi_chains]]

proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

set index 0
set lengths {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # the scan output was tied low until now
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  foreach iterm [$old getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $port connect $net
  lappend lengths [llength $chain]
  incr index
}
puts "scan: $clk_count clk and $axi_count axi_clk registers, chain lengths $lengths ($axi_chains axi_clk chains last)"
set out [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $out "chain $index [clock_root [lindex $chain 0]] [llength $chain] [lmap inst $chain {$inst getName}]"
  incr index
}
close $out
