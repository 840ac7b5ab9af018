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

# clock to output, latest and earliest over the outputs
foreach side {max min} {
    set text [captured [list report_checks -path_delay $side -to [all_outputs] -format end \
        -group_path_count 100000 -endpoint_path_count 1 -digits 3]]
    set arrivals {}
    foreach line [split $text \n] {
        if {[regexp {^\S+ \(output\)\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+-?\d+\.\d+ \((MET|VIOLATED)\)$} $line -> arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        puts "FAIL no $side path to an output"
        exit 1
    }
    set output($side) [tcl::mathfunc::$side {*}$arrivals]
}
puts "PASS $::env(CHECK_CORNER) [llength $ports] ports, setup slack $slack(max) ns, hold slack $slack(min) ns, clock to output $output(min) to $output(max) ns"
