set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
proc um {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# macros by pair, bank and half
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_pair([0-3])\W+u_bank_([ab])\W+u_macro_(lower|upper)$} [$inst getName] -> pair bank half]} {
        utl::error FLW 911 "Macro [$inst getName] belongs to no bank."
    }
    dict set banks $pair$bank $half $inst
}
foreach pair {0 1 2 3} {
    foreach bank {a b} {
        foreach half {lower upper} {
            if {![dict exists $banks $pair$bank $half]} {
                utl::error FLW 912 "Bank $pair[string toupper $bank] has no $half macro."
            }
        }
    }
}

set master [[dict get $banks 0a lower] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set site_width [to_dbu 0.48]
set row_height [to_dbu 3.78]
set halo [to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
set core [$block getCoreArea]
set row_origin [expr {[$core yMin] + $row_height - ([$core yMin] % $row_height)}]
if {[$core yMin] % $row_height == 0} {
    set row_origin [$core yMin]
}

# A bank is its two macros across a channel of whole rows: lower below in MX
# with its pins up, upper above in R0 with its pins down, so that bit i of both
# read ports stands at the same x. The lower macro's top plus the halo lies on
# a row boundary. A column stacks banks from its bottom, each next one on the
# row grid just above the last.
proc bank_height {rows} {
    upvar macro_height macro_height halo halo row_height row_height
    expr {2 * $macro_height + 2 * $halo + $rows * $row_height}
}
proc first_bottom {low} {
    upvar macro_height macro_height halo halo row_height row_height row_origin row_origin
    set offset [expr {$macro_height + $halo}]
    set steps [expr {($low + $offset - $row_origin + $row_height - 1) / $row_height}]
    expr {$row_origin + $steps * $row_height - $offset}
}
proc next_bottom {bottom height} {
    upvar row_height row_height
    expr {$bottom + (($height + $row_height - 1) / $row_height) * $row_height}
}

# Columns: west 14.4 um off the core's west edge, centre against the notch
# with one halo left for the clock port's wire, east in the south arm's corner.
# The west column leaves the stream ports' rows free between its second and
# third bank, and its third bank stands against the core's top edge. The
# stream ports below bank 2B's top climb to those rows west of the column,
# where the core margin alone holds too few vertical tracks for them.
set corridor [to_dbu 14.4]
set x_west [expr {(([$core xMin] + $corridor + $site_width - 1) / $site_width) * $site_width}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    set die [$block getDieArea]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set corner_x [expr {$x - ([$die xMax] - [$core xMax])}]
    }
}
set x_centre [expr {(($corner_x - $macro_width - $halo) / $site_width) * $site_width}]
set x_east [expr {(([$core xMax] - $macro_width) / $site_width) * $site_width}]

set rows_west 16
set rows_centre 10
set rows_south 12
set rows_east 21
set height_west [bank_height $rows_west]
set height_centre [bank_height $rows_centre]
set height_east [bank_height $rows_east]

set places [dict create]
set bottom [first_bottom [$core yMin]]
dict set places 2a [list $x_west $bottom $rows_west]
set bottom [next_bottom $bottom $height_west]
dict set places 2b [list $x_west $bottom $rows_west]
set top_bottom [expr {[$core yMax] - $height_west}]
set top_bottom [expr {$bottom + (($top_bottom - $bottom) / $row_height) * $row_height}]
dict set places 0a [list $x_west $top_bottom $rows_west]

set bottom [first_bottom [$core yMin]]
foreach bank {3a 1b 1a 0b} rows [list $rows_south $rows_centre $rows_centre $rows_centre] {
    dict set places $bank [list $x_centre $bottom $rows]
    set bottom [next_bottom $bottom [bank_height $rows]]
}
if {$bottom - $row_height > [$core yMax]} {
    utl::error FLW 916 "The centre column's banks reach [um $bottom] um, above the core."
}
dict set places 3b [list $x_east [first_bottom [$core yMin]] $rows_east]

dict for {bank place} $places {
    lassign $place x y rows
    set lower [dict get $banks $bank lower]
    set upper [dict get $banks $bank upper]
    $lower setOrient MX
    $lower setLocation $x $y
    $upper setOrient R0
    $upper setLocation $x [expr {$y + $macro_height + 2 * $halo + $rows * $row_height}]
    foreach inst [list $lower $upper] {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        utl::info FLW 913 "[$inst getName] at [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]], [$inst getOrient]"
    }
}

# Each bank's capture registers, their clock gate and the wrapper's select and
# read mux stay in its channel, beside the read ports.
dict for {bank place} $places {
    lassign [split $bank ""] pair buffer
    set lower [dict get $banks $bank lower]
    set upper [dict get $banks $bank upper]
    set region [odb::dbRegion_create $block pair${bank}_channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [[$lower getBBox] xMin] [[$lower getBBox] yMax] \
        [[$upper getBBox] xMax] [[$upper getBBox] yMin]
    set group [odb::dbGroup_create $region pair${bank}_channel]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[string match "u_pair${pair}.u_bank_${buffer}.*" $name]
            || [regexp "^u_pair${pair}\\.(capture_${buffer}_q|captured_${buffer}_q|u_cg_capture_${buffer}\\.)" $name]} {
            $group addInst $inst
            incr members
        }
    }
    utl::info FLW 914 "Bank $pair[string toupper $buffer] keeps $members cells in its channel."
}

# The A/B select of a pair reads both banks' capture registers, so its gates
# stand where the two channels open into the same logic: pairs 1 and 2 beside
# their channels' mouths on the logic column, pair 0 across the column's top
# between its two mouths, and pair 3 at bank 3A's east mouth, from where the
# selected word goes west over the centre macros.
proc channel_box {bank} {
    upvar banks banks halo halo
    set lower [[dict get $banks $bank lower] getBBox]
    set upper [[dict get $banks $bank upper] getBBox]
    list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]
}
set column_west [expr {$x_west + $macro_width + $halo}]
set column_east [expr {$x_centre - $halo}]
set strip [to_dbu 120]
set reach [to_dbu 40]
lassign [channel_box 2a] - low - -
lassign [channel_box 2b] - - - high
dict set select_boxes 2 [list $column_west $low [expr {$column_west + $strip}] $high]
lassign [channel_box 1b] - low - -
lassign [channel_box 1a] - - - high
dict set select_boxes 1 [list [expr {$column_east - $strip}] $low $column_east $high]
lassign [channel_box 0a] - low_west - high_west
lassign [channel_box 0b] - low_east - high_east
dict set select_boxes 0 [list $column_west [expr {min($low_west, $low_east) - $reach}] $column_east \
    [expr {max($high_west, $high_east) + $reach}]]
lassign [channel_box 3a] - low right high
dict set select_boxes 3 [list [expr {$right + $halo}] [expr {$low - $reach}] [expr {$right + $halo + $strip}] \
    [expr {$high + $reach}]]
dict for {pair box} $select_boxes {
    set region [odb::dbRegion_create $block pair${pair}_select]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region pair${pair}_select]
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
    utl::info FLW 917 "Pair $pair's A/B select: $members gates in [lmap value $box { um $value }]."
}

# The south arm east of the centre column reaches the logic column only
# through banks 3A's and 1B's channels and over the centre macros, so global
# placement keeps out of it, but for pair 3's select, and only repair buffers
# and the south ports' wiring go there.
set centre [dict get $banks 3a lower]
set east [dict get $banks 3b upper]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set corner_y [expr {$y - ([$die yMax] - [$core yMax])}]
    }
}
lassign [dict get $select_boxes 3] - select_low select_right select_high
set centre_right [[$centre getBBox] xMax]
foreach box [list \
    [list $select_right [$core yMin] [[$east getBBox] xMin] $corner_y] \
    [list $centre_right $select_high $select_right $corner_y] \
    [list $centre_right [$core yMin] $select_right $select_low] \
    [list [[$east getBBox] xMin] [[$east getBBox] yMax] [$core xMax] $corner_y]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    utl::info FLW 918 "Placement kept out of [um [lindex $box 0]] [um [lindex $box 1]] to [um [lindex $box 2]] [um [lindex $box 3]]."
}
