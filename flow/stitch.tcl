source [file join [file dirname [info script]] scan_stitch.tcl]

# The chains were wired after the ports were buffered, so each scan port gets
# its buffer here, at the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
    set outer_net [$bterm getNet]
    set inner_net [odb::dbNet_create $block "scan_${direction}_${index}_port"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_${index}_buffer"]
    if {$direction eq "in"} {
        foreach iterm [$outer_net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        [$buffer findITerm A] connect $outer_net
        [$buffer findITerm X] connect $inner_net
    } else {
        $bterm disconnect
        $bterm connect $inner_net
        [$buffer findITerm A] connect $outer_net
        [$buffer findITerm X] connect $inner_net
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
# the new buffers take their supplies from the floorplan's rules
global_connect
utl::info FLW 971 "Scan ports buffered."

source [file join [file dirname [info script]] spares.tcl]
