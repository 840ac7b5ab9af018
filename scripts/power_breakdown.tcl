proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_breakdown: $name is not set"
        exit 2
    }
    return $::env($name)
}

# A sign-off out folder keeps each file in a folder of its own, and a copy
# of one may hold them side by side.
proc run_file {args} {
    foreach path $args {
        if {[file readable $::run/$path]} {
            return $::run/$path
        }
    }
    puts "power_breakdown: $::run holds none of [join $args {, }]"
    exit 2
}

proc plain {name} {
    string map {\\ {}} $name
}

set run [setting POWER_RUN]
set work [setting POWER_WORK]
file mkdir $work

# the run, loaded as sign-off's power check loads it
set cell_lib [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
if {![file readable $cell_lib] || $macro_libs eq ""} {
    puts "power_breakdown: no typical Liberty at $cell_lib, or none for the macros in $run/power"
    exit 2
}
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty $lib
}
read_db [run_file layout/final.odb final.odb]

set spef [run_file parasitics/typ_1p20V_25C.spef typ_1p20V_25C.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [run_file power/ports.sdc]

# the activity file fills an array in this namespace
namespace eval ::so {}
source [run_file activity/activity.tcl activity.tcl]

# cell kinds from the Liberty
set scene [sta::cmd_scene]
set sta_names {}
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set sta_inst($name) $inst
    lappend sta_names $name
    if {[info exists kind_of($cell)]} {
        continue
    }
    set clock_pins($cell) {}
    set register 0
    set outputs 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            incr outputs
        }
        set port [$pin liberty_port]
        if {$port eq "NULL"} {
            continue
        }
        if {[get_property $port is_clock]} {
            lappend clock_pins($cell) [get_property $pin lib_pin_name]
        }
        if {[get_property $port is_register_clock]} {
            set register 1
        }
    }
    set library_cell [$inst liberty_cell]
    if {$library_cell eq "NULL"} {
        if {$outputs > 0} {
            puts "power_breakdown: $name ($cell) drives a net and has no Liberty cell"
            exit 1
        }
        set kind_of($cell) physical
    } elseif {[get_property $library_cell is_memory]} {
        set kind_of($cell) macro
    } elseif {$register} {
        set kind_of($cell) register
    } elseif {$clock_pins($cell) ne ""} {
        set kind_of($cell) clock_gate
    } elseif {$outputs == 0} {
        set kind_of($cell) physical
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        set kind_of($cell) buffer
    } else {
        set kind_of($cell) logic
    }
}

# connectivity from the database
set block [ord::get_db_block]
foreach db_inst [$block getInsts] {
    set name [plain [$db_inst getName]]
    if {![info exists sta_inst($name)]} {
        puts "power_breakdown: $name of the database is no leaf instance of the timer"
        exit 1
    }
    set db_of($name) $db_inst
    set cell_of($name) [[$db_inst getMaster] getName]
    set kind($name) $kind_of($cell_of($name))
}
foreach name $sta_names {
    if {![info exists db_of($name)]} {
        puts "power_breakdown: $name of the timer is not in the database"
        exit 1
    }
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return NULL
    }
    return $net
}

# the loads on a cell's outputs, as instance names, and "port" for a block output
proc loads {name} {
    set result {}
    foreach iterm [$::db_of($name) getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [signal_net $iterm]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![$load isOutputSignal]} {
                lappend result [plain [[$load getInst] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} {
                lappend result port
            }
        }
    }
    lsort -unique $result
}

proc unit_by_name {name} {
    if {[string match spare_* $name]} {
        return spares
    }
    set dot [string first . $name]
    if {$dot > 0} {
        return [string range $name 0 [expr {$dot - 1}]]
    }
    return ""
}

# clock network: back from every clock pin through buffers and inverters,
# where a tie cell on a macro's test clock ends the walk
set roots {}
set odd_clock_cells {}
foreach name $sta_names {
    if {$kind($name) ni {register macro clock_gate}} {
        continue
    }
    foreach pin_name $clock_pins($cell_of($name)) {
        set iterm [$db_of($name) findITerm $pin_name]
        while {$iterm ne "NULL"} {
            set net [signal_net $iterm]
            set iterm NULL
            if {$net eq "NULL"} {
                break
            }
            foreach bterm [$net getBTerms] {
                lappend roots [$bterm getName]
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set driver_name [plain [[$driver getInst] getName]]
                if {[info exists clock_cell($driver_name)]} {
                    break
                }
                switch $kind($driver_name) {
                    buffer {
                        set clock_cell($driver_name) 1
                        foreach input [[$driver getInst] getITerms] {
                            if {[$input isInputSignal]} {
                                set iterm $input
                            }
                        }
                    }
                    clock_gate {
                        set clock_cell($driver_name) 1
                    }
                    default {
                        set inputs 0
                        foreach input [[$driver getInst] getITerms] {
                            incr inputs [$input isInputSignal]
                        }
                        if {$inputs > 0} {
                            lappend odd_clock_cells $driver_name
                        }
                    }
                }
            }
        }
    }
}
foreach name $sta_names {
    if {$kind($name) eq "clock_gate"} {
        set clock_cell($name) 1
    }
}
set roots [lsort -unique $roots]
puts "power_breakdown: clock roots [join $roots {, }], [array size clock_cell] clock network cells"
if {$odd_clock_cells ne ""} {
    puts "power_breakdown: clock pins driven through logic: [join [lsort -unique $odd_clock_cells] {, }]"
    exit 1
}

# forward trace of a data cell to the first registers, macros, clock gates,
# named cells or block outputs that it reaches
proc data_units {name} {
    if {[info exists ::units($name)]} {
        return $::units($name)
    }
    if {[info exists ::tracing($name)]} {
        lappend ::loops $name
        return {}
    }
    set ::tracing($name) 1
    set result {}
    foreach load [loads $name] {
        if {$load eq "port"} {
            lappend result top
            continue
        }
        set unit [unit_by_name $load]
        if {$::kind($load) eq "physical"} {
            continue
        } elseif {$::kind($load) in {register macro clock_gate}} {
            lappend result [expr {$unit eq "" ? "top" : $unit}]
        } elseif {$unit ne ""} {
            lappend result $unit
        } elseif {[info exists ::clock_cell($load)]} {
            lappend result {*}[clock_units $load]
        } else {
            lappend result {*}[data_units $load]
        }
    }
    unset ::tracing($name)
    set ::units($name) [lsort -unique $result]
}

# units of the sinks below a clock-tree cell
proc clock_units {name} {
    if {[info exists ::sink_units($name)]} {
        return $::sink_units($name)
    }
    set result {}
    foreach load [loads $name] {
        if {$load eq "port"} {
            lappend result top
        } elseif {$::kind($load) eq "physical"} {
            continue
        } elseif {[info exists ::clock_cell($load)] && $::kind($load) ne "clock_gate"} {
            lappend result {*}[clock_units $load]
        } elseif {[set unit [unit_by_name $load]] ne ""} {
            lappend result $unit
        } elseif {$::kind($load) in {register macro clock_gate}} {
            lappend result top
        } else {
            lappend result {*}[data_units $load]
        }
    }
    set ::sink_units($name) [lsort -unique $result]
}

# registers below each clock gate, through the tree's buffers
proc gated_registers {gate name} {
    set count 0
    foreach load [loads $name] {
        if {$load eq "port"} {
            continue
        }
        if {$::kind($load) eq "register"} {
            set ::gate_of($load) $gate
            incr count
        } elseif {$::kind($load) eq "buffer" && [info exists ::clock_cell($load)]} {
            incr count [gated_registers $gate $load]
        }
    }
    return $count
}

set loops {}
set dangling 0
foreach name $sta_names {
    set unit [unit_by_name $name]
    if {[info exists clock_cell($name)] && $kind($name) ne "clock_gate"} {
        set sinks [clock_units $name]
        if {[llength $sinks] == 1} {
            set owner($name) $sinks
        } elseif {$sinks eq ""} {
            set owner($name) top
            incr dangling
        } else {
            set owner($name) clock_tree
        }
    } elseif {$unit ne ""} {
        set owner($name) $unit
    } elseif {$kind($name) in {register macro clock_gate physical}} {
        set owner($name) top
    } else {
        set owner($name) [data_units $name]
        if {$owner($name) eq ""} {
            set owner($name) top
            incr dangling
        }
    }
}
if {$loops ne ""} {
    puts "power_breakdown: combinational loops through [join [lsort -unique $loops] {, }]"
    exit 1
}

# The activity is read back from the file's own array, since the pin
# property rounds the static probability to three places.
proc activity {pin} {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
        puts "power_breakdown: no activity for $key in the activity file"
        exit 1
    }
    return $::so::activity($key)
}

# clock gates: enable duty and gated clock rate
set gates [open $work/gates.tsv w]
puts $gates "gate\tunit\tregisters\tenable_duty\tclock_rate\tgated_rate"
foreach name $sta_names {
    if {$kind($name) ne "clock_gate"} {
        continue
    }
    set count [gated_registers $name $name]
    set enable_duty ""
    set clock_rate ""
    set gated_rate ""
    foreach pin [get_pins -of_objects $sta_inst($name)] {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        if {[get_property [$pin liberty_port] is_clock]} {
            set clock_rate [lindex [activity $pin] 0]
        } elseif {[get_property $pin direction] eq "output"} {
            set gated_rate [lindex [activity $pin] 0]
        } elseif {[get_property $pin lib_pin_name] eq "GATE"} {
            set enable_duty [lindex [activity $pin] 1]
        }
    }
    if {$enable_duty eq "" || $clock_rate eq "" || $gated_rate eq ""} {
        puts "power_breakdown: clock gate $name has no GATE, clock or gated clock pin"
        exit 1
    }
    puts $gates [join [list $name $owner($name) $count $enable_duty $clock_rate $gated_rate] \t]
}
close $gates

# The clock pin's part of a register's internal power is what remains with
# every other pin, Q included, at zero toggles and its static probability
# kept, so that the clock pin's state-dependent tables weigh as in the
# workload. Q's own arc is left to the register because it switches only
# when the data changes. Every pin is set before the next power query,
# because each query after a change propagates the activity again.
set quiet_pins {}
foreach name $sta_names {
    if {$kind($name) ne "register"} {
        continue
    }
    set base_internal($name) [lindex [sta::instance_power $sta_inst($name) $scene] 0]
    foreach pin [get_pins -of_objects $sta_inst($name)] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property [$pin liberty_port] is_clock]} {
            continue
        }
        lappend quiet_pins $pin [lindex [activity $pin] 1]
    }
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0 $duty
}

set cells [open $work/cells.tsv.part w]
puts $cells "instance\tcell\tkind\tunits\tgate\tbase_internal_w\tclock_internal_w"
set registers 0
foreach name $sta_names {
    set cell_kind $kind($name)
    if {[info exists clock_cell($name)] && $cell_kind eq "buffer"} {
        set cell_kind clock_buffer
    } elseif {$cell_kind eq "buffer"} {
        set cell_kind logic
    }
    set gate [expr {[info exists gate_of($name)] ? $gate_of($name) : "-"}]
    set base -
    set clock -
    if {$cell_kind eq "register"} {
        set base $base_internal($name)
        set clock [lindex [sta::instance_power $sta_inst($name) $scene] 0]
        incr registers
    }
    puts $cells [join [list $name $cell_of($name) $cell_kind [join $owner($name) " "] $gate $base $clock] \t]
}
close $cells
file rename -force $work/cells.tsv.part $work/cells.tsv
puts "power_breakdown: [llength $sta_names] cells, $registers registers, [llength [array names gate_of]] behind a clock gate, $dangling reach nothing"
