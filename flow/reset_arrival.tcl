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

foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_DESIGN)

# the simulation's own delays
set text [captured [list read_sdf $::env(ARRIVAL_SDF)]]
if {[string trim $text] ne ""} {
    puts $text
    puts "FAIL [file tail $::env(ARRIVAL_SDF)] does not read cleanly"
    exit 1
}

# The assertion of a reset port reaches the registers through the clear arc
# of its synchronizer's last stage, which timing leaves out unless asked.
set sta_preset_clear_arcs_enabled 1

# functional mode: the synchronizers drive the reset trees
set_case_analysis 0 [get_ports {scan_en test_mode}]
set ports $::env(ARRIVAL_PORTS)
foreach port $ports {
    create_clock -name ${port}_assertion -period 1000
    set_input_delay 0 -clock ${port}_assertion [get_ports $port]
}

set rows {}
foreach pin [get_pins -hierarchical */RESET_B] {
    set text [captured [list report_arrival -digits 4 $pin]]
    foreach port $ports {
        if {[regexp "\\(${port}_assertion \\^\\) r \\S+ f (\[0-9.\]+):(\[0-9.\]+)" $text -> earliest latest]} {
            lappend rows [join [list [get_full_name [get_cells -of_objects $pin]] $port $earliest $latest] ,]
        }
    }
}
if {![llength $rows]} {
    puts "FAIL no reset pin reached from $ports"
    exit 1
}
set stream [open $::env(ARRIVAL_FILE) w]
puts $stream "register,port,earliest_ns,latest_ns"
puts $stream [join [lsort $rows] \n]
close $stream
foreach port $ports {
    puts "reset arrival: [llength [lsearch -all $rows *,$port,*]] reset pins reached from $port"
}
