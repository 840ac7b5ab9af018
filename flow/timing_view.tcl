foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC_RECORD)

# Parasitics of the routed layout are extracted once a corner, in its
# functional session, with the corner's capacitance scale, and the shift
# session reads them.
if {$::env(VIEW_EXTRACT)} {
    source [file join [file dirname [info script]] parasitics.tcl]
    extract_nominal_spef $::env(VIEW_TECH_LEF) $::env(VIEW_RULES) $::env(VIEW_SPEF).nominal
    scale_spef $::env(VIEW_SPEF).nominal $::env(VIEW_SPEF) [corner_scale $::env(VIEW_CORNER)]
    file delete $::env(VIEW_SPEF).nominal
}
read_spef $::env(VIEW_SPEF)

# the block as one cell
set design [[ord::get_db_block] getName]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set draft $::env(VIEW_LIBERTY).draft
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $draft

# insertion delay of each clock on its rising edge, earliest and latest sink,
# with the block's derates
set figures {}
set insertion {}
foreach clock {clk pclk} {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 4]
    set rising [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $text] 1]
    if {![regexp -line {^\s*(\d+\.\d+)\s+(\d+\.\d+) latency$} $rising -> early late]} {
        utl::error FLW 993 "No rising-edge latency of $clock in: $text"
    }
    dict set insertion $clock [list $early $late]
    lappend figures "insertion $clock $early $late"
}

# the block's own clock to output, for the model's check
foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -to [all_outputs] -format end \
        -group_path_count 100000 -endpoint_path_count 1 -digits 3]
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(output\)\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+-?\d+\.\d+ \((?:MET|VIOLATED)\)$} $line -> port arrival]} {
            dict set arrivals $port $side $arrival
        }
    }
}
if {![info exists arrivals] || [dict size $arrivals] != [llength [all_outputs]]} {
    utl::error FLW 993 "Clock to output found for [expr {[info exists arrivals] ? [dict size $arrivals] : 0}] of [llength [all_outputs]] outputs."
}
dict for {port sides} $arrivals {
    lappend figures "output $port [dict get $sides min] [dict get $sides max]"
}
set stream [open $::env(VIEW_FIGURES) w]
puts $stream [join $figures \n]
close $stream

# The insertion delays go into the model as pin attributes of the clocks, and
# into the library's comment.
set stream [open $draft]
set lines [split [read $stream] \n]
close $stream
set summary [join [lmap {clock times} $insertion { format "%s %s to %s ns" $clock {*}$times }] ", "]
set written {}
set annotated {}
foreach line $lines {
    if {[regexp {^\s*comment : "";$} $line] && ![dict exists $annotated comment]} {
        set line "  comment : \"$mode mode at $corner, clock insertion delay with the block's derates: $summary\";"
        dict set annotated comment 1
    }
    lappend written $line
    if {[regexp {^\s*define \(same_signal, pin, string\);$} $line]} {
        lappend written "  define (clock_insertion_delay_min, pin, float);" "  define (clock_insertion_delay_max, pin, float);"
        dict set annotated define 1
    }
    if {[regexp {^\s*pin\("(\w+)"\) \{$} $line -> pin] && [dict exists $insertion $pin]} {
        lassign [dict get $insertion $pin] early late
        lappend written "      clock_insertion_delay_min : $early;" "      clock_insertion_delay_max : $late;"
        dict set annotated $pin 1
    }
}
# A model with no same_signal pin has no define line to follow, so the
# insertion delay's defines go after the comment.
if {![dict exists $annotated define] && [dict exists $annotated comment]} {
    set at [lsearch -regexp $written {^\s*comment : ".*";$}]
    set written [linsert $written [expr {$at + 1}] \
        "  define (clock_insertion_delay_min, pin, float);" "  define (clock_insertion_delay_max, pin, float);"]
    dict set annotated define 1
}
if {[dict size $annotated] != 4} {
    utl::error FLW 993 "The model has no place for [dict size $annotated] of the 4 annotations: [dict keys $annotated]."
}
set stream [open $::env(VIEW_LIBERTY) w]
puts -nonewline $stream [join $written \n]
close $stream
file delete $draft
utl::info FLW 992 "$mode $corner: $summary."
