# The timing views are written from the functional constraints without their
# driving cell: write_timing_model would add the buffer on the clock ports to
# every arc, and the chip times its own drivers. set_driving_cell is therefore
# a no-op while func.sdc is read, and comes back afterwards.
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename functional_driving_cell set_driving_cell
