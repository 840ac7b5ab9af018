# output of a command, which must not fail
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts "FAIL $command: $message"
        exit 1
    }
    return $text
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# The hand-off constraints stand alone: they source nothing and call no
# sign-off helper.
set stream [open $::env(CHECK_SDC)]
set lines [split [read $stream] \n]
close $stream
foreach line $lines {
    if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival} $line]} {
        puts "FAIL [file tail $::env(CHECK_SDC)] is not standalone: $line"
        exit 1
    }
}

# constraints on the built tree
set ::clock_tree_built 1
set text [captured [list read_sdc $::env(CHECK_SDC)]]
if {[string trim $text] ne ""} {
    puts $text
    puts "FAIL [file tail $::env(CHECK_SDC)] does not read cleanly"
    exit 1
}

# The netlist leaves out the antenna diodes, which the SPEF still names.
# Those names are let through, and any other missing one fails.
set diodes {}
set stream [open $::env(CHECK_DEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+- (\S+) (\S+) } $line -> instance master] && $master in $::env(CHECK_PHYSICAL_MASTERS)} {
        dict set diodes $instance 1
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
}
close $stream
set text [captured [list read_spef $::env(CHECK_SPEF)]]
set dropped {}
foreach line [split $text \n] {
    if {$line eq ""} continue
    if {![regexp {^Warning \d+: \S+ line \d+, (?:instance|net) ([^:\s]+)(?::\S+)? not found\.$} $line -> name]
            || ![dict exists $diodes $name]} {
        puts "FAIL $::env(CHECK_SPEF): $line"
        exit 1
    }
    dict set dropped $name 1
}

# every driver annotated, but for outputs that drive nothing
set text [captured {report_parasitic_annotation -report_unannotated}]
set idle {}
set kind ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        continue
    }
    if {[string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$kind ne "unannotated" || ![llength $pin]} {
        puts "FAIL parasitics: $kind driver $line"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
        puts "FAIL parasitics: no wire on $line, which drives a load"
        exit 1
    }
    lappend idle [string trim $line]
}
if {$kind eq ""} {
    puts "FAIL no parasitic annotation report"
    exit 1
}
# worst slack with these constraints, for the record
foreach side {max min} {
    set text [captured [list report_worst_slack -$side -digits 3]]
    if {![regexp {^worst slack \S+ (-?\d+\.\d+)$} [string trim $text] -> slack($side)]} {
        puts "FAIL no $side slack: $text"
        exit 1
    }
}
puts "PASS [file tail $::env(CHECK_SDC)] and [file tail $::env(CHECK_SPEF)] on [file tail $::env(CHECK_NETLIST)],\
    setup slack $slack(max) ns, hold slack $slack(min) ns,\
    [dict size $dropped] antenna diodes left out, [llength $idle] outputs that drive nothing ([join $idle])"
