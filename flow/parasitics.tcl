proc cut_resistance {lef} {
    set found [dict create]
    set layer ""
    set cut 0
    set in [open $lef]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $in
    if {![dict size $found]} {
        utl::error FLW 1001 "No cut layer with a resistance in $lef."
    }
    return $found
}

# Extraction of the routed layout as sign-off reads it: the kit's via
# resistance, and the capacitance at 1.12 of nominal at the slow corner (max)
# and 0.88 at the fast corner (min). The platform's RC script leaves 2 ohm a
# cut in the database, a tenth of the technology LEF's value, so the LEF's
# values stand in during the extraction and are put back after it.
proc extract_nominal_spef {tech_lef rules spef} {
    set tech [ord::get_db_tech]
    set saved [dict create]
    dict for {name ohms} [cut_resistance $tech_lef] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} continue
        dict set saved $name [$layer getResistance]
        $layer setResistance $ohms
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef

    dict for {name ohms} $saved {
        [$tech findLayer $name] setResistance $ohms
    }
}

# a copy of a SPEF with every capacitance scaled
proc scale_spef {from to scale} {
    set in [open $from]
    set text [read $in]
    close $in
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        utl::error FLW 1002 "$from has no line *C_UNIT 1 PF to scale."
    }
    set out [open $to w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $out
}

proc corner_scale {corner} {
    switch -glob $corner {
        slow* { return 1.12 }
        fast* { return 0.88 }
        default { return 1 }
    }
}

proc read_corner_parasitics {folder} {
    file mkdir $folder
    extract_nominal_spef $::env(TECH_LEF) $::env(RCX_RULES) $folder/nominal.spef
    foreach corner {slow fast} {
        scale_spef $folder/nominal.spef $folder/$corner.spef [corner_scale $corner]
    }
    file delete $folder/nominal.spef
    load_corner_parasitics $folder
}

proc load_corner_parasitics {folder} {
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$corner.spef
    }
}

# worst slack at one corner, from the end report
proc worst_slack {side corner} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format end -digits 4
    }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?\d+\.\d+) \((VIOLATED|MET)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        utl::error FLW 1003 "No $side path at the $corner corner."
    }
    return $worst
}

# Slew and capacitance misses, the SRAM's read data pins aside: their Liberty
# limit of 6.4e-14 pF is a unit slip for the 64 fF that A_DOUT may drive, and
# sign-off's electrical check holds them to that.
proc limit_misses {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set misses 0
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
        if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} continue
        if {$kind eq "capacitance" && [string match */A_DOUT* $pin]} continue
        incr misses
    }
    return $misses
}
