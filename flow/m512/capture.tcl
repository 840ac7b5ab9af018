# Capture registers between each bank's two macros (before global placement).
#
# Bit i of both macros' read ports stands at the same x, the lower macro's on
# its top edge and the upper one's on its bottom edge. The read mux of bit i
# and the scan flop that captures it are found from both pins, and the flop is
# held FIRM in the two middle rows of the channel, centred on the pins, even
# bits in the lower row and odd bits in the upper one. The mux gates join the
# channel's group. Buffers and inverter pairs that synthesis put on a read
# port are taken out and the read port nets are dont_touch, so the read runs
# on about 30 um of wire.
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
        set master [[$buffer getMaster] getName]
        if {[regexp {^sg13g2_buf_\d+$} $master]} {
            set cells [list $buffer]
            set nets [list [[$buffer findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
            # two inverters in a row are a buffer too
            set middle [[$buffer findITerm Y] getNet]
            set next [lmap load [$middle getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
            if {[llength $next] != 1 || [llength [$middle getBTerms]]
                    || ![regexp {^sg13g2_inv_\d+$} [[[lindex $next 0] getMaster] getName]]} break
            set cells [list $buffer [lindex $next 0]]
            set nets [list $middle [[[lindex $next 0] findITerm Y] getNet]]
        } else {
            break
        }
        set output [lindex $nets end]
        foreach load [$output getITerms] {
            if {[$load getInst] ni $cells} {
                $load disconnect
                $load connect $net
            }
        }
        foreach cell $cells {
            odb::dbInst_destroy $cell
        }
        foreach cell_net $nets {
            odb::dbNet_destroy $cell_net
        }
        incr removed [llength $cells]
    }
    return $removed
}

# cells reached forward from a net through at most four gates, and the flops
# (synthesis has built a read mux bit of three gates behind an inverter)
proc forward_cone {net} {
    set gates {}
    set flops {}
    set front [list $net]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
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

# The core reset's synchronizer and its scan bypass mux stand where rst_n
# enters the logic column, at bank 3A's west mouth, on the way from the port
# to the stream readies. From the middle of its loads, where placement put
# them, an assertion took 4.7 ns to reach m_map_tvalid at the slow corner,
# past the half period in which the testbench wants the readies and the
# readout valid at 0 (constraints/layout.sdc bounds both legs).
set sync_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_reset_core\.u_sync_reset\.stage[12]_q} [$inst getName]]
        && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend sync_flops $inst
    }
}
if {[llength $sync_flops] != 2} {
    utl::error FLW 1026 "The core reset synchronizer has [llength $sync_flops] flops, not two."
}
set stage2 [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sync_flops] end]
set net [[$stage2 findITerm Q] getNet]
set bypass ""
while {$bypass eq ""} {
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^sg13g2_(mux2|buf)_} [[[$load getInst] getMaster] getName]]} {
            lappend loads [$load getInst]
        }
    }
    if {[llength $loads] != 1} {
        utl::error FLW 1027 "The core reset synchronizer's output reaches [llength $loads] muxes and buffers, not one bypass mux."
    }
    set cell [lindex $loads 0]
    if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
        set net [[$cell findITerm X] getNet]
    } else {
        set bypass $cell
    }
}
set column_east [expr {[[[$block findInst u_pair3.u_bank_a.u_macro_lower] getBBox] xMin] - [expr {round(50 * $microns)}]}]
set port [$block findBTerm rst_n]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set channel_box [lindex [[[$block findGroup pair3a_channel] getRegion] getBoundaries] 0]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$channel_box yMin] || [$box yMax] > [$channel_box yMax]} continue
    if {[$box xMin] > $column_east - round(60 * $microns) || [$box xMax] < $port_x} continue
    lappend rows [list [$box yMin] $row]
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
if {[llength $rows] < 4} {
    utl::error FLW 1029 "Bank 3A's channel has no four rows from the logic column to the rst_n port."
}
set chain_row [lindex $rows 0]
set rows [lrange $rows 1 3]
foreach inst [concat $sync_flops [list $bypass]] row $rows {
    set site [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($column_east - [[$inst getMaster] getWidth] - $origin) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    utl::info FLW 1028 "[$inst getName] held at [expr {double($x) / $microns}] [expr {double([[$row getBBox] yMin]) / $microns}]."
}

# rst_n reaches them on a chain of its own, from a buf_8 at the port north
# into bank 3A's channel and west along its lowest row, a buf_8 every 400 um
# at most, the synchronizer in the rows above the chain's end. The port's net
# and the chain are dont_touch.
# Repair had made the port's 0.9 mm a chain of 26 small buffers through the
# kept-free south arm, 3.5 ns at the slow corner.
set chain_y [[$chain_row getBBox] yMin]
set end_x [[$stage2 getBBox] xMin]
set port_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $port_x || [$box xMax] < $port_x} continue
    if {$port_row eq "" || [$box yMin] < [[$port_row getBBox] yMin]} {
        set port_row $row
    }
}
set port_y [[$port_row getBBox] yMin]
set length [expr {$chain_y - $port_y + $port_x - $end_x}]
set count [expr {int(ceil(double($length) / (400 * $microns)))}]
set net [$port getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set chain [list $net]
for {set step 0} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$step == 0} {
        set row $port_row
        set x $port_x
    } else {
        set row $chain_row
        set x [expr {$port_x - max(0, $along - ($chain_y - $port_y))}]
    }
    set site [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - [$master getWidth] / 2 - $origin) / $site) * $site}]
    set y [[$row getBBox] yMin]
    set buffer [odb::dbInst_create $block $master rst_n_chain_$step]
    set output [odb::dbNet_create $block rst_n_chain_${step}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend chain $buffer $output
    set net $output
    utl::info FLW 1030 "rst_n_chain_$step held at [expr {double($x) / $microns}] [expr {double($y) / $microns}]."
}
foreach load $loads {
    $load disconnect
    $load connect $net
}
foreach object $chain {
    $object setDoNotTouch 1
}

# The three registers that drive the stream readies and the readout valid
# drive their own logic and the port, 0.2 pF for s_mask_tready, which took
# almost 1 ns from reset to output at the slow corner with one unit of drive.
foreach name {u_mask_input.s_mask_tready u_vector_buffer.s_vec_tready u_map_readout.m_map_tvalid} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match "${name}\$*" [$inst getName]] && [regexp {^sg13g2_sdfrbpq_1$} [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
            incr found
        }
    }
    if {$found != 1} {
        utl::error FLW 1031 "$found scan flops for $name, not one."
    }
}
utl::info FLW 1031 "The stream readies' and the readout valid's registers take twice the drive."
