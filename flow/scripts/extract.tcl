source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl

# a session of its own, since extract_parasitics drops the router's patches from the wires that
# the ECO keeps (DRT-1010 on the SRAM pins' nets)
load_database $build/$env(EXTRACT_FROM).odb

# The ECO repairs against the layout as it will be filled: the fill stage's metal fill goes in
# here too, grounded, and only for this extraction. Run 13's layout with grounded fill read
# -0.371 ns of setup at the slow corner against +0.153 ns without it. The layout without fill,
# which sign-off extracts, is written first (EXTRACT_TO_plain), since hold is worse there.
if {[info exists env(EXTRACT_FILL)]} {
  extract_corners $build/$env(EXTRACT_TO)_plain
  density_fill -rules [file dirname $flow_scripts]/fill/metal_fill.json
  ground_fill
}
extract_corners $build/$env(EXTRACT_TO)
