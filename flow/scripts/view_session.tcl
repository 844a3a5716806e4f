source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, the fast view gets the slow corner's clock-to-output
proc read_libraries {{corners {}}} {
  set corner $::env(VIEWS_CORNER)
  define_corners $corner
  set ::timing_corners [list $corner]
  set ::rc_corners [list $corner]
  foreach lib $::flow([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# the SPEF of the session's own corner, VIEWS_SPEF_slow.spef and so on; an empty VIEWS_SPEF
# means a database before routing, whose estimate goes to estimate_spef when one is named
proc read_parasitics {{estimate_spef ""}} {
  if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)_$::env(VIEWS_CORNER).spef
    return
  }
  puts "note: no SPEF given, so parasitics are estimated from placement and every figure is an estimate"
  if {$estimate_spef eq ""} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -placement -spef_file $estimate_spef
  }
}

# the SPEF and capacitance unit that a corner's figures rest on, which the first line of its
# Liberty model records; sign-off's corners differ in the unit alone
proc parasitics_source {} {
  if {$::env(VIEWS_SPEF) eq ""} {
    return "parasitics estimated from placement"
  }
  set spef $::env(VIEWS_SPEF)_$::env(VIEWS_CORNER).spef
  set stream [open $spef]
  for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
      close $stream
      return "[file tail $spef], C_UNIT $scale $unit"
    }
  }
  close $stream
  error "no C_UNIT line in the header of $spef"
}

# the constraints may name no driving cell: write_timing_model would count it into every arc
proc require_no_driving_cell {file} {
  write_sdc $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[string first set_driving_cell $text] >= 0} {
    error "a driving cell is still set in the view constraints (see $file)"
  }
}
