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

# latest arrival of each port's assertion at a pin, as a dict by port
proc latest_arrivals {pin} {
    set text [captured [list report_arrival -digits 4 $pin]]
    set latest {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+)_assertion \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> port - rise - fall]} {
            foreach value [list $rise $fall] {
                if {$value ne "---" && (![dict exists $latest $port] || $value > [dict get $latest $port])} {
                    dict set latest $port $value
                }
            }
        } elseif {$line ne "" && ![regexp {^ r \S+:\S+ f \S+:\S+$} $line]} {
            puts "FAIL [get_full_name $pin]: unparsed arrival line '$line'"
            exit 1
        }
    }
    return $latest
}

foreach lib $::env(BOUND_LIBS) {
    read_liberty $lib
}
read_verilog $::env(BOUND_NETLIST)
link_design $::env(BOUND_DESIGN)

# the hand-off delays, on every arc
set sdf $::env(BOUND_SDF)
set text [captured [list read_sdf $sdf]]
if {[string trim $text] ne ""} {
    puts $text
    puts "FAIL [file tail $sdf] does not read cleanly"
    exit 1
}
set sta_preset_clear_arcs_enabled 1
set text [captured {report_annotated_delay -report_unannotated -max_lines 10}]
if {![regexp -line {^\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $text -> total annotated unannotated]} {
    puts $text
    puts "FAIL no total in the annotation report of [file tail $sdf]"
    exit 1
}
if {$unannotated != 0} {
    puts $text
    puts "FAIL [file tail $sdf] leaves $unannotated of $total arcs without a delay"
    exit 1
}

# functional mode: each reset goes through its synchronizer
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only the falling edge of each port is given an arrival, so every arrival
# found below is that of the assertion.
set ports $::env(BOUND_PORTS)
foreach port $ports {
    create_clock -name ${port}_assertion -period 1000
    set_input_delay -fall 0 -clock ${port}_assertion [get_ports $port]
}

# registers cleared, at their reset pins and at their outputs
set clear_pins {}
foreach pin [all_registers -async_pins] {
    dict lappend clear_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
if {![dict size $clear_pins]} {
    puts "FAIL no register has a reset pin"
    exit 1
}
set rows {}
dict for {register pins} $clear_pins {
    set at_reset {}
    foreach pin $pins {
        dict for {port value} [latest_arrivals $pin] {
            if {![dict exists $at_reset $port] || $value > [dict get $at_reset $port]} {
                dict set at_reset $port $value
            }
        }
    }
    if {![dict size $at_reset]} continue
    set cell [get_cells $register]
    set at_output {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        dict for {port value} [latest_arrivals $pin] {
            if {![dict exists $at_output $port] || $value > [lindex [dict get $at_output $port] 0]} {
                dict set at_output $port [list $value [get_full_name $pin]]
            }
        }
    }
    dict for {port value} $at_reset {
        set output {"" ""}
        if {[dict exists $at_output $port]} {
            set output [dict get $at_output $port]
        }
        lappend rows [join [list register $register $port $value {*}$output] ,]
    }
}

# output ports
foreach output [all_outputs] {
    set name [get_full_name $output]
    dict for {port value} [latest_arrivals $output] {
        lappend rows [join [list port $name $port "" $value $name] ,]
    }
}

set stream [open $::env(BOUND_FILE) w]
puts $stream "kind,name,port,reset_pin_ns,output_ns,output_pin"
puts $stream [join [lsort $rows] \n]
close $stream
foreach port $ports {
    puts "reset bound: [llength [lsearch -all $rows register,*,$port,*]] registers and\
        [llength [lsearch -all $rows port,*,$port,*]] output ports reached from $port, [file tail $sdf]"
}
