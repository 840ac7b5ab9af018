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
# other, A in FS with its pins up and B in N with its pins down
set macros {}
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
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, not 8."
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
