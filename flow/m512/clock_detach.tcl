# The macros' clock pins leave the register tree and wait on a net of their
# own, which clock_macros.tcl drives from a branch after the tree is built.
set block [ord::get_db_block]
set macro_clock [odb::dbNet_create $block clk_macros]
$macro_clock setSigType CLOCK
set detached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {![sta::is_clock $pin]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect $macro_clock
        incr detached
    }
}
if {$detached != 16} {
    utl::error FLW 981 "$detached macro clock pins found, not 16."
}
utl::info FLW 982 "$detached macro clock pins moved to clk_macros."
