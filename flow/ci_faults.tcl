# a bank's macro, or in the memory derivative the bank's lower or upper one
proc bank {name {half lower}} {
    set block [ord::get_db_block]
    foreach macro [list $name.u_macro $name.u_macro_$half] {
        set inst [$block findInst $macro]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    utl::error FLW 955 "No macro of $name in the layout."
}
proc move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
switch $::env(FAULT) {
    macro_overlap {
        # pair 0's A macro onto its B macro
        lassign [[bank u_pair0.u_bank_b] getLocation] x y
        move [bank u_pair0.u_bank_a] $x [expr {$y - 1000}]
    }
    macro_notch {
        # pair 3's B macro into the notch
        set moved [bank u_pair3.u_bank_b upper]
        lassign [$moved getLocation] x y
        move $moved $x [expr {[[$block getDieArea] yMax] - [[$moved getBBox] getDY] - 20000}]
    }
    macro_orient {
        # pair 2's A macro turned to face away from its channel
        set turned [bank u_pair2.u_bank_a]
        $turned setPlacementStatus PLACED
        $turned setOrient R0
        $turned setPlacementStatus FIRM
    }
    bank_offset {
        # bank 1A's upper macro one site east of its lower macro
        set moved [bank u_pair1.u_bank_a upper]
        lassign [$moved getLocation] x y
        move $moved [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
    }
    supply_open {
        # one cell off its supply
        foreach inst [$block getInsts] {
            set iterm [$inst findITerm VDD]
            if {![[$inst getMaster] isBlock] && $iterm ne "NULL"} {
                $iterm disconnect
                break
            }
        }
    }
}
write_db $::env(FAULT_DIR)/$::env(FAULT).odb
