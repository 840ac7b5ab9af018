proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL inputs         $name is not set"
        exit 2
    }
    return $default
}

proc readable {path} {
    if {![file readable $path]} {
        puts "FAIL inputs         $path can't be read"
        exit 2
    }
    return $path
}

set clocks {clk pclk}

# Each corner is measured in a session of its own, because a pin's arrival
# and slew properties give the worst over all the corners loaded.
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)

    # design
    set design [readable [setting CLOCK_DB]]
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        foreach lef [setting CLOCK_LEFS] {
            read_lef [readable $lef]
        }
        read_def $design
    }
    foreach lib [setting CLOCK_LIBS_$corner] {
        read_liberty [readable $lib]
    }
    read_sdc [readable [setting CLOCK_SDC]]

    # nominal delays, since the macro clock offset is specified without derates
    unset_timing_derate

    set spef [setting CLOCK_SPEF_$corner none]
    if {$spef ne "none"} {
        read_spef [readable $spef]
        puts "parasitics $corner extracted [file tail $spef]"
    } else {
        source [readable [setting CLOCK_RC]]
        if {[catch {estimate_parasitics -global_routing}]} {
            estimate_parasitics -placement
            puts "parasitics $corner estimated from placement"
        } else {
            puts "parasitics $corner estimated from global routes"
        }
    }
    set_propagated_clock [all_clocks]

    # macros are known by their LEF class, not by name
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    puts "macros $corner [llength $macros]"

    foreach clock $clocks {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set instance [get_full_name [get_property $pin instance]]
            set arrival [get_property $pin arrival_max_rise]
            if {[lsearch -exact $macros $instance] >= 0} {
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                puts [format "macro %s %s %s %.4f %.4f" $corner $clock [get_full_name $pin] $arrival $slew]
            } else {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            puts "registers $corner $clock 0"
            continue
        }
        set sorted [lsort -real $arrivals]
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        puts [format "registers %s %s %d %.4f %.4f %.4f" $corner $clock [llength $arrivals] \
            [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end]]
    }

    # clock nets: from each clock port through every cell that is not a register
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set sinks [sta::sta_to_db_pin $pin] 1
    }
    set widest_net ""
    set widest 0
    set nets 0
    foreach clock $clocks {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            puts "FAIL inputs         clock port $clock is missing or unconnected"
            exit 2
        }
        set queue [list [$port getNet]]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            incr nets
            set fanout 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr fanout
                set inst [$iterm getInst]
                if {[dict exists $sinks $iterm]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
            if {$fanout > $widest} {
                set widest $fanout
                set widest_net [$net getName]
            }
        }
    }
    puts "fanout $corner $nets $widest $widest_net"
    exit 0
}

# report: each corner's session is this script again, run with CLOCK_CORNER
set corners [setting CLOCK_CORNERS "slow fast"]
set judged_corner [lindex $corners 0]
set slew_limit [setting CLOCK_MACRO_SLEW_LIMIT 0.35]
set early_target [setting CLOCK_MACRO_EARLY 0.5]
set early_tolerance [setting CLOCK_MACRO_EARLY_TOLERANCE 0.2]
set fanout_limit [setting CLOCK_FANOUT_LIMIT 8]

set failures 0
set lines {}
foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -no_init -threads 4 -exit [info script] 2>@1} output]
    unset ::env(CLOCK_CORNER)
    foreach line [split $output "\n"] {
        if {[regexp {^(registers|macros|macro|fanout|parasitics|FAIL) } $line]} {
            lappend lines $line
        }
    }
    if {$status != 0 || ![regexp -line {^fanout } $output]} {
        puts "FAIL measure        the $corner session stopped:"
        foreach line [lrange [split $output "\n"] end-15 end] {
            puts "    $line"
        }
        exit 2
    }
}

set placed {}
foreach line $lines {
    set fields [split $line]
    switch [lindex $fields 0] {
        registers {
            lassign $fields kind corner clock count minimum mean maximum
            dict set registers $corner $clock [list $count $minimum $mean $maximum]
        }
        macros {
            dict set placed [lindex $fields 1] [lindex $fields 2]
        }
        macro {
            lassign $fields kind corner clock pin arrival slew
            dict set macros $corner $pin [list $clock $arrival $slew]
        }
        fanout {
            lassign $fields kind corner nets widest net
            set fanout [list $nets $widest $net]
        }
        parasitics {
            dict set parasitics [lindex $fields 1] [join [lrange $fields 2 end]]
        }
        FAIL {
            puts $line
            exit 2
        }
    }
}

# insertion delay and skew at the register clock pins
puts "clock insertion delay at register clock pins, ns, no derates"
puts [format "%-6s %-6s %8s %8s %8s %8s %8s  %s" corner clock pins min mean max skew parasitics]
foreach corner $corners {
    foreach clock $clocks {
        if {![dict exists $registers $corner $clock]} {
            puts "FAIL insertion      no register clock pins of $clock read at $corner"
            exit 2
        }
        lassign [dict get $registers $corner $clock] count minimum mean maximum
        if {$count == 0} {
            puts "FAIL insertion      no register clock pins of $clock at $corner"
            exit 2
        }
        puts [format "%-6s %-6s %8d %8.3f %8.3f %8.3f %8.3f  %s" $corner $clock $count $minimum $mean $maximum \
            [expr {$maximum - $minimum}] [dict get $parasitics $corner]]
    }
}

# macro clock pins against the mean of the clk registers
puts ""
puts "macro clock pins, ns"
puts [format "%-6s %-32s %8s %8s %8s" corner pin arrival early slew]
foreach corner $corners {
    set count [expr {[dict exists $placed $corner] ? [dict get $placed $corner] : 0}]
    if {$count == 0 || ![dict exists $macros $corner] || [dict size [dict get $macros $corner]] != $count} {
        puts "FAIL macros         [expr {[dict exists $macros $corner] ? [dict size [dict get $macros $corner]] : 0}] macro clock pins on clk at $corner, not $count"
        exit 2
    }
    set mean [lindex [dict get $registers $corner clk] 2]
    dict for {pin values} [dict get $macros $corner] {
        lassign $values clock arrival slew
        puts [format "%-6s %-32s %8.3f %8.3f %8.3f" $corner $pin $arrival [expr {$mean - $arrival}] $slew]
    }
}

# A bank held in two macros has both on one leaf, so their early clocks are
# given side by side.
set banks {}
dict for {pin values} [dict get $macros $judged_corner] {
    dict lappend banks [join [lrange [split [lindex [split $pin /] 0] .] 0 end-1] .] $pin
}
if {[llength [lsearch -all -inline -not [lmap {bank pins} $banks { llength $pins }] 1]]} {
    puts ""
    puts "macro clock pins per bank at $judged_corner, ns ahead of the register mean"
    puts [format "%-20s %6s %8s %8s %8s" bank macros min max spread]
    set mean [lindex [dict get $registers $judged_corner clk] 2]
    dict for {bank pins} $banks {
        set earlies [lmap pin $pins { expr {$mean - [lindex [dict get $macros $judged_corner $pin] 1]} }]
        set low [tcl::mathfunc::min {*}$earlies]
        set high [tcl::mathfunc::max {*}$earlies]
        puts [format "%-20s %6d %8.3f %8.3f %8.3f" $bank [llength $pins] $low $high [expr {$high - $low}]]
    }
}
lassign $fanout nets widest widest_net
puts ""
puts "$nets clock nets from clk and pclk, largest fanout $widest on $widest_net"
puts ""

# limits at the slow corner
dict for {pin values} [dict get $macros $judged_corner] {
    lassign $values clock arrival slew
    set early [expr {[lindex [dict get $registers $judged_corner clk] 2] - $arrival}]
    if {abs($early - $early_target) <= $early_tolerance} {
        puts [format "PASS macro_early   %s %.3f ns ahead of the register mean at %s (%.2f +/- %.2f)" \
            $pin $early $judged_corner $early_target $early_tolerance]
    } else {
        puts [format "FAIL macro_early   %s %.3f ns ahead of the register mean at %s (%.2f +/- %.2f)" \
            $pin $early $judged_corner $early_target $early_tolerance]
        incr failures
    }
    if {$slew <= $slew_limit} {
        puts [format "PASS macro_slew    %s %.3f ns at %s (limit %.3f)" $pin $slew $judged_corner $slew_limit]
    } else {
        puts [format "FAIL macro_slew    %s %.3f ns at %s (limit %.3f)" $pin $slew $judged_corner $slew_limit]
        incr failures
    }
}

# the clock nets' fanout, named only when a net exceeds the limit
if {$widest > $fanout_limit} {
    puts "FAIL fanout        $widest_net drives $widest pins (limit $fanout_limit)"
    incr failures
}

set items [expr {2 * [dict size [dict get $macros $judged_corner]] + ($widest > $fanout_limit)}]
puts "clock report: [expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
