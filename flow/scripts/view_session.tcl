source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, the fast view gets the slow corner's clock-to-output
proc read_libraries {} {
  set corner $::env(VIEWS_CORNER)
  define_corners $corner
  foreach lib $::flow([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# an empty VIEWS_SPEF means a database before routing
proc read_parasitics {} {
  if {$::env(VIEWS_SPEF) eq ""} {
    puts "note: no SPEF given, so parasitics are estimated from placement and every figure is an estimate"
    estimate_parasitics -placement
  } else {
    read_spef $::env(VIEWS_SPEF)
  }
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
