set flow_dir [file dirname [info script]]
source [file join $flow_dir parasitics.tcl]
set base $::env(ECO_BASE)
set results $::env(RESULTS_DIR)
set work $::env(OBJECTS_DIR)
set_thread_count $::env(NUM_CORES)

# libraries by corner, the routed layout
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $base/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets count from the registers' mean clock arrival, which the
# constraints measure on the parasitics read before them, so the extraction
# comes first and is read once more after the constraints' loads.
set ::clock_tree_built 1
read_corner_parasitics $work/before
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
load_corner_parasitics $work/before

# what misses or lies inside the flow's margins
# Hold keeps 10 ps more than the flow's margin here, because this extraction
# read hold 2.4 ps above sign-off's on the paths between two gated branches.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.01}]
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
proc inside_margins {stage} {
    global hold_margin setup_margin
    set hold [dict create]
    set setup [dict create]
    foreach corner {slow fast} {
        dict set hold $corner [worst_slack min $corner]
        dict set setup $corner [worst_slack max $corner]
    }
    set misses [limit_misses]
    utl::info FLW 1010 "$stage: hold [dict get $hold fast] ns fast, [dict get $hold slow] ns slow; setup [dict get $setup slow] ns slow, [dict get $setup fast] ns fast; $misses slew or capacitance misses."
    return [list [expr {min([dict get $hold fast], [dict get $hold slow]) < $hold_margin}] \
        [expr {min([dict get $setup fast], [dict get $setup slow]) < $setup_margin}] [expr {$misses > 0}]]
}

# Buffers and inverters that drive nothing, spares aside, and their input nets.
# A layout whose settings set ECO_REMOVE_UNLOADED has them removed in a round.
proc unloaded_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] || ![regexp {^sg13g2_(buf|inv)_} $master]} continue
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
            lappend found $inst
        }
    }
    return $found
}
set remove_unloaded [expr {[info exists ::env(ECO_REMOVE_UNLOADED)] && $::env(ECO_REMOVE_UNLOADED)}]

proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# One round repairs hold at the fast corner first, then setup, slew and
# capacitance, with no cell moved and no logic rebuilt. New and resized cells
# are legalized around the unchanged ones, which are locked meanwhile, and
# only the nets whose pins changed or moved are routed again.
proc repair_round {round hold setup limits} {
    global block flow_dir hold_margin setup_margin results work remove_unloaded
    remove_fillers
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }

    # repairs
    source $flow_dir/pre_grt.tcl
    global_route -start_incremental
    if {$hold} {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_pin_swap -skip_remap -verbose
    }
    if {$setup} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_pin_swap -skip_remap \
            -skip_gate_cloning -skip_buffer_removal -verbose
    }
    if {$limits || [limit_misses]} {
        # the SRAM's read data nets stay out of it, for their Liberty limit's unit slip
        set read_data [get_nets -of_objects [get_pins */A_DOUT*]]
        set_dont_touch $read_data
        repair_design
        unset_dont_touch $read_data
    }

    # unloaded buffers and inverters, until none is left; their input nets are
    # routed again
    set freed {}
    while {$remove_unloaded && [llength [set unloaded [unloaded_cells]]]} {
        foreach inst $unloaded {
            set outputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[$iterm isOutputSignal]} {
                    lappend outputs $net
                } else {
                    lappend freed [$net getName]
                }
            }
            utl::info FLW 1015 "Round $round removes [$inst getName], which drives nothing."
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }

    # legalization around the locked cells
    source $flow_dir/channels.tcl
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    write_db $results/6_0_eco_place_$round.odb
    foreach corner {slow fast} {
        utl::info FLW 1012 "Round $round placed, $corner corner: hold [worst_slack min $corner] ns, setup [worst_slack max $corner] ns."
    }

    # A cell that only changed its connections gives up the wires of those
    # pins alone, so that its clock net keeps its route.
    set added 0
    set changed 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [cell_state $inst] master location orient pins
        if {![dict exists $cells_before $name]} {
            incr added
            set nets $pins
        } else {
            lassign [dict get $cells_before $name] old_master old_location old_orient old_pins
            set same_place [expr {$old_master eq $master && $old_location eq $location && $old_orient eq $orient}]
            if {$same_place && $old_pins eq $pins} continue
            incr changed
            set nets {}
            foreach before $old_pins after $pins {
                if {!$same_place || $before ne $after} {
                    lappend nets $before $after
                }
            }
        }
        foreach net $nets {
            if {$net ne ""} {
                dict set touched $net 1
            }
        }
    }
    foreach name $freed {
        dict set touched $name 1
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    utl::info FLW 1013 "Round $round: $added cells added, $changed changed or moved, $rerouted nets to route again."

    # routes of the touched nets, fill and supplies
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
    set drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    if {[file size $drc]} {
        utl::error FLW 1004 "Round $round left routing violations, listed in $drc."
    }
    set antennas $::env(REPORTS_DIR)/eco_antennas_$round.log
    check_antennas -report_file $antennas
    if {[file size $antennas]} {
        utl::error FLW 1005 "Round $round left antenna violations, listed in $antennas."
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db $results/6_0_eco_route_$round.odb

    read_corner_parasitics $work/round_$round
}

# Rounds go on while something lies inside the margins, up to a limit, since
# a placed estimate can miss what the routed wire then shows.
set rounds 3
set needs [inside_margins "Routed layout"]
if {$remove_unloaded && [llength [unloaded_cells]] && !("1" in $needs)} {
    set needs {0 0 0}
    repair_round 1 {*}$needs
    set needs [inside_margins "Round 1 routed"]
    set first 2
} else {
    set first 1
}
if {$first == 1 && !("1" in $needs)} {
    utl::info FLW 1011 "Nothing lies inside the margins (hold $hold_margin ns, setup $setup_margin ns): the layout is left unchanged."
    file copy -force $base/6_final.odb $results/6_1_fill.odb
    file copy -force $base/6_final.sdc $results/6_1_fill.sdc
    exit
}
for {set round $first} {$round <= $rounds && "1" in $needs} {incr round} {
    repair_round $round {*}$needs
    set needs [inside_margins "Round $round routed"]
}
if {"1" in $needs} {
    utl::warn FLW 1014 "After $rounds rounds something still lies inside the margins."
}

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
