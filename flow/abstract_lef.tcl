read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Every layer that the block uses is blocked over its bounding box, the notch
# included, and the layers above are left to the chip.
set draft $::env(ABSTRACT_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

# The L goes in as OVERLAP rectangles, one for each horizontal band of the
# outline, so that the chip can place the sensor receiver in the notch.
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
    list [expr {double([lindex $point 0]) / $microns}] [expr {double([lindex $point 1]) / $microns}]
}]
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $y0 != $y1} {
        lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}
set levels [lsort -real -unique [lmap point $outline { lindex $point 1 }]]
set bands {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set crossings {}
    foreach edge $edges {
        lassign $edge x low high
        if {$low <= $bottom && $high >= $top} {
            lappend crossings $x
        }
    }
    foreach {left right} [lsort -real $crossings] {
        lappend bands [format "     RECT  %g %g %g %g ;" $left $bottom $right $top]
    }
}

# The chip's layers above TopMetal1, which carries the supply pins, stay open.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set source [open $draft]
set lines [split [read $source] "\n"]
close $source
set written {}
set in_obstructions 0
set open_layer 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set word [lindex $words 0]
    if {$word eq "OBS"} {
        set in_obstructions 1
    } elseif {$in_obstructions && $word eq "END"} {
        lappend written "    LAYER OVERLAP ;" {*}$bands
        set in_obstructions 0
        set open_layer 0
    } elseif {$in_obstructions && $word eq "LAYER"} {
        set layer [$tech findLayer [lindex $words 1]]
        set open_layer [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
    }
    if {$open_layer} continue
    lappend written $line
}
set target [open $::env(ABSTRACT_LEF) w]
puts -nonewline $target [join $written "\n"]
close $target
file delete $draft
utl::info FLW 998 "[llength $bands] OVERLAP rectangles for the outline."
