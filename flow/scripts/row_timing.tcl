source [file join [file dirname [info script]] row_netlist.tcl]

set corner $env(VIEWS_CORNER)
set work $env(ROW_WORK)
set count $env(ROW_INSTANCES)
set skew $env(ROW_SKEW)

read_liberty $env(ROW_LIBERTY)
write_row_netlist cauca_vse $count cauca_vse_row $work/row_$corner.v
read_verilog $work/row_$corner.v
link_design cauca_vse_row
read_sdc $env(VIEWS_SDC)

# with an ideal clock, OpenSTA moves each model's clk pin ahead by the model's clock tree
# path, so that its registers clock at the ideal edge; propagated, its arcs count from the pin
set_propagated_clock [all_clocks]

# chain inputs that a neighbour drives
set endpoints [dict create stream {} vertex {}]
for {set index 0} {$index < $count} {incr index} {
  if {$index > 0} {
    dict lappend endpoints stream {*}[get_pins -filter "direction == input" u_$index/west_st_*]
    dict lappend endpoints vertex {*}[get_pins -filter "direction == input" u_$index/west_vx_*]
  }
  if {$index < $count - 1} {
    dict lappend endpoints vertex {*}[get_pins u_$index/east_vx_credit]
  }
}

# the skew is a delay on the clock nets. The row has no wires, so the net derate would only
# scale the skew, and it is taken off.
set_timing_derate -net_delay -early 1.0
set_timing_derate -net_delay -late 1.0

set negative 0
foreach direction {later earlier} {
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {$skew * ($direction eq "later" ? $index : $count - 1 - $index)}]
    set_assigned_delay -net -from [get_ports clk] -to [get_pins u_$index/clk] $offset
    set_assigned_delay -net -from [get_ports axi_clk] -to [get_pins u_$index/axi_clk] $offset
  }
  foreach chain {stream vertex} {
    set line [format "row %-5s each instance %.2f ns %-7s than its west neighbour  %-6s" $corner $skew $direction $chain]
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -to [dict get $endpoints $chain] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "no $check path reaches the $chain chain between instances"
      }
      set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
      set slack [sta::time_sta_ui [$worst slack]]
      append line [format "  %s %7.3f ns" $check $slack]
      if {$slack < 0} {
        incr negative
      }
      report_checks -to [$worst pin] -path_delay $side -format full_clock_expanded -digits 3 \
        >> $work/row_${corner}_paths.txt
    }
    puts $line
  }
}

if {$negative} {
  puts "row timing $corner: FAIL, $negative negative slacks"
  exit 1
}
puts "row timing $corner: PASS"
