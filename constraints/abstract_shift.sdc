# The scan shift views are written without the driving cell too, since
# write_timing_model would add the buffer on the clock ports to every arc.
rename set_driving_cell shift_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] shift.sdc]
rename set_driving_cell {}
rename shift_driving_cell set_driving_cell
