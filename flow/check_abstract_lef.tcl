read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set design $::env(CHECK_DESIGN)
set faults 0
proc fault {message} {
    utl::warn FLW 873 $message
    incr ::faults
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    utl::error FLW 874 "$::env(CHECK_LEF) has no macro $design."
}
if {[$master getType] ne "BLOCK"} {
    fault "$design is of class [$master getType], not BLOCK."
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# outline of the final layout
set stream [open $::env(CHECK_DEF)]
set outline {}
while {[gets $stream line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
    if {[regexp {^DIEAREA (.*);} $line -> corners]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $corners] {
            lappend outline [list [expr {$x * $microns / $def_units}] [expr {$y * $microns / $def_units}]]
        }
        break
    }
}
close $stream
if {[llength $outline] < 4} {
    utl::error FLW 874 "No outline in $::env(CHECK_DEF)."
}
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
if {[$master getWidth] != [lindex $box 2] - [lindex $box 0] || [$master getHeight] != [lindex $box 3] - [lindex $box 1]} {
    fault "$design is [$master getWidth] x [$master getHeight], the layout's bounding box\
        [expr {[lindex $box 2] - [lindex $box 0]}] x [expr {[lindex $box 3] - [lindex $box 1]}] (database units)."
}

# The outline is cut into horizontal bands. In each band the rectangles inside
# lie between pairs of vertical edges, and those outside it fill the rest of
# the bounding box.
proc bands {outline box side} {
    set edges {}
    foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $start x0 y0
        lassign $end x1 y1
        if {$x0 == $x1 && $y0 != $y1} {
            lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        }
    }
    lassign $box left - right -
    set levels [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
    set rectangles {}
    foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
        set crossings {}
        foreach edge $edges {
            lassign $edge x low high
            if {$low <= $bottom && $high >= $top} {
                lappend crossings $x
            }
        }
        set crossings [lsort -integer $crossings]
        if {$side eq "outside"} {
            set crossings [concat $left $crossings $right]
        }
        foreach {from to} $crossings {
            if {$to > $from} {
                lappend rectangles [list $from $bottom $to $top]
            }
        }
    }
    return $rectangles
}
proc covered {rectangle shapes} {
    lassign $rectangle x0 y0 x1 y1
    foreach shape $shapes {
        lassign $shape left bottom right top
        if {$left <= $x0 && $bottom <= $y0 && $right >= $x1 && $top >= $y1} {
            return 1
        }
    }
    return 0
}
proc overlapping {shape rectangles} {
    lassign $shape left bottom right top
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {max($left, $x0) < min($right, $x1) && max($bottom, $y0) < min($top, $y1)} {
            return 1
        }
    }
    return 0
}
set inside [bands $outline $box inside]
set notch [bands $outline $box outside]

# obstructions by layer
set obstructions {}
foreach obstruction [$master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] \
        [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}

# the L as OVERLAP rectangles
set overlap [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]
if {[lsort $overlap] ne [lsort $inside]} {
    fault "The OVERLAP rectangles {$overlap} are not the outline's {$inside}."
}

# supply pins on TopMetal1
set supply_layer TopMetal1
foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        fault "No pin $net."
        continue
    }
    if {[$mterm getSigType] ne $type} {
        fault "$net is of use [$mterm getSigType], not $type."
    }
    set shapes 0
    foreach pin [$mterm getMPins] {
        foreach geometry [$pin getGeometry] {
            incr shapes
            if {[[$geometry getTechLayer] getName] ne $supply_layer} {
                fault "$net has a shape on [[$geometry getTechLayer] getName]."
            }
        }
    }
    if {!$shapes} {
        fault "$net has no shapes."
    }
}

# The L is blocked on every routing layer up to the supply pins', and the
# layers above them are left to the chip.
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set shapes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    if {[$layer getRoutingLevel] > $supply_level} {
        if {[llength $shapes]} {
            fault "$name, which belongs to the chip, is obstructed."
        }
        continue
    }
    foreach rectangle $inside {
        if {![covered $rectangle $shapes]} {
            fault "The block {$rectangle} is open on $name."
        }
    }
}

# nothing of the block in the notch, on any layer
dict for {name shapes} $obstructions {
    foreach shape $shapes {
        if {[overlapping $shape $notch]} {
            fault "Obstruction {$shape} on $name lies in the notch."
        }
    }
}
foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
        foreach geometry [$pin getGeometry] {
            set shape [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            if {[overlapping $shape $notch]} {
                fault "Pin [$mterm getName] has a shape {$shape} in the notch."
            }
        }
    }
}

# antenna figures, read from the text since the reader keeps them out of
# reach: a gate area on every signal pin, and a diffusion area on every output
set stream [open $::env(CHECK_LEF)]
set pin ""
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
            if {$pin ne "" && [string is double -strict [lindex $words 1]]} {
                dict set figures $pin [lindex $words 0] [lindex $words 1]
            }
        }
    }
}
close $stream
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$mterm getName]
    if {![dict exists $figures $name ANTENNAGATEAREA]} {
        fault "Pin $name has no ANTENNAGATEAREA."
    }
    if {[$mterm getIoType] eq "OUTPUT" && !([dict exists $figures $name ANTENNADIFFAREA]
            && [dict get $figures $name ANTENNADIFFAREA] > 0)} {
        fault "Output $name has no ANTENNADIFFAREA."
    }
}

# the netlist's ports and the pins, by name and direction
read_verilog $::env(CHECK_WRAPPER)
link_design ${design}_wrapper
set block [ord::get_db_block]
set instance [$block findInst u_block]
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 1
    set iterm [$instance findITerm [$bterm getName]]
    if {$iterm eq "NULL"} {
        fault "Port [$bterm getName] has no pin."
    } elseif {[[$iterm getMTerm] getIoType] ne [$bterm getIoType]} {
        fault "Pin [$bterm getName] is [[$iterm getMTerm] getIoType], the port [$bterm getIoType]."
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
        fault "Pin [$mterm getName] is no port of the netlist."
    }
}
if {$signal_pins != [dict size $ports]} {
    fault "$signal_pins signal pins for [dict size $ports] ports."
}

if {$faults} {
    utl::error FLW 874 "$faults faults in $::env(CHECK_LEF)."
}
utl::info FLW 875 "[dict size $ports] ports as pins with antenna figures, supply pins on $supply_layer, the outline in OVERLAP,\
    the L blocked up to $supply_layer, nothing in the notch or above."
