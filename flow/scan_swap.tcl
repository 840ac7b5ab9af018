set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  error "scan swap: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable getNet]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# odb's swapMaster refuses a master with more pins, so each flop is
# destroyed and created again under its own name with its nets
set swapped 0
set latches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_dl[hl]} $master] } {
    lappend latches [$inst getName]
    continue
  }
  if { ![dict exists $twins $master] } {
    continue
  }

  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set pins {}
  set special {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" } {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    if { [$iterm isSpecial] } {
      lappend special [[$iterm getMTerm] getName]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name 0 $module]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  foreach pin $special {
    [$scan_flop findITerm $pin] setSpecial
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status

  # hold the flop in function until the chains are stitched
  if { ![dict exists $pins Q] } {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $net
    dict set pins Q $net
  }
  [$scan_flop findITerm SCD] connect [dict get $pins Q]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

if { [llength $latches] > 0 } {
  error "scan swap: [llength $latches] latches have no scan twin, such as [lindex $latches 0]"
}
if { $swapped == 0 } {
  error "scan swap: no flip-flop found"
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
