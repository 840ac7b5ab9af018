# Every signal pin stands where release 1.2 drew it. The notch's lower edge
# moved one row down, and no pin stands on the notch's edges or the east edge.
source [file join [file dirname [info script]] .. pins_frozen.tcl]
