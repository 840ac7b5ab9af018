# Buffers and tie cells on a macro's pins join the macro's channel group
# before each legalization, or the fence would push them out of the channel.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {![regexp {^pair([0-3])_channel$} [$group getName] -> pair]} continue
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match "u_pair${pair}.*" [$inst getName]]} continue
        set frontier [list $inst]
        foreach depth {1 2} {
            set next {}
            foreach member $frontier {
                foreach iterm [$member getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 3} continue
                    foreach other [$net getITerms] {
                        set cell [$other getInst]
                        if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
                        if {![regexp {^sg13g2_(buf|inv|dlygate|tiehi|tielo)} [[$cell getMaster] getName]]} continue
                        $group addInst $cell
                        lappend next $cell
                        incr joined
                    }
                }
            }
            set frontier $next
        }
    }
    utl::info FLW 915 "Bank pair $pair: $joined repair cells join the channel."
}
