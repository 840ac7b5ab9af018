# Cells that placement or repair put inside a channel join that channel's
# group before each legalization, or the fence would push them out of it,
# across a macro. So do buffers, inverters, delay and tie cells whose loads,
# or else whose drivers, all lie in one channel, from within 60 um of it: they
# step just inside, and repeaters on long nets keep their places. A clock tree
# buffer with several loads in one channel joins from anywhere and moves to
# the middle of its loads, since the tree builder keeps its cells out of the
# fences. So does a tie cell, since repair splits the ties of the macros'
# unused inputs and has left the new ones hundreds of microns from their pins. Cells under dont_touch join only from inside. Joining repeats until
# no cell joins, so that whole branches of a tree follow their leaves.
set block [ord::get_db_block]
set channel_groups [dict create]
foreach group [$block getGroups] {
    if {[regexp {^pair[0-3][ab]?_channel$} [$group getName]]} {
        dict set channel_groups [$group getName] $group
    }
}
proc channel_of {inst} {
    upvar 1 channel_groups groups
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^u_pair([0-3])\.u_bank_([ab])\.} [$inst getName] -> pair bank]} {
        if {[dict exists $groups pair${pair}${bank}_channel]} {
            return pair${pair}${bank}_channel
        }
        return pair${pair}_channel
    }
    return ""
}

set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set joined_to [dict create]

# A cell that placement or repair put inside a channel, or on the halo of its
# macros, stays there.
set halo [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    dict for {channel group} $channel_groups {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            $group addInst $inst
            dict incr joined_to $channel
            break
        }
    }
}
set joined 1
while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate|tiehi|tielo)} [[$inst getMaster] getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]]} continue
        set channels {}
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend channels [channel_of [$iterm getInst]]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        set channels [lsort -unique $channels]
        if {[llength $channels] != 1 || [lindex $channels 0] eq ""} {
            set channels {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend channels [channel_of [$driver getInst]]
                    }
                }
            }
            set channels [lsort -unique $channels]
            set loads 0
        }
        set channel [lindex $channels 0]
        if {[llength $channels] != 1 || ![dict exists $channel_groups $channel]} continue
        set group [dict get $channel_groups $channel]
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lassign [$inst getLocation] x y
        set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set tree [expr {[$output getSigType] eq "CLOCK" && $loads > 1}]
        set tie [expr {[regexp {^sg13g2_tie} [[$inst getMaster] getName]] && $loads > 0}]
        if {$distance > $reach && !$tree && !$tie || $distance > 0 && [$inst isDoNotTouch]} continue
        $group addInst $inst
        dict incr joined_to $channel
        incr joined
        if {$distance > 0 && ($tree || $tie)} {
            set x [expr {$sum_x / $loads}]
            set y [expr {$sum_y / $loads}]
        }
        if {$distance > 0} {
            set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
            set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
        }
    }
}
foreach channel [lsort [dict keys $channel_groups]] {
    set count [expr {[dict exists $joined_to $channel] ? [dict get $joined_to $channel] : 0}]
    utl::info FLW 915 "$channel: $count cells join."
}
