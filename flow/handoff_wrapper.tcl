# port declarations of the block's netlist
set design $::env(WRAPPER_DESIGN)
set stream [open $::env(WRAPPER_NETLIST)]
set state search
set names {}
set declarations {}
while {[gets $stream line] >= 0} {
    switch $state {
        search {
            if {[regexp "^module $design \\((.*)$" $line -> rest]} {
                set state list
                set line $rest
            } else {
                continue
            }
        }
        declarations {
            if {[string trim $line] eq ""} {
                break
            }
            if {![regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?\w+;$} $line]} {
                puts stderr "unexpected line in the port declarations of $design: $line"
                exit 1
            }
            lappend declarations [string trim $line]
            continue
        }
    }
    foreach name [split [string map {( "" ) "" ; ""} $line] ,] {
        if {[string trim $name] ne ""} {
            lappend names [string trim $name]
        }
    }
    if {[string match {*);} $line]} {
        set state declarations
    }
}
close $stream
set declared [lmap declaration $declarations { string trimright [lindex $declaration end] \; }]
if {![llength $names] || [lsort $names] ne [lsort $declared]} {
    puts stderr "$design: the ports listed and declared differ"
    exit 1
}

set connections [lmap name $names { format ".%s(%s)" $name $name }]
set stream [open $::env(WRAPPER_FILE) w]
puts $stream "module ${design}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    puts $stream "  $declaration"
}
puts $stream ""
puts $stream "  $design u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
puts "[llength $names] ports"
