# write_timing_model counts a port's driving cell into every arc of the model, and set_drive 0
# leaves the cell in place, so the functional constraints are read without set_driving_cell.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# input slew of the models' arcs
set_input_transition 0.1 [all_inputs]
