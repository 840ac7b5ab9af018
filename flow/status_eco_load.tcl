# the spliced layout as the flow's filled database, after an antenna check of
# the rerouted nets
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set_thread_count $::env(ECO_THREADS)

set violations 0
set nets [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1211 "No net $name in the spliced layout."
    }
    incr violations [check_antennas -net $name]
}
if {$violations > 0} {
    utl::error FLW 1212 "$violations antenna violations on the rerouted nets."
}
utl::info FLW 1213 "No antenna violation on the [llength $nets] rerouted nets."
write_db $::env(ECO_DB)
