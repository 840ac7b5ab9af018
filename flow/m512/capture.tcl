# Capture registers between each bank's two macros (before global placement).
#
# Bit i of both macros' read ports stands at the same x, the lower macro's on
# its top edge and the upper one's on its bottom edge. The read mux of bit i
# and the scan flop that captures it are found from both pins, and the flop is
# held FIRM in the two middle rows of the channel, centred on the pins, even
# bits in the lower row and odd bits in the upper one. The mux gates join the
# channel's group. Buffers that synthesis put on a read port are taken out and
# the read port nets are dont_touch, so the read runs on about 30 um of wire.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc remove_port_buffers {net} {
    set removed 0
    while 1 {
        set loads {}
        foreach load [$net getITerms] {
            if {![[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} break
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_buf_\d+$} [[$buffer getMaster] getName]]} break
        set output [[$buffer findITerm X] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] ne $buffer} {
                $load disconnect
                $load connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

# cells reached forward from a net through at most three gates, and the flops
proc forward_cone {net} {
    set gates {}
    set flops {}
    set front [list $net]
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
        set next {}
        foreach current $front {
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock]} continue
                if {[regexp {^sg13g2_s?df} $master]} {
                    lappend flops $inst
                    continue
                }
                if {$inst in $gates} continue
                lappend gates $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
        }
        set front $next
    }
    list $gates [lsort -unique $flops]
}

# the rows of a channel, bottom up
proc channel_rows {box} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        lappend found [list [$row_box yMin] $row]
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

set placed 0
set removed 0
set joined 0
foreach lower [$block getInsts] {
    if {![regexp {^(u_pair([0-3])\W+u_bank_([ab]))\W+u_macro_lower$} [$lower getName] -> bank_name pair buffer]} continue
    set upper [$block findInst [string map {_lower _upper} [$lower getName]]]
    if {$upper eq "NULL"} {
        utl::error FLW 1020 "[$lower getName] has no upper macro."
    }
    set group [$block findGroup pair${pair}${buffer}_channel]
    if {$group eq "NULL"} {
        utl::error FLW 1025 "No channel group for bank $pair$buffer."
    }
    set channel [lindex [[$group getRegion] getBoundaries] 0]
    set rows [channel_rows $channel]
    if {[llength $rows] < 4} {
        utl::error FLW 1023 "Bank $pair$buffer's channel has [llength $rows] rows, fewer than four."
    }
    set middle [expr {[llength $rows] / 2 - 1}]
    for {set bit 0} {$bit < 64} {incr bit} {
        set nets {}
        foreach macro [list $lower $upper] {
            set net [[$macro findITerm "A_DOUT\[$bit\]"] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 1021 "[$macro getName]/A_DOUT\[$bit\] is unconnected."
            }
            incr removed [remove_port_buffers $net]
            lappend nets $net
        }
        lassign [forward_cone [lindex $nets 0]] gates_lower flops_lower
        lassign [forward_cone [lindex $nets 1]] gates_upper flops_upper
        set flops [lmap flop $flops_lower { expr {$flop in $flops_upper ? $flop : [continue]} }]
        if {[llength $flops] != 1} {
            utl::error FLW 1022 "Bit $bit of bank $pair$buffer reaches [llength $flops] flops from both macros, not one capture register."
        }
        set flop [lindex $flops 0]
        set row [lindex $rows [expr {$middle + $bit % 2}]]
        lassign [[$lower findITerm "A_DOUT\[$bit\]"] getAvgXY] found pin_x pin_y
        set width [[$flop getMaster] getWidth]
        set site [$row getSpacing]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        foreach gate [lsort -unique [concat $gates_lower $gates_upper]] {
            if {[$gate getGroup] eq "NULL"} {
                $group addInst $gate
                incr joined
            }
        }
        foreach net $nets {
            $net setDoNotTouch 1
        }
        incr placed
    }
}
utl::info FLW 1024 "$placed capture registers held between the read ports of [expr {$placed / 32}] macros, $removed buffers on the ports taken out, $joined mux gates joined their channel."
