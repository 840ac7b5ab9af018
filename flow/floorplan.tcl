set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the L outline: the one die vertex inside the bounding box is the inside corner
set die_box [$block getDieArea]
set die_points [[$block getDieAreaPolygon] getPoints]
if {[llength $die_points] != 6} {
    utl::error FLW 901 "The die must be an L of six vertices, not [llength $die_points]."
}
foreach point $die_points {
    lassign $point x y
    if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
        set corner_x $x
        set corner_y $y
    }
}
if {![info exists corner_x]
    || [lsearch -exact $die_points [list [$die_box xMax] $corner_y]] < 0
    || [lsearch -exact $die_points [list $corner_x [$die_box yMax]]] < 0} {
    utl::error FLW 902 "The die has no notch at its northeast corner."
}
set notch [list $corner_x $corner_y [$die_box xMax] [$die_box yMax]]
set microns [$block getDbUnitsPerMicron]
utl::info FLW 903 "Sensor receiver notch at [lmap value $notch { expr {double($value) / $microns} }] um."

# The notch lies outside the die polygon, but the placer, the power grid and the
# router work on the bounding box, so every layer is blocked over it.
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# No row may reach into the notch. The database keeps the core as its bounding
# box, so the core's inside corner lies one margin in from the die's.
set core_box [$block getCoreArea]
set margin [expr {[$die_box xMax] - [$core_box xMax]}]
set core_corner_x [expr {$corner_x - $margin}]
set core_corner_y [expr {$corner_y - $margin}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $core_corner_x && [$box yMax] > $core_corner_y} {
        utl::error FLW 904 "Row [$row getName] reaches into the notch."
    }
}

# scan flip-flops, before the power grid
source [file join [file dirname [info script]] scan_swap.tcl]
