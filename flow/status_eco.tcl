# CONFIG_STATUS bit 2 on spare gates of the routed release 1.1 layout:
#
#     prdata_2_next = old_next | (is_config_status & status_valid_q & read_enable)
#
# The router also moves wires next to the ones it routes, so every other net
# is made special in this scratch copy, and only the changed nets' wiring
# leaves it, spliced into the start DEF by flow/splice_def.py.

set tech_lefs $::env(ECO_LEFS)
set start_def $::env(ECO_START_DEF)
set work $::env(ECO_WORK)
set_thread_count $::env(ECO_THREADS)

foreach lef $tech_lefs {
    read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

# the cut in the 1.1 netlist: each net by name, with the pin that must drive it
set register {u_apb_registers.prdata[2]$_DFFE_PP0P_}
set cut {
    old_next          _01348_                          _19742_/Y
    is_config_status  _01019_                          _19413_/Y
    read_enable_n     _01242_                          _19636_/Y
    status_valid      u_status_transfer.status_valid_q {u_status_transfer.status_valid_q$_DFF_PP0_/Q}
}
# the spares: a nand2, an inverter and an o21ai of the nearest cluster
lassign $::env(ECO_SPARES) spare_nand spare_inv spare_join

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1201 "No instance $name in the start layout."
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

set cut_nets [dict create]
foreach {role name driver} $cut {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1202 "No net $name ($role) in the start layout."
    }
    if {[driver_of $net] ne $driver} {
        utl::error FLW 1203 "Net $name ($role) is driven by [driver_of $net], not $driver."
    }
    dict set cut_nets $role $net
}
set register_inst [find_inst $register]
set register_d [$register_inst findITerm D]
if {[[$register_d getNet] getName] ne [[dict get $cut_nets old_next] getName]} {
    utl::error FLW 1204 "$register/D is not on the old next state."
}

# spares: each must still be unused, its inputs on tie nets and its output open
set changed [dict create]
foreach name [list $spare_nand $spare_inv $spare_join] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                utl::error FLW 1205 "Spare $name drives [$net getName] already."
            }
        } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
            utl::error FLW 1206 "Spare $name has an input off its tie nets."
        } else {
            dict set changed [$net getName] 1
            $iterm disconnect
        }
    }
}

# new nets and connections
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::changed $name 1
    return $net
}
set status_read_n [new_net eco_config_status_valid_n]
set old_next_n [new_net eco_prdata_2_old_n]
set next [new_net eco_prdata_2_next]

proc attach {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1207 "No pin $pin on $inst_name."
    }
    $iterm connect $net
    dict set ::changed [$net getName] 1
}
attach $spare_nand A [dict get $cut_nets is_config_status]
attach $spare_nand B [dict get $cut_nets status_valid]
attach $spare_nand Y $status_read_n
attach $spare_inv A [dict get $cut_nets old_next]
attach $spare_inv Y $old_next_n
attach $spare_join A1 $status_read_n
attach $spare_join A2 [dict get $cut_nets read_enable_n]
attach $spare_join B1 $old_next_n
attach $spare_join Y $next
$register_d disconnect
$register_d connect $next

# the changed nets lose their wiring, and a tie net left without loads goes
set changed_nets {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed_nets $name
}
set list_file [open $work/changed_nets.txt w]
puts $list_file [join $changed_nets "\n"]
close $list_file
utl::info FLW 1208 "[llength $changed_nets] nets changed: [join $changed_nets {, }]."
write_def $work/patched.def

# scratch copy: every other routed net becomes special, with its shapes as
# special wires, so that the router can neither move nor rip it up
set held_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]] || $wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set center [$shape getViaXY]
            odb::dbSBox_create $swire $via [lindex $center 0] [lindex $center 1] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
utl::info FLW 1209 "[llength $held_nets] nets held as special wiring."

# route the changed nets below Metal4
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -output_drc $work/route_drc.rpt \
    -verbose 1

# only the changed nets' wiring leaves the scratch copy
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $work/scratch.def
