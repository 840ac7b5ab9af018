# Capture registers at the read-data pins (speed grade 120, before global
# placement).
#
# Each macro's A_DOUT[i] drives the scan flop that captures bit i. That flop
# is put in the first two rows beside the macro's pin edge, centred on the
# pin, even bits in the row next to the halo and odd bits in the row behind
# it (the pins stand 11.24 um apart, a flop is 16.8 um wide), and held FIRM,
# so that global placement, repair and legalization place the rest around
# it. The buffers that synthesis put between pin and flop are taken out, so
# that the read runs on about 12 um of wire with no repeater, within the
# macro's output load, and the read-data nets are dont_touch, since
# timing-driven placement put the buffers back.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# the two rows nearest to the macro's pin edge that reach across pin x
proc capture_rows {box up x} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > $x || [$row_box xMax] < $x} continue
        if {$up && [$row_box yMin] >= [$box yMax]} {
            lappend found [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        } elseif {!$up && [$row_box yMax] <= [$box yMin]} {
            lappend found [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        }
    }
    lmap entry [lrange [lsort -integer -index 0 $found] 0 1] {lindex $entry 1}
}

set placed 0
set macros 0
set removed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    incr macros
    set box [$macro getBBox]
    # pins up (MX) or down (R0): the rows just outside that edge
    lassign [[$macro findITerm {A_DOUT[0]}] getAvgXY] found pin_x pin_y
    set up [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
    set bits 0
    for {set bit 0} {$bit < 64} {incr bit} {
        set iterm [$macro findITerm "A_DOUT\[$bit\]"]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1021 "[$macro getName]/A_DOUT\[$bit\] is unconnected."
        }
        # synthesis puts a buffer between pin and flop: the flop moves onto
        # the pin's net and the buffers go
        while 1 {
            set loads {}
            foreach load [$net getITerms] {
                if {[$load getInst] ne $macro && [$load isInputSignal]} {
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
        set flops {}
        foreach load [$net getITerms] {
            if {[$load getInst] eq $macro || ![$load isInputSignal]} continue
            if {[regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
                lappend flops [$load getInst]
            }
        }
        if {[llength $flops] != 1} {
            utl::error FLW 1022 "[$macro getName]/A_DOUT\[$bit\] drives [llength $flops] flops, not one capture register."
        }
        set flop [lindex $flops 0]
        set height [[$flop getMaster] getHeight]
        set width [[$flop getMaster] getWidth]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set rows [capture_rows $box $up $pin_x]
        if {[llength $rows] < 2} {
            utl::error FLW 1023 "No two rows beside [$macro getName]/A_DOUT\[$bit\]."
        }
        set row [lindex $rows [expr {$bit % 2}]]
        set y [[$row getBBox] yMin]
        set site [$row getSpacing]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        # timing-driven placement and repair would buffer the read again
        $net setDoNotTouch 1
        incr bits
    }
    incr placed $bits
}
utl::info FLW 1024 "$placed capture registers held at the read-data pins of $macros macros, $removed buffers between them taken out."

# The three registers that drive the stream readies and the readout valid
# drive their own logic and the port. With one unit of drive, s_mask_tready's
# took 1.6 ns from its reset pin to the port at the slow corner, past the half
# period in which the testbench wants it at 0 after rst_n.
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
