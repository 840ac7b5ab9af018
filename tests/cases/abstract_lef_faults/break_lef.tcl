if {$argc != 3} {
    puts stderr "usage: tclsh break_lef.tcl FAULT ABSTRACT.lef BROKEN.lef"
    exit 2
}
lassign $argv fault source target
set stream [open $source]
set lines [split [read $stream] "\n"]
close $stream

# the notch from the L's OVERLAP rectangles and the macro's size
set overlap {}
set in_overlap 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "SIZE"} {
        lassign [list [lindex $words 1] [lindex $words 3]] width height
    } elseif {[lindex $words 0] eq "LAYER"} {
        set in_overlap [expr {[lindex $words 1] eq "OVERLAP"}]
    } elseif {$in_overlap && [lindex $words 0] eq "RECT"} {
        lappend overlap [lrange $words 1 4]
    }
}
if {[llength $overlap] != 2 || ![info exists width]} {
    puts stderr "$source: no SIZE or no two OVERLAP rectangles"
    exit 1
}
set notch_left [tcl::mathfunc::min {*}[lmap rectangle $overlap { lindex $rectangle 2 }]]
set notch_bottom [tcl::mathfunc::min {*}[lmap rectangle $overlap { lindex $rectangle 3 }]]
set middle_x [expr {($notch_left + $width) / 2}]
set middle_y [expr {($notch_bottom + $height) / 2}]

set written {}
set pin ""
set done 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set word [lindex $words 0]
    if {$word eq "PIN"} {
        set pin [lindex $words 1]
    } elseif {$word eq "OBS"} {
        set pin ""
    }
    switch $fault {
        notch_obstruction {
            lappend written $line
            if {!$done && $line eq "    LAYER Metal3 ;" && $pin eq ""} {
                lappend written "     RECT  $notch_left $notch_bottom $width $height ;"
                set done 1
            }
        }
        notch_pin {
            lappend written $line
            if {!$done && $pin eq "scan_en" && $word eq "LAYER"} {
                lappend written [format "        RECT  %.2f %.2f %.2f %.2f ;" $middle_x $middle_y [expr {$middle_x + 0.2}] [expr {$middle_y + 0.72}]]
                set done 1
            }
        }
        antenna_missing {
            if {!$done && $pin eq "s_mask_tvalid" && $word eq "ANTENNAGATEAREA"} {
                set done 1
                continue
            }
            lappend written $line
        }
        pin_renamed {
            if {!$done && $line in {"  PIN scan_en" "  END scan_en"}} {
                set line [string map {scan_en scan_enable} $line]
                set done [expr {$word eq "END"}]
            }
            lappend written $line
        }
        default {
            puts stderr "unknown fault $fault"
            exit 2
        }
    }
}
if {!$done} {
    puts stderr "$source: nothing found to break for $fault"
    exit 1
}
set stream [open $target w]
puts -nonewline $stream [join $written "\n"]
close $stream
