# applies the change list: each line connects one pin to a net and takes it off its old net. Only
# nets named eco_* may be new; a spare cell that is used loses its dont_touch, and the tie nets
# keep theirs.
proc apply_change_list {path} {
  set block [ord::get_db_block]
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream

  set used {}
  set connected 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # names keep their escaped brackets, so the line is not read as a Tcl list
    if {![regexp {^connect (\S+) (\S+) (\S+)$} $line -> inst_name pin net_name]} {
      error "change list: cannot read '$line'"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "change list: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "change list: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "change list: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    if {[string match spare_* $inst_name]} {
      $inst setDoNotTouch 0
      dict set used $inst_name 1
    }
    set old [$iterm getNet]
    set held 0
    if {$old ne "NULL" && [$old isDoNotTouch]} {
      set held 1
      $old setDoNotTouch 0
    }
    set target_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    if {$held} {
      $old setDoNotTouch 1
    }
    if {$target_held} {
      $net setDoNotTouch 1
    }
    incr connected
  }
  puts "change: $connected pins connected, [dict size $used] spare cells used"
  return [dict keys $used]
}
