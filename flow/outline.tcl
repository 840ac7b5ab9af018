set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}
}

# cell and macro area of the synthesized netlist, and what scan flip-flops will add
set cell_area 0.0
set macro_area 0.0
set macros 0
set flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
        incr flops
        set twin [$db findMaster sg13g2_s$kind]
        if {$twin eq "NULL"} {
            utl::error FLW 931 "No scan flip-flop for [$master getName]."
        }
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
}
set filled [expr {$cell_area + $scan_area + $macro_area}]

# The L is a W x H box with W = 2H, less the northeast notch of 0.4W x 0.5H, and
# the core lies 20 um inside the die. The core area (W - 40)(H - 40) - 0.2WH,
# or 1.6H^2 - 120H + 1600, must hold the cells at the starting utilization.
set margin 20.0
set utilization $::env(CORE_FILL)
set core_needed [expr {$filled / $utilization}]
set height [expr {(120.0 + sqrt(14400.0 - 6.4 * (1600.0 - $core_needed))) / 3.2}]

# Every core edge, the notch's included, lies on the site grid (0.48 um) or the
# row grid (3.78 um), so no row crosses an edge. Rounding may add a row.
set site_width 0.48
set row_height 3.78
proc on_grid {value margin pitch how} {
    set steps [expr {($value - $margin) / $pitch}]
    set steps [::tcl::mathfunc::$how [expr {$how eq "ceil" ? $steps - 1e-6 : $steps}]]
    expr {$margin + $pitch * $steps}
}
set height [on_grid $height $margin $row_height ceil]
while 1 {
    set width [on_grid [expr {2.0 * $height}] $margin $site_width ceil]
    set notch_x [on_grid [expr {0.6 * $width}] $margin $site_width round]
    set notch_y [on_grid [expr {0.5 * $height}] $margin $row_height round]
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
    if {$filled / $core_area <= $utilization} break
    set height [expr {$height + $row_height}]
}

# A frozen outline (DIE_AREA and CORE_AREA in the settings) stays as it is, and
# only its utilization is reported.
set right [expr {$width - $margin}]
set top [expr {$height - $margin}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin $right $margin $right [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $top $margin $top]
if {[info exists ::env(DIE_AREA)] && [string trim $::env(DIE_AREA)] ne ""} {
    lassign $::env(DIE_AREA) - - width - - notch_y notch_x - - height
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
} else {
    set ::env(DIE_AREA) [join [lmap value $die { format %.2f $value }]]
    set ::env(CORE_AREA) [join [lmap value $core { format %.2f $value }]]
}

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach channel [list stdout $report] {
    puts $channel [format "standard cells  %10.0f um2, %d flip-flops, scan adds %.0f um2" $cell_area $flops $scan_area]
    puts $channel [format "macros          %10.0f um2, %d macros" $macro_area $macros]
    puts $channel [format "die             %.2f x %.2f um, notch %.2f x %.2f um" \
        $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
    puts $channel [format "core            %10.0f um2" $core_area]
    puts $channel [format "utilization     %10.1f %%" [expr {100.0 * $filled / $core_area}]]
    puts $channel "DIE_AREA $::env(DIE_AREA)"
    puts $channel "CORE_AREA $::env(CORE_AREA)"
}
close $report
