set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# bank macros by pair and buffer
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_pair([0-3])\W+u_bank_([ab])\W+u_macro$} [$inst getName] -> pair buffer]} {
        utl::error FLW 911 "Macro [$inst getName] belongs to no bank pair."
    }
    dict set banks $pair $buffer $inst
}
foreach pair {0 1 2 3} {
    foreach buffer {a b} {
        if {![dict exists $banks $pair $buffer]} {
            utl::error FLW 912 "Bank pair $pair has no macro for buffer [string toupper $buffer]."
        }
    }
}

# outline: the database keeps the core as its bounding box, and the core's
# inside corner lies one margin in from the die's
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set corner_x [expr {$x - ([$die xMax] - $core_right)}]
    }
}

# A pair is two macros across a channel: A below in FS with its pins up, B
# above in N with its pins down. Each pair sits against the core edges of its
# corner. The south arm is too low for a 100 um channel, so pair 3's is
# 80.48 um, 16 rows between its halos.
set master [[dict get $banks 0 a] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channels [dict create 0 [to_dbu 100] 1 [to_dbu 100] 2 [to_dbu 100] 3 [to_dbu 80.48]]
set pair_height [expr {2 * $macro_height + [dict get $channels 0]}]
set site_width [to_dbu 0.48]
set row_height [to_dbu 3.78]

# The halo edges in the channel fall on row boundaries, so the channel keeps
# whole rows between its halos: A's top plus the halo is a multiple of the row.
set halo [to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
proc pair_bottom {low high} {
    upvar macro_height macro_height halo halo row_height row_height
    set offset [expr {$macro_height + $halo}]
    if {$low ne ""} {
        return [expr {(($low + $offset + $row_height - 1) / $row_height) * $row_height - $offset}]
    }
    expr {(($high + $offset) / $row_height) * $row_height - $offset}
}
proc snap {value pitch direction} {
    if {$direction eq "up"} {
        return [expr {(($value + $pitch - 1) / $pitch) * $pitch}]
    }
    expr {($value / $pitch) * $pitch}
}

# Pair 1's channel also leaves east, and its nets run south past the macro to
# the logic under it, so pair 1 stands 80 sites off the notch's core edge to
# give them rows and tracks beside the core margin.
set corridor [to_dbu 38.4]

# pair: {left bottom}, moved inward onto the grids
set west_arm_top [expr {$core_top - $pair_height}]
set places [dict create \
    0 [list [snap $core_left $site_width up] [pair_bottom "" $west_arm_top]] \
    1 [list [snap [expr {$corner_x - $macro_width - $corridor}] $site_width down] [pair_bottom "" $west_arm_top]] \
    2 [list [snap $core_left $site_width up] [pair_bottom $core_bottom ""]] \
    3 [list [snap [expr {$core_right - $macro_width}] $site_width down] [pair_bottom $core_bottom ""]]]

foreach pair {0 1 2 3} {
    lassign [dict get $places $pair] x y
    set bank_a [dict get $banks $pair a]
    set bank_b [dict get $banks $pair b]
    $bank_a setOrient MX
    $bank_a setLocation $x $y
    $bank_b setOrient R0
    $bank_b setLocation $x [expr {$y + $macro_height + [dict get $channels $pair]}]
    foreach inst [list $bank_a $bank_b] {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        utl::info FLW 913 [format "%s at %.2f %.2f to %.2f %.2f, %s" [$inst getName] \
            [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
            [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}] [$inst getOrient]]
    }
}

# The gap between pairs 0 and 1 carries the APB bus, the configuration set and
# both pairs' words south to the logic, more than its tracks hold beside the
# cells' own wiring, so placement keeps out of it and only repair buffers go in.
set gap [odb::dbBlockage_create $block [[[dict get $banks 0 a] getBBox] xMax] [[[dict get $banks 0 a] getBBox] yMin] \
    [[[dict get $banks 1 a] getBBox] xMin] [$core yMax]]
$gap setSoft
utl::info FLW 918 [format "Gap between pairs 0 and 1 kept free of placement, x %.2f to %.2f um." \
    [expr {double([[$gap getBBox] xMin]) / $microns}] [expr {double([[$gap getBBox] xMax]) / $microns}]]

# So is the corridor east of pair 1, which carries its channel's east exit
# south past the macro, and would otherwise draw the APB registers in.
set east_exit [odb::dbBlockage_create $block [[[dict get $banks 1 a] getBBox] xMax] [[[dict get $banks 1 a] getBBox] yMin] \
    $corner_x [$core yMax]]
$east_exit setSoft
utl::info FLW 919 [format "Corridor east of pair 1 kept free of placement, x %.2f to %.2f um." \
    [expr {double([[$east_exit getBBox] xMin]) / $microns}] [expr {double([[$east_exit getBBox] xMax]) / $microns}]]

# Each pair's capture registers, their clock gates and the A/B select stay in
# its channel, beside the macro pins that they read.
foreach pair {0 1 2 3} {
    set bank_a [dict get $banks $pair a]
    set bank_b [dict get $banks $pair b]
    set region [odb::dbRegion_create $block pair${pair}_channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [[$bank_a getBBox] xMin] [[$bank_a getBBox] yMax] \
        [[$bank_b getBBox] xMax] [[$bank_b getBBox] yMin]
    set group [odb::dbGroup_create $region pair${pair}_channel]
    dict set channel_groups $pair $group
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[string match "u_pair${pair}.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    utl::info FLW 914 "Bank pair $pair keeps $members cells in its channel."
}

# The A/B select reads both capture registers of a pair, so the gates that
# these registers drive stay in the channel too, and only the selected word
# leaves it.
foreach pair {0 1 2 3} {
    set group [dict get $channel_groups $pair]
    set members 0
    foreach inst [$block getInsts] {
        if {![regexp "^u_pair${pair}\\.capture_\[ab\]_q" [$inst getName]]} continue
        if {[$inst findITerm Q] eq "NULL"} continue
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [$cell getGroup] ne "NULL"} continue
            if {[[$cell getMaster] isBlock] || [regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} continue
            $group addInst $cell
            incr members
        }
    }
    utl::info FLW 917 "Bank pair $pair keeps $members select gates in its channel."
}
