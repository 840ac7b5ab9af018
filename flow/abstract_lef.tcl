read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]
set digits [expr {int(round(log10($microns)))}]
proc microns {value} {
    set text [format "%.*f" $::digits [expr {double($value) / $::microns}]]
    string trimright [string trimright $text 0] .
}

set draft $::env(ABSTRACT_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

# the L in horizontal bands, in database units
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
    list [lindex $point 0] [lindex $point 1]
}]
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $y0 != $y1} {
        lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}
set levels [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set bands {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set crossings {}
    foreach edge $edges {
        lassign $edge x low high
        if {$low <= $bottom && $high >= $top} {
            lappend crossings $x
        }
    }
    foreach {left right} [lsort -integer $crossings] {
        lappend bands [list $left $bottom $right $top]
    }
}
proc rect_line {rectangle} {
    format "     RECT  %s ;" [join [lmap value $rectangle { microns $value }]]
}

# antenna figures of each signal pin, from the cells' pins on its net
set fallbacks {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        foreach pair [$mterm getDiffArea] {
            set diffusion [expr {$diffusion + [lindex $pair 0]}]
        }
        if {[$mterm getIoType] eq "OUTPUT"} continue
        set areas {}
        if {[$mterm hasDefaultAntennaModel]} {
            set areas [[$mterm getDefaultAntennaModel] getGateArea]
        }
        if {![llength $areas] && [$master getType] ne "CORE_ANTENNACELL"} {
            dict set fallbacks [$master getName]/[$mterm getName] 1
        }
        foreach pair $areas {
            set gate [expr {$gate + [lindex $pair 0]}]
        }
    }
    dict set antenna [$bterm getName] [list $gate $diffusion [$bterm getIoType]]
}

# A cell input without a gate area in the kit's LEF counts as none, which
# makes the chip's antenna ratio at that pin larger, never smaller.
if {[dict size $fallbacks]} {
    utl::warn FLW 997 "No ANTENNAGATEAREA in the cells' LEF for [join [dict keys $fallbacks]], counted as 0."
}

# Pins get the summed gate and diffusion areas in place of the writer's
# figures by layer. Obstructions are cut to the L, the notch stays open on
# every layer, and the chip's layers above TopMetal1 are left out.
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set source [open $draft]
set lines [split [read $source] "\n"]
close $source
set written {}
set pin ""
set in_obstructions 0
set open_layer 0
set agreed 0
set differed {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set word [lindex $words 0]
    if {$pin eq "" && !$in_obstructions && $word eq "PIN" && [dict exists $antenna [lindex $words 1]]} {
        set pin [lindex $words 1]
        set kept {}
        set ratios {}
        set layered 0.0
        lappend written $line
        continue
    }
    if {$pin ne ""} {
        switch -glob -- $word {
            ANTENNAGATEAREA {
                set layered [expr {max($layered, [lindex $words 1])}]
            }
            ANTENNADIFFAREA - ANTENNAMODEL {}
            ANTENNAMAX* {
                lappend ratios $line
            }
            ANTENNA* {
                lappend kept $line
            }
            PORT {
                lassign [dict get $antenna $pin] gate diffusion direction
                if {$layered > 0} {
                    if {abs($layered - $gate) < 1e-6} {
                        incr agreed
                    } else {
                        lappend differed $pin
                    }
                }
                lappend written {*}$kept
                if {$diffusion > 0} {
                    lappend written [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
                }
                lappend written "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.6f ;" $gate] {*}$ratios $line
                set pin ""
            }
            default {
                lappend written $line
            }
        }
        continue
    }
    if {$word eq "OBS"} {
        set in_obstructions 1
    } elseif {$in_obstructions && $word eq "END"} {
        lappend written "    LAYER OVERLAP ;" {*}[lmap band $bands { rect_line $band }]
        set in_obstructions 0
        set open_layer 0
    } elseif {$in_obstructions && $word eq "LAYER"} {
        set layer [$tech findLayer [lindex $words 1]]
        set open_layer [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
    } elseif {$in_obstructions && $word eq "RECT"} {
        if {$open_layer} continue
        lassign [lmap value [lrange $words 1 4] { expr {round($value * $microns)} }] x0 y0 x1 y1
        foreach band $bands {
            lassign $band left bottom right top
            set cut [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
            if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
                lappend written [rect_line $cut]
            }
        }
        continue
    } elseif {$in_obstructions && $word ni {"" "#"}} {
        utl::error FLW 996 "Unexpected obstruction statement in the abstract: $line"
    }
    if {$open_layer} continue
    lappend written $line
}
set target [open $::env(ABSTRACT_LEF) w]
puts -nonewline $target [join $written "\n"]
close $target
file delete $draft

# summary of the antenna figures
set largest {"" 0.0}
set unconnected {}
dict for {name figures} $antenna {
    lassign $figures gate diffusion direction
    if {$direction ne "INPUT"} continue
    if {$gate > [lindex $largest 1]} {
        set largest [list $name $gate]
    }
    if {$gate == 0} {
        lappend unconnected $name
    }
}
utl::info FLW 995 "Antenna figures on [dict size $antenna] signal pins. Largest input gate area\
    [format %.4f [lindex $largest 1]] um2 on [lindex $largest 0]. Inputs that reach no gate: [llength $unconnected] ([join $unconnected])."
utl::info FLW 994 "The writer's largest gate area by layer equals the sum on $agreed pins and differs on [llength $differed] ([join [lrange $differed 0 9]])."
utl::info FLW 998 "[llength $bands] OVERLAP rectangles for the outline, obstructions cut to them."
