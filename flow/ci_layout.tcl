read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set failures 0
proc fail {message} {
    upvar failures failures
    incr failures
    utl::warn FLW 951 $message
}

# die and notch
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch [list $x $y [$die xMax] [$die yMax]]
    }
}
if {![info exists notch]} {
    fail "The die is no L."
    set notch [list [$die xMax] [$die yMax] [$die xMax] [$die yMax]]
}
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# macros: fixed, on the grid, inside the die and out of the notch, apart from each
# other, A in FS with its pins up and B in N with its pins down, or in the
# memory derivative each bank's lower macro in FS and its upper in N above it
set macros {}
set halves [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed."
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name at $x $y is off the manufacturing grid."
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die."
    }
    if {[overlaps $box {*}$notch]} {
        fail "$name reaches into the notch."
    }
    if {[regexp {u_bank_a\W+u_macro$} $name] && [$inst getOrient] ne "MX"} {
        fail "$name is [$inst getOrient], not FS."
    }
    if {[regexp {u_bank_b\W+u_macro$} $name] && [$inst getOrient] ne "R0"} {
        fail "$name is [$inst getOrient], not N."
    }
    if {[regexp {^(.*u_bank_[ab])\W+u_macro_(lower|upper)$} $name -> bank half]} {
        dict set halves $bank $half $inst
    } elseif {![regexp {u_bank_[ab]\W+u_macro$} $name]} {
        fail "$name belongs to no bank."
    }
}
dict for {bank pair} $halves {
    if {![dict exists $pair lower] || ![dict exists $pair upper]} {
        fail "$bank has no [expr {[dict exists $pair lower] ? "upper" : "lower"}] macro."
        continue
    }
    set lower [dict get $pair lower]
    set upper [dict get $pair upper]
    if {[$lower getOrient] ne "MX"} {
        fail "[$lower getName] is [$lower getOrient], not FS."
    }
    if {[$upper getOrient] ne "R0"} {
        fail "[$upper getName] is [$upper getOrient], not N."
    }
    if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin] || [[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
        fail "[$upper getName] is not above [$lower getName] at its x."
    }
}
set expected [expr {[dict size $halves] ? 16 : 8}]
if {[llength $macros] != $expected} {
    fail "[llength $macros] macros, not $expected."
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set box [$second getBBox]
        if {[overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            fail "[$first getName] overlaps [$second getName]."
        }
    }
}

# supply pins: every one on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            fail "[$inst getName]/$pin is on no net."
        } elseif {$type eq "POWER" && [$net getName] ne "VDD" || $type eq "GROUND" && [$net getName] ne "VSS"} {
            fail "[$inst getName]/$pin is on [$net getName]."
        }
    }
}

# legal placement and a joined grid, judged on a legalized copy of the cells
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid on $net: $message"
    }
}

if {$failures} {
    utl::error FLW 952 "$failures layout checks failed."
}
utl::info FLW 953 "Macros, placement and supply pass."
