set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set offset 0.5
set ::branch_cells {}

proc branch_cell {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::branch_cells $inst
    return $output
}

# Buffers at most 400 um apart along a path of corners, the last on the
# path's end. Returns the net that the last one drives.
proc branch_chain {name input points} {
    set spacing [expr {400 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set left [expr {double($length) * $step / $count}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$left <= $leg || $to eq [lindex $points end]} {
                set share [expr {$leg > 0 ? min(1.0, $left / $leg) : 1.0}]
                set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
                set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
                break
            }
            set left [expr {$left - $leg}]
        }
        set net [branch_cell sg13g2_buf_8 ${name}_$step $net $x $y]
    }
    return $net
}

# Moves the given loads behind delay cells at the place of the first load
# until the script shortfall, which measures in ns what is still missing,
# comes within the tolerance. Each cell starts as the slowest of the menu and
# steps down while it overshoots.
proc branch_delay {name loads shortfall} {
    set menu {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    set tolerance 0.05
    set round 0
    while {[uplevel 1 $shortfall] > $tolerance && $round < 16} {
        set input [[lindex $loads 0] getNet]
        lassign [[lindex $loads 0] getAvgXY] found x y
        foreach load $loads {
            $load disconnect
        }
        set output [branch_cell [lindex $menu 0] ${name}_$round $input $x $y]
        foreach load $loads {
            $load connect $output
        }
        set cell [lindex $::branch_cells end]
        estimate_parasitics -placement
        foreach master [lrange $menu 1 end] {
            if {[uplevel 1 $shortfall] >= -$tolerance} break
            $cell swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
        }
        incr round
    }
}

proc latest_arrival {iterms} {
    set latest 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# macro clock pins by bank, and the leaf of each bank midway between its two
# pins, in its channel
set waiting [$block findNet clk_macros]
if {$waiting eq "NULL"} {
    utl::error FLW 983 "No net clk_macros: the macros' clock pins were never detached."
}
foreach iterm [$waiting getITerms] {
    regexp {^u_pair([0-3])\.u_bank_([ab])\.} [[$iterm getInst] getName] -> pair bank
    dict lappend pins $pair$bank $iterm
}
set banks [lsort [dict keys $pins]]
foreach bank $banks {
    lassign [[lindex [dict get $pins $bank] 0] getAvgXY] found x y_lower
    lassign [[lindex [dict get $pins $bank] 1] getAvgXY] found x y_upper
    dict set leaf $bank [list $x [expr {($y_lower + $y_upper) / 2}]]
}

# the logic column between the west and centre columns
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_pair(2\.u_bank_[ab]|0\.u_bank_a)\.} [$inst getName]]} {
        set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}]
    } elseif {[regexp {^u_pair(1\.u_bank_[ab]|0\.u_bank_b|3\.u_bank_a)\.} [$inst getName]]} {
        set east_edge [expr {min($east_edge, [[$inst getBBox] xMin])}]
    }
}
set gap_x [expr {($west_edge + $east_edge) / 2}]

# Branch: from the clock port north beside the centre column to the south
# banks (3A west into its channel, 3B east), on to bank 1B and west through its
# channel to the logic column, and up and down that column to the west banks
# and the centre column's upper banks, each entered from the column.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [[$block getCoreArea] yMin]
set south_y [lindex [dict get $leaf 3a] 1]
set middle_y [lindex [dict get $leaf 1b] 1]
set root [branch_cell sg13g2_buf_8 clock_macro_root [$port getNet] $port_x $port_y]
set south [branch_chain clock_macro_south $root [list [list $port_x $port_y] [list $port_x $south_y]]]
set ends [dict create]
dict set ends 3a [branch_chain clock_macro_bank3a $south [list [list $port_x $south_y] [dict get $leaf 3a]]]
dict set ends 3b [branch_chain clock_macro_bank3b $south [list [list $port_x $south_y] \
    [list $port_x [lindex [dict get $leaf 3b] 1]] [dict get $leaf 3b]]]
set middle [branch_chain clock_macro_middle $south [list [list $port_x $south_y] [list $port_x $middle_y]]]
dict set ends 1b [branch_chain clock_macro_bank1b $middle [list [list $port_x $middle_y] [dict get $leaf 1b]]]
set column [branch_chain clock_macro_column $middle [list [list $port_x $middle_y] [list $gap_x $middle_y]]]
foreach bank {1a 0b 2a 2b 0a} {
    lassign [dict get $leaf $bank] leaf_x leaf_y
    dict set ends $bank [branch_chain clock_macro_bank$bank $column [list [list $gap_x $middle_y] \
        [list $gap_x $leaf_y] [list $leaf_x $leaf_y]]]
}
foreach bank $banks {
    foreach iterm [dict get $pins $bank] {
        $iterm disconnect
        $iterm connect [dict get $ends $bank]
    }
}
odb::dbNet_destroy $waiting

# Timing of the branch against the mean of the registers at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $offset}]
set latest 0.0
foreach bank $banks {
    set latest [expr {max($latest, [latest_arrival [dict get $pins $bank]])}]
}
utl::info FLW 984 [format "Registers' mean clock arrival %.3f ns, latest macro %.3f ns, target %.3f ns." $mean $latest $target]

# If even the farthest bank is late, the register tree waits at its root.
# Every nearer bank then waits at its leaf until it comes to the target.
set register_roots {}
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getInst] ne [lindex $::branch_cells 0]} {
        lappend register_roots $iterm
    }
}
set all_pins [concat {*}[dict values $pins]]
branch_delay clock_register_delay $register_roots {
    expr {[latest_arrival $all_pins] - ([mean_clock_arrival clk slow] - $offset)}
}
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $offset}]
foreach bank $banks {
    set bank_pins [dict get $pins $bank]
    foreach iterm [[[lindex $bank_pins 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_input [[$iterm getInst] findITerm A]
        }
    }
    branch_delay clock_macro_bank${bank}_delay [list $leaf_input] {
        expr {$target - [latest_arrival $bank_pins]}
    }
}

# report, and keep the branch out of later repairs
foreach bank $banks {
    foreach iterm [dict get $pins $bank] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        utl::info FLW 985 [format "%s: arrival %.3f ns, %.3f ns before the registers' mean, slew %.3f ns." \
            [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [expr {$mean - [get_property $pin arrival_max_rise]}] [get_property $pin slew_max_rise]]
    }
}
foreach inst $::branch_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
utl::info FLW 986 "[llength $::branch_cells] cells in the macros' clock branch."
