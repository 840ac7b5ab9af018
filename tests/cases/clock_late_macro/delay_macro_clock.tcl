if {[file extension $::env(CASE_DB)] eq ".odb"} {
    read_db $::env(CASE_DB)
} else {
    foreach lef $::env(CASE_LEFS) {
        read_lef $lef
    }
    read_def $::env(CASE_DB)
}

# the buffer before bank A of pair 0 becomes the slowest delay cell
set block [ord::get_db_block]
set macro [$block findInst u_pair0.u_bank_a.u_macro]
if {$macro eq "NULL"} {
    error "no instance u_pair0.u_bank_a.u_macro"
}
set driver NULL
foreach iterm [[[$macro findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL"} {
    error "the clock pin of u_pair0.u_bank_a.u_macro has no driver"
}
set old [[$driver getMaster] getName]
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "[$driver getName]: $old replaced by sg13g2_dlygate4sd3_1"
write_db $::env(CASE_OUT)
