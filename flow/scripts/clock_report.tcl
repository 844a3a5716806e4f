if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  source [file dirname [info script]]/common.tcl
  load_database $env(FLOW_DB)
  set ::clock_tree_built 1
  read_constraints $env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set insertion_limit [expr {[info exists env(CLOCK_INSERTION_LIMIT)] ? $env(CLOCK_INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists env(CLOCK_SKEW_LIMIT)] ? $env(CLOCK_SKEW_LIMIT) : 0.6}]
set fanout_limit 8

set latencies [sink_latencies]

set lines {}
set failures {}
dict for {clock corners} $latencies {
  dict for {corner entries} $corners {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set skew [expr {$late - $early}]
    lappend lines [format "%-8s %-5s sinks %5d  insertion %.3f ns (%s)  earliest %.3f ns (%s)  skew %.3f ns" \
      $clock $corner [llength $entries] $late [get_full_name $late_pin] $early [get_full_name $early_pin] $skew]
    if {$corner eq "slow" && $late > $insertion_limit} {
      lappend failures "$clock insertion delay [format %.3f $late] ns at $corner over $insertion_limit ns"
    }
    if {$skew > $skew_limit} {
      lappend failures "$clock skew [format %.3f $skew] ns at $corner over $skew_limit ns"
    }
  }
}

# fanout of every net in the clock network
set worst_fanout 0
foreach net [sta::find_all_clk_nets] {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $worst_fanout} {
    set worst_fanout $loads
    set worst_net [$net getName]
  }
}
lappend lines "largest clock net fanout $worst_fanout ($worst_net), limit $fanout_limit"
if {$worst_fanout > $fanout_limit} {
  lappend failures "clock net $worst_net drives $worst_fanout loads, over $fanout_limit"
}

foreach line $lines {
  puts "clock: $line"
}
set out [open $build/reports/clock.txt w]
puts $out [join $lines \n]
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock: FAIL $failure"
  }
  exit 1
}
puts "clock: insertion and skew within $insertion_limit ns and $skew_limit ns"
