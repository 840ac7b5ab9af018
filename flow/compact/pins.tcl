set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 921 "No port matches $patterns."
    }
    return $names
}

# pair outlines in microns, from the placed macros
foreach inst [$block getInsts] {
    if {![regexp {u_pair([0-3])\W+u_bank_[ab]\W+u_macro$} [$inst getName] -> pair]} continue
    set box [$inst getBBox]
    foreach side {xMin yMin xMax yMax} {
        set value [expr {double([$box $side]) / $microns}]
        if {![info exists pair_box($pair,$side)]} {
            set pair_box($pair,$side) $value
        } elseif {$side in {xMin yMin}} {
            set pair_box($pair,$side) [expr {min($pair_box($pair,$side), $value)}]
        } else {
            set pair_box($pair,$side) [expr {max($pair_box($pair,$side), $value)}]
        }
    }
}
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set corner_x [expr {double($x) / $microns}]
    }
}

# Pins keep 20 um from the macros' outer edges.
set clearance 20.0

# west edge, over the joint of pairs 2 and 0: mask and vector streams
set west "left:[expr {$pair_box(2,yMax) + $clearance}]-[expr {$pair_box(0,yMin) - $clearance}]"
set_io_pin_constraint -region $west -pin_names [port_names {s_mask_* s_vec_*}]

# north edge of the west arm, between pairs 0 and 1: APB
set north "top:[expr {$pair_box(0,xMax) + $clearance}]-[expr {$pair_box(1,xMin) - $clearance}]"
set_io_pin_constraint -region $north -pin_names [port_names {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}]

# south edge, between pairs 2 and 3: readout west of the inside corner, clk below
# it, reset and test ports east of it
set readout "bottom:[expr {$pair_box(2,xMax) + $clearance}]-[expr {$corner_x - 2 * $clearance}]"
set_io_pin_constraint -region $readout -pin_names [port_names {m_map_*}]
set clock "bottom:[expr {$corner_x - $clearance}]-[expr {$corner_x + $clearance}]"
set_io_pin_constraint -region $clock -pin_names [port_names {clk}]
set test "bottom:[expr {$corner_x + 2 * $clearance}]-[expr {$pair_box(3,xMin) - $clearance}]"
set_io_pin_constraint -region $test -pin_names [port_names {rst_n scan_* test_mode}]

# Every signal pin stands where the derivative's table puts it: release 1.3's
# order along each edge, at places fitted to this outline. The regions above
# still hold a pin that the table does not name.
source [file join [file dirname [info script]] pins_frozen.tcl]
