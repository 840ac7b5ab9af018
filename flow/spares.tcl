# Spare cells for metal-only fixes (speed grade 120, after global placement
# and scan stitching).
#
# Clusters of spare gates are spread over the logic of the lanes, the warp
# address, the window shifter, the readout, the APB registers and the other
# large units, in proportion to the unit's registers, each cluster at the
# middle of a share of that unit's registers as global placement left them.
# A cluster holds the gates listed below and one scan flop (the kit has no
# OAI22, so an o21ai stands in for it); every input is
# tied (tie-low cells of at most eight loads each, a tie-high cell for the
# flop's reset), every output is left open, and the flop's clock joins clk
# so that the tree reaches it. Gates, tie cells and their nets are
# dont_touch, so repair and buffer removal leave them; the flop is not, since
# the tree builder stops on a dont_touch sink. Detailed placement then
# legalizes the clusters where they stand.

set block [ord::get_db_block]
set db [ord::get_db]

# gates of one cluster: master and count
set spare_gates {
    sg13g2_inv_1 2 sg13g2_buf_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
    sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
}
set spare_flop sg13g2_sdfrbpq_1
# units: name pattern of their registers, and the clusters given to each
set spare_units {
    lanes        {^gen_lane}             8
    window       {^u_window_shifter\.}   4
    readout      {^u_map_readout\.}      4
    apb          {^u_apb_registers\.}    3
    warp         {^u_warp_address\.}     2
    vectors      {^u_vector_buffer\.}    2
    mask         {^u_mask_input\.}       1
    config       {^u_config_transfer\.}  1
    writeback    {^u_writeback_packer\.} 1
}
set ::spare_tie_loads 8

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    utl::error FLW 1031 "Port clk has no net."
}

proc spare_inst {master name x y} {
    set block [ord::get_db_block]
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} {
        utl::error FLW 1032 "No cell $master for the spares."
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 1033 "Spare $name exists already."
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# the tie cells of a cluster: a list of nets, each with room for $tie_loads
# inputs, created as they fill
proc spare_tie {cluster kind x y} {
    set key $cluster/$kind
    if {[dict exists $::spare_ties $key]} {
        lassign [dict get $::spare_ties $key] net used
        if {$used < $::spare_tie_loads} {
            dict set ::spare_ties $key [list $net [expr {$used + 1}]]
            return $net
        }
    }
    set block [ord::get_db_block]
    set count [llength [lsearch -all -glob [dict keys $::spare_tie_names] $key/*]]
    set name [format "spare_%02d_tie%s%d" $cluster $kind $count]
    dict set ::spare_tie_names $key/$count 1
    set master [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set inst [spare_inst $master $name $x $y]
    # a net may not share its cell's name in the Verilog netlist
    set net [odb::dbNet_create $block [format "spare_%02d_%s%d" $cluster [expr {$kind eq "lo" ? "low" : "high"}] $count]]
    [$inst findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
    $inst setDoNotTouch 1
    lappend ::spare_tie_nets $net
    lappend ::spare_cells $inst
    dict set ::spare_ties $key [list $net 1]
    return $net
}

# where each unit's clusters go
set ::spare_ties [dict create]
set ::spare_tie_names [dict create]
set ::spare_cells {}
set ::spare_tie_nets {}
set cluster 0
set unit_counts {}
foreach {unit pattern clusters} $spare_units {
    set points {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        lappend points [lrange [$inst getLocation] 0 1]
    }
    if {[llength $points] < $clusters} {
        utl::error FLW 1034 "Unit $unit has [llength $points] registers, too few for $clusters spare clusters."
    }
    # equal shares of the unit's registers from west to east, each cluster
    # at the median of its share
    set points [lsort -integer -index 0 $points]
    set share [expr {double([llength $points]) / $clusters}]
    for {set part 0} {$part < $clusters} {incr part} {
        set first [expr {int(round($part * $share))}]
        set last [expr {int(round(($part + 1) * $share)) - 1}]
        set members [lrange $points $first $last]
        set x [lindex [lsort -integer [lmap point $members {lindex $point 0}]] [expr {[llength $members] / 2}]]
        set y [lindex [lsort -integer [lmap point $members {lindex $point 1}]] [expr {[llength $members] / 2}]]
        dict set cluster_place $cluster [list $x $y $unit]
        incr cluster
    }
    lappend unit_counts "$unit $clusters"
}

# the clusters
set gate_count 0
set flop_count 0
dict for {cluster place} $cluster_place {
    lassign $place x y unit
    foreach {master count} $spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            regsub {^sg13g2_} $master {} short
            set inst [spare_inst $master [format "spare_%02d_%s_%d" $cluster $short $index] $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [spare_tie $cluster lo $x $y]
                }
            }
            $inst setDoNotTouch 1
            lappend ::spare_cells $inst
            incr gate_count
        }
    }
    set flop [spare_inst $spare_flop [format "spare_%02d_flop" $cluster] $x $y]
    foreach iterm [$flop getITerms] {
        if {![$iterm isInputSignal]} continue
        switch -- [[$iterm getMTerm] getName] {
            CLK     { $iterm connect $clock_net }
            RESET_B { $iterm connect [spare_tie $cluster hi $x $y] }
            default { $iterm connect [spare_tie $cluster lo $x $y] }
        }
    }
    lappend ::spare_cells $flop
    incr flop_count
}
# the tie nets are closed once every input is on them
foreach net $::spare_tie_nets {
    $net setDoNotTouch 1
}
global_connect
utl::info FLW 1035 "Spare cells: [dict size $cluster_place] clusters ([join $unit_counts {, }]), $gate_count gates and $flop_count flops, [expr {[llength $::spare_cells] - $gate_count - $flop_count}] tie cells."
