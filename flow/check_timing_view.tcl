# output of a command, which must not fail
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts "FAIL $command: $message"
        exit 1
    }
    return $text
}

read_liberty $::env(CHECK_LIBERTY)
set design $::env(CHECK_DESIGN)
if {[llength [get_lib_cells -quiet */$design]] != 1} {
    puts "FAIL $::env(CHECK_LIBERTY) has no cell $design"
    exit 1
}
read_verilog $::env(CHECK_WRAPPER)
link_design ${design}_wrapper

# every port of the netlist a pin of the cell, in the same direction
set faults 0
set ports [get_ports *]
foreach port $ports {
    set name [get_full_name $port]
    set pin [get_pins -quiet u_block/$name]
    if {![llength $pin]} {
        puts "FAIL port $name has no pin"
        incr faults
    } elseif {[get_property $pin direction] ne [get_property $port direction]} {
        puts "FAIL pin $name is [get_property $pin direction], the port [get_property $port direction]"
        incr faults
    }
}
set pins [get_pins u_block/*]
if {[llength $pins] != [llength $ports]} {
    puts "FAIL [llength $pins] pins for [llength $ports] ports"
    incr faults
}
if {$faults} {
    exit 1
}

# The block's own constraints on the model, with the clocks propagated as at
# the chip. The model's hold checks hold the clock tree's latency, so inputs
# with no minimum delay fail hold here by about that much.
set text [captured [list read_sdc $::env(CHECK_SDC)]]
if {[string trim $text] ne ""} {
    puts $text
    puts "FAIL [file tail $::env(CHECK_SDC)] does not read cleanly on the model"
    exit 1
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
foreach side {max min} {
    set text [captured [list report_worst_slack -$side -digits 3]]
    if {![regexp {^worst slack \S+ (-?\d+\.\d+)$} [string trim $text] -> slack($side)]} {
        puts "FAIL no $side slack: $text"
        exit 1
    }
}

# clock to output of every output, against the block's own on the routed
# netlist and parasitics in the session that wrote the model
set tolerance $::env(CHECK_TOLERANCE)
set block {}
set stream [open $::env(CHECK_FIGURES)]
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 4 && [lindex $words 0] in {output insertion}} {
        dict set block [lindex $words 0] [lindex $words 1] [lrange $words 2 3]
    } elseif {[llength $words]} {
        puts "FAIL $::env(CHECK_FIGURES): unexpected line $line"
        exit 1
    }
}
close $stream
foreach side {max min} {
    set text [captured [list report_checks -path_delay $side -to [all_outputs] -format end \
        -group_path_count 100000 -endpoint_path_count 1 -digits 3]]
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(output\)\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+-?\d+\.\d+ \((MET|VIOLATED)\)$} $line -> port arrival]} {
            dict set model $port $side $arrival
        }
    }
}
set outputs [get_ports -quiet -filter "direction == output" *]
if {![info exists model] || [dict size $model] != [llength $outputs] || ![dict exists $block output]
        || [dict size [dict get $block output]] != [llength $outputs]} {
    puts "FAIL clock to output of [expr {[info exists model] ? [dict size $model] : 0}] outputs on the model and\
        [expr {[dict exists $block output] ? [dict size [dict get $block output]] : 0}] on the block, for [llength $outputs] outputs"
    exit 1
}
set worst 0.0
dict for {port sides} $model {
    if {![dict exists $block output $port]} {
        puts "FAIL no clock to output of $port on the block"
        exit 1
    }
    lassign [dict get $block output $port] early late
    set gap [expr {max(abs([dict get $sides min] - $early), abs([dict get $sides max] - $late))}]
    set worst [expr {max($worst, $gap)}]
    # both sides are read in whole picoseconds, so they are compared in them
    if {round($gap * 1000) > round($tolerance * 1000)} {
        puts "FAIL $port: clock to output [dict get $sides min] to [dict get $sides max] ns on the model, $early to $late ns on the block"
        incr faults
    }
}
foreach side {max min} {
    set output($side) [tcl::mathfunc::$side {*}[lmap {port sides} $model { dict get $sides $side }]]
}

# insertion delays in the model's clock pins, as measured on the block
set stream [open $::env(CHECK_LIBERTY)]
set pin ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("(\w+)"\) \{$} $line -> pin]} continue
    if {[regexp {^\s*clock_insertion_delay_(min|max) : (\S+);$} $line -> side value]} {
        dict set stated $pin $side $value
    }
}
close $stream
set insertion {}
dict for {clock times} [dict get $block insertion] {
    lassign $times early late
    if {![info exists stated] || ![dict exists $stated $clock min] || ![dict exists $stated $clock max]} {
        puts "FAIL the model states no insertion delay of $clock"
        incr faults
    } elseif {[dict get $stated $clock min] != $early || [dict get $stated $clock max] != $late} {
        puts "FAIL the model states $clock's insertion delay as [dict get $stated $clock min] to [dict get $stated $clock max] ns,\
            the block's is $early to $late ns"
        incr faults
    }
    lappend insertion "$clock $early to $late"
}
if {$faults} {
    exit 1
}
puts "PASS $::env(CHECK_MODE) $::env(CHECK_CORNER) [llength $ports] ports, setup slack $slack(max) ns, hold slack $slack(min) ns,\
    insertion [join $insertion {, }] ns, model within [format %.3f $worst] ns of the block on every port,\
    clock to output $output(min) to $output(max) ns"
