set passed 0
set failed 0

proc report { ok name detail } {
  if { $ok } {
    puts [format "PASS %-18s %s" $name $detail]
    incr ::passed
  } else {
    puts [format "FAIL %-18s %s" $name $detail]
    incr ::failed
  }
}

proc um { value } {
  format %.2f [expr { double($value) / $::dbu }]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }
}

proc box_of { object } {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set through NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { [regexp {lgcp} [[$inst getMaster] getName]] } {
          set through [$inst findITerm CLK]
        } else {
          set inputs [lmap pin [$inst getITerms] { expr { [$pin isInputSignal] ? $pin : [continue] } }]
          if { [llength $inputs] == 1 } {
            set through [lindex $inputs 0]
          }
        }
      }
    }
    if { $through == "NULL" || [$through getNet] == "NULL" } {
      return "?"
    }
    set net [$through getNet]
  }
  return "?"
}

# scan data pins and output ports that a net reaches through buffers and
# inverters, with the number of inversions on the way
proc scan_loads { net } {
  set found {}
  set pending [list $net 0]
  set visited 0
  while { [llength $pending] > 0 && $visited < 1000 } {
    set pending [lassign $pending net inversions]
    incr visited
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SCD" } {
        lappend found [list flop $inst $inversions]
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)\w*$} $master] } {
        set output [lmap pin [$inst getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }]
        if { [llength $output] == 1 && [[lindex $output 0] getNet] != "NULL" } {
          lappend pending [[lindex $output 0] getNet] [expr { $inversions + [regexp {inv} $master] }]
        }
      }
    }
  }
  return $found
}

# inputs
foreach name {CHECK_DEF CHECK_CHAINS CHECK_LEFS CHECK_MAX_ROUTING_LAYER CHECK_MACRO_PLACE_HALO} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    report 0 inputs "$name is not set"
    exit 2
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_CHAINS) $::env(CHECK_LEFS)] {
  if { ![file readable $path] } {
    report 0 inputs "$path can't be read"
    exit 2
  }
}
if { [catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message] } {
  report 0 inputs "the layout can't be read: $message"
  exit 2
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { 20 * $dbu }]
set row_height [expr { round(3.78 * $dbu) }]

# the layout's own text, for the outline polygon and the signal wires
set stream [open $::env(CHECK_DEF)]
set text [read $stream]
close $stream
if { ![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> def_units]
     || ![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> die_text] } {
  report 0 inputs "the layout has no units or no DIEAREA"
  exit 2
}
set scale [expr { double($dbu) / $def_units }]
set points [lmap {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die_text] {
  list [expr { round($x * $scale) }] [expr { round($y * $scale) }]
}]

# outline
set die [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
lassign $die left bottom right top
set width [expr { $right - $left }]
set height [expr { $top - $bottom }]
foreach point $points {
  lassign $point x y
  if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
    set corner_x $x
    set corner_y $y
  }
}
if { [llength $points] != 6 || ![info exists corner_x]
     || [lsearch -exact $points [list $right $corner_y]] < 0
     || [lsearch -exact $points [list $corner_x $top]] < 0 } {
  report 0 outline "the die is not an L with its notch at the northeast ([llength $points] vertices)"
  puts "$passed passed, $failed failed"
  exit 1
}
set notch [list $corner_x $corner_y $right $top]
set notch_width [expr { $right - $corner_x }]
set notch_height [expr { $top - $corner_y }]
set die_setting [expr { [info exists ::env(CHECK_DIE)] ? [string trim $::env(CHECK_DIE)] : "" }]
set notch_rule [expr { [info exists ::env(CHECK_NOTCH)] ? [string trim $::env(CHECK_NOTCH)] : "" }]
if { $notch_rule ni {"" at_least} } {
  report 0 inputs "FLOORPLAN_NOTCH is $notch_rule, not at_least"
  exit 2
}

# A layout with FLOORPLAN_DIE and FLOORPLAN_NOTCH at_least is held to that
# bounding box and to a notch no smaller than 0.4W x 0.5H, the others to
# W = 2H and a notch within a row of 0.4W x 0.5H.
if { $die_setting == "" } {
  report [expr { abs($width - 2 * $height) <= $dbu }] outline \
    "die [um $width] x [um $height] um, W - 2H = [um [expr { $width - 2 * $height }]] um"
} else {
  if { [llength $die_setting] != 2 || ![string is double -strict [lindex $die_setting 0]]
       || ![string is double -strict [lindex $die_setting 1]] } {
    report 0 inputs "FLOORPLAN_DIE is '$die_setting', not a width and a height"
    exit 2
  }
  lassign $die_setting want_width want_height
  report [expr { $width == round($want_width * $dbu) && $height == round($want_height * $dbu) }] outline \
    "die [um $width] x [um $height] um, FLOORPLAN_DIE $want_width x $want_height um"
}
if { $notch_rule == "" } {
  report [expr { abs($notch_width - 0.4 * $width) <= $dbu && abs($notch_height - 0.5 * $height) <= $row_height }] notch_size \
    "notch [um $notch_width] x [um $notch_height] um against 0.4W x 0.5H = [um [expr { 0.4 * $width }]] x [um [expr { 0.5 * $height }]] um"
} else {
  report [expr { $notch_width >= 0.4 * $width && $notch_height >= 0.5 * $height }] notch_size \
    "notch [um $notch_width] x [um $notch_height] um, at least 0.4W x 0.5H = [um [expr { 0.4 * $width }]] x [um [expr { 0.5 * $height }]] um"
}

# core: rows lie 20 um inside the die, and reach within a row of that line
set core [list [expr { $left + $margin }] [expr { $bottom + $margin }] [expr { $right - $margin }] [expr { $top - $margin }]]
set core_corner_x [expr { $corner_x - $margin }]
set core_corner_y [expr { $corner_y - $margin }]
set outside {}
set reach [list $right $top $left $bottom]
set inner_x 0
set inner_y 0
set rows [$block getRows]
foreach row $rows {
  lassign [box_of $row] x0 y0 x1 y1
  if { $x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]
       || ($x1 > $core_corner_x && $y1 > $core_corner_y) } {
    lappend outside [$row getName]
  }
  set reach [list [expr { min([lindex $reach 0], $x0) }] [expr { min([lindex $reach 1], $y0) }] \
                  [expr { max([lindex $reach 2], $x1) }] [expr { max([lindex $reach 3], $y1) }]]
  if { $y1 > $core_corner_y } {
    set inner_x [expr { max($inner_x, $x1) }]
  }
  if { $x1 > $core_corner_x } {
    set inner_y [expr { max($inner_y, $y1) }]
  }
}
set gaps [list [expr { [lindex $reach 0] - [lindex $core 0] }] [expr { [lindex $reach 1] - [lindex $core 1] }] \
               [expr { [lindex $core 2] - [lindex $reach 2] }] [expr { [lindex $core 3] - [lindex $reach 3] }] \
               [expr { $core_corner_x - $inner_x }] [expr { $core_corner_y - $inner_y }]]
set short 0
foreach gap $gaps {
  if { $gap > $row_height } {
    set short 1
  }
}
report [expr { [llength $rows] > 0 && [llength $outside] == 0 && !$short }] core_margin \
  "[llength $rows] rows, [llength $outside] closer than 20 um to the die edge, rows stop short of the 20 um line by [join [lmap gap $gaps { um $gap }] {, }] um (west, south, east, north, notch west, notch south)"

# the core's notch edges on the site and row grids of the rows
if { $notch_rule == "at_least" && [llength $rows] > 0 } {
  set grid_x [lindex [[lindex $rows 0] getOrigin] 0]
  set grid_y [lindex [[lindex $rows 0] getOrigin] 1]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  foreach row $rows {
    lassign [$row getOrigin] x y
    set grid_x [expr { min($grid_x, $x) }]
    set grid_y [expr { min($grid_y, $y) }]
  }
  set off_x [expr { ($core_corner_x - $grid_x) % $site_width }]
  set off_y [expr { ($core_corner_y - $grid_y) % $row_height }]
  report [expr { $off_x == 0 && $off_y == 0 }] notch_grid \
    "core notch corner at [um $core_corner_x] [um $core_corner_y] um, [um $off_x] um off the site grid and [um $off_y] um off the row grid from [um $grid_x] [um $grid_y] um"
}

# utilization, with the core as the die's L less 20 um all round
set core_area [expr { double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])
                      - double($notch_width) * $notch_height }]
set cell_area 0.0
set macro_area 0.0
set macros [dict create]
set bank_macros [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [regexp {u_pair([0-3])\W+u_bank_([ab])\W+u_macro$} [$inst getName] -> pair bank] } {
      dict set macros $pair $bank $inst
    } elseif { [regexp {u_pair([0-3])\W+u_bank_([ab])\W+u_macro_(lower|upper)$} [$inst getName] -> pair bank half] } {
      dict set bank_macros $pair$bank $half $inst
    } else {
      lappend loose [$inst getName]
    }
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} } {
    set cell_area [expr { $cell_area + $area }]
  }
}
# the release outline holds 50 to 56%, a derivative the band of its settings
set band {50 56}
if { [info exists ::env(CHECK_UTILIZATION)] && [string trim $::env(CHECK_UTILIZATION)] != "" } {
  set band $::env(CHECK_UTILIZATION)
}
lassign $band band_low band_high
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
report [expr { $utilization >= $band_low && $utilization <= $band_high }] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2), %s to %s%% allowed" $utilization \
     [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] [expr { $core_area / $dbu / $dbu }] \
     $band_low $band_high]

# notch: no cell, row, pin or wire
set intruders {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [overlap [box_of $inst] $notch] } {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row $rows {
  if { [overlap [box_of $row] $notch] } {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch] } {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [overlap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $notch] } {
        lappend intruders "supply wire of [$net getName]"
        break
      }
    }
  }
}

# signal wires, read from the layout's NETS section
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if { $start < 0 || $end < $start } {
  report 0 inputs "the layout has no NETS section"
  exit 2
}
set routes {}
set marked [regsub -all {\s(ROUTED|FIXED|COVER|NEW|\+|;)\s} [string range $text $start $end] "\x01\\1 "]
unset text
foreach piece [split $marked "\x01"] {
  if { [regexp {^(?:\+\s*)?(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(.*)$} $piece -> layer body] } {
    lappend routes - $layer $body
  }
}
unset marked
set max_level [[$tech findLayer Metal5] getRoutingLevel]
set segments 0
set high_layers {}
foreach {- layer body} $routes {
  set tech_layer [$tech findLayer $layer]
  if { $tech_layer == "NULL" } {
    report 0 inputs "a signal wire is on unknown layer $layer"
    exit 2
  }
  if { [$tech_layer getRoutingLevel] > $max_level } {
    lappend high_layers $layer
  }
  set previous {}
  foreach {- x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $body] {
    if { $previous != "" } {
      lassign $previous px py
      set x [expr { $x == "*" ? $px : round($x * $scale) }]
      set y [expr { $y == "*" ? $py : round($y * $scale) }]
      set box [list [expr { min($x, $px) }] [expr { min($y, $py) }] [expr { max($x, $px) }] [expr { max($y, $py) }]]
      incr segments
      if { [overlap $box $notch] } {
        lappend intruders "signal wire on $layer"
      }
      set previous [list $x $y]
    } elseif { $x != "*" && $y != "*" } {
      set previous [list [expr { round($x * $scale) }] [expr { round($y * $scale) }]]
    }
  }
}
set intruders [lsort -unique $intruders]
report [expr { [llength $intruders] == 0 }] notch_empty \
  "[llength $intruders] objects in the notch [join [lmap value $notch { um $value }]][expr { [llength $intruders] ? ", such as [lindex $intruders 0]" : "" }]"

# routing layers
set setting_level [expr { [$tech findLayer $::env(CHECK_MAX_ROUTING_LAYER)] == "NULL" ? 99
                          : [[$tech findLayer $::env(CHECK_MAX_ROUTING_LAYER)] getRoutingLevel] }]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getRoutingLevel] > $max_level } {
        lappend pin_layers [$bterm getName]
      }
    }
  }
}
report [expr { $setting_level <= $max_level && [llength $high_layers] == 0 && [llength $pin_layers] == 0 }] routing_layers \
  "MAX_ROUTING_LAYER $::env(CHECK_MAX_ROUTING_LAYER), $segments signal wire segments, [llength $high_layers] above Metal5, [llength $pin_layers] pins above Metal5"

# Banks of the memory derivative: the lower macro in MX with its pins up,
# the upper in R0 above it at the same x, and between them a channel of the
# whole rows that FLOORPLAN_BANK_ROWS names for the bank, one halo each side.
set bank_rows [expr { [info exists ::env(CHECK_BANK_ROWS)] ? [string trim $::env(CHECK_BANK_ROWS)] : "" }]
if { [llength $bank_rows] == 0 } {
  # macros: pair k is A below in FS and B above in N across its channel, 100 um
  # unless the settings give another
  set channels {100 100 100 100}
  if { [info exists ::env(CHECK_PAIR_CHANNELS)] && [string trim $::env(CHECK_PAIR_CHANNELS)] != "" } {
    set channels $::env(CHECK_PAIR_CHANNELS)
  }
  set edge_lines [dict create west [lindex $core 0] south [lindex $core 1] east [lindex $core 2] north [lindex $core 3] \
    notch_west $core_corner_x]
  set pair_edges {0 west north 1 north notch_west 2 west south 3 east south}
  if { [info exists ::env(CHECK_PAIR_EDGES)] && [string trim $::env(CHECK_PAIR_EDGES)] != "" } {
    set pair_edges $::env(CHECK_PAIR_EDGES)
  }
  set core_edges [dict create]
  foreach { pair first second } $pair_edges {
    if { ![dict exists $edge_lines $first] || ![dict exists $edge_lines $second] } {
      report 0 inputs "pair $pair stands against an unknown core edge ($first, $second)"
      exit 2
    }
    dict set core_edges $pair [list $first [dict get $edge_lines $first] $second [dict get $edge_lines $second]]
  }
  set tolerance [expr { 20 * $dbu }]
  if { [info exists ::env(CHECK_EDGE_TOLERANCE)] && [string trim $::env(CHECK_EDGE_TOLERANCE)] != "" } {
    set tolerance [expr { round($::env(CHECK_EDGE_TOLERANCE) * $dbu) }]
  }
  foreach pair {0 1 2 3} {
    if { ![dict exists $macros $pair a] || ![dict exists $macros $pair b] } {
      report 0 macro_pair$pair "u_pair$pair has no macro for buffer A or B"
      continue
    }
    set bank_a [dict get $macros $pair a]
    set bank_b [dict get $macros $pair b]
    set channel [expr { round([lindex $channels $pair] * $dbu) }]
    set orient_a [$bank_a getOrient]
    set orient_b [$bank_b getOrient]
    set placed [expr { [$bank_a isPlaced] && [$bank_b isPlaced] }]
    report [expr { $placed && $orient_a == "MX" && $orient_b == "R0" }] macro_orient$pair \
      "A in [string map {MX FS R0 N MY FN R180 S} $orient_a], B in [string map {MX FS R0 N MY FN R180 S} $orient_b]"

    lassign [box_of $bank_a] ax0 ay0 ax1 ay1
    lassign [box_of $bank_b] bx0 by0 bx1 by1
    set gap [expr { $by0 - $ay1 }]
    set pair_box [list [expr { min($ax0, $bx0) }] [expr { min($ay0, $by0) }] [expr { max($ax1, $bx1) }] [expr { max($ay1, $by1) }]]
    set distances {}
    set near 1
    foreach {edge line} [dict get $core_edges $pair] {
      switch $edge {
        west { set distance [expr { [lindex $pair_box 0] - $line }] }
        south { set distance [expr { [lindex $pair_box 1] - $line }] }
        east - notch_west { set distance [expr { $line - [lindex $pair_box 2] }] }
        north { set distance [expr { $line - [lindex $pair_box 3] }] }
      }
      lappend distances "$edge [um $distance]"
      if { $distance < 0 || $distance > $tolerance } {
        set near 0
      }
    }
    set inside [expr { ![overlap $pair_box [list $core_corner_x $core_corner_y [lindex $core 2] [lindex $core 3]]] }]
    report [expr { $near && $inside && $ax0 == $bx0 && abs($gap - $channel) <= $row_height }] macro_place$pair \
      "u_pair$pair at [join [lmap value $pair_box { um $value }]] um, from the core edges [join $distances {, }] um, channel [um $gap] um"

    # halo on the pin edges: rows above A and below B start within 10 um
    # plus one row, and no blockage reaches further into the channel
    set nearest_a $channel
    set nearest_b $channel
    foreach row $rows {
      lassign [box_of $row] x0 y0 x1 y1
      if { $x1 <= $ax0 || $x0 >= $ax1 } {
        continue
      }
      if { $y0 >= $ay1 && $y1 <= $by0 } {
        set nearest_a [expr { min($nearest_a, $y0 - $ay1) }]
        set nearest_b [expr { min($nearest_b, $by0 - $y1) }]
      }
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
      set box [box_of $blockage]
      if { [overlap $box [list $ax0 [expr { $ay1 + 10 * $dbu }] $ax1 [expr { $by0 - 10 * $dbu }]]] } {
        lappend blocked [join [lmap value $box { um $value }]]
      }
    }
    set halos {}
    foreach inst [list $bank_a $bank_b] {
      set halo [$inst getHalo]
      if { $halo != "NULL" } {
        lappend halos [expr { max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) }]
      }
    }
    set limit [expr { 10 * $dbu + $row_height }]
    report [expr { $nearest_a <= $limit && $nearest_b <= $limit && [llength $blocked] == 0
                   && [llength [lmap halo $halos { expr { $halo > 10 * $dbu ? $halo : [continue] } }]] == 0 }] macro_halo$pair \
      "rows [um $nearest_a] um above A and [um $nearest_b] um below B, [llength $blocked] blockages in the channel, instance halos [expr { [llength $halos] ? "[join [lmap halo $halos { um $halo }]] um" : "none" }]"
  }
} else {
  set halo [expr { round([lindex $::env(CHECK_MACRO_PLACE_HALO) end] * $dbu) }]
  set core_notch [list $core_corner_x $core_corner_y [lindex $core 2] [lindex $core 3]]
  set named [dict create]
  foreach { bank count } $bank_rows {
    if { ![regexp {^[0-3][ab]$} $bank] || ![string is integer -strict $count] || $count <= 0 } {
      report 0 inputs "FLOORPLAN_BANK_ROWS names bank '$bank' with '$count' rows"
      exit 2
    }
    dict set named $bank $count
  }
  set stray [lsort [dict keys [dict filter $bank_macros script { bank - } { expr { ![dict exists $named $bank] } }]]]
  report [expr { [dict size $named] == 8 && [llength $loose] == 0 && [llength $stray] == 0 }] banks \
    "[dict size $bank_macros] banks with macros, [dict size $named] named in the settings, [llength $loose] macros outside a bank[expr { [llength $loose] ? " such as [lindex $loose 0]" : "" }][expr { [llength $stray] ? ", banks $stray not named" : "" }]"

  dict for { bank count } $named {
    set label [string toupper $bank]
    if { ![dict exists $bank_macros $bank lower] || ![dict exists $bank_macros $bank upper] } {
      report 0 bank$label "bank $label has no lower or no upper macro"
      continue
    }
    set lower [dict get $bank_macros $bank lower]
    set upper [dict get $bank_macros $bank upper]
    set placed [expr { [$lower isPlaced] && [$upper isPlaced] }]
    report [expr { $placed && [$lower getOrient] == "MX" && [$upper getOrient] == "R0" }] bank_orient$label \
      "lower in [string map {MX FS R0 N MY FN R180 S} [$lower getOrient]], upper in [string map {MX FS R0 N MY FN R180 S} [$upper getOrient]]"

    # channel rows: those over the lower macro's width between the two macros
    lassign [box_of $lower] lx0 ly0 lx1 ly1
    lassign [box_of $upper] ux0 uy0 ux1 uy1
    set gap [expr { $uy0 - $ly1 }]
    set levels {}
    set nearest_lower $gap
    set nearest_upper $gap
    foreach row $rows {
      lassign [box_of $row] x0 y0 x1 y1
      if { $x1 <= $lx0 || $x0 >= $lx1 || $y0 < $ly1 || $y1 > $uy0 } {
        continue
      }
      lappend levels $y0
      set nearest_lower [expr { min($nearest_lower, $y0 - $ly1) }]
      set nearest_upper [expr { min($nearest_upper, $uy0 - $y1) }]
    }
    set levels [lsort -unique -integer $levels]
    set whole [expr { $gap == $count * $row_height + 2 * $halo }]
    set bank_box [list $lx0 $ly0 [expr { max($lx1, $ux1) }] $uy1]
    set inside [expr { [lindex $bank_box 0] >= [lindex $core 0] && [lindex $bank_box 1] >= [lindex $core 1]
                       && [lindex $bank_box 2] <= [lindex $core 2] && [lindex $bank_box 3] <= [lindex $core 3]
                       && ![overlap $bank_box $core_notch] }]
    report [expr { $placed && $lx0 == $ux0 && $uy0 > $ly1 && $whole && [llength $levels] == $count && $inside }] bank_place$label \
      "lower at [um $lx0] [um $ly0], upper at [um $ux0] [um $uy0] um, channel [um $gap] um with [llength $levels] rows, $count rows named ([um [expr { $count * $row_height + 2 * $halo }]] um)[expr { $inside ? "" : ", outside the core or in its notch" }]"

    # halo on the pin edges: rows start within 10 um plus one row of both
    # macros, and no blockage reaches further into the channel
    set blocked {}
    foreach blockage [$block getBlockages] {
      if { [overlap [box_of $blockage] [list $lx0 [expr { $ly1 + 10 * $dbu }] $lx1 [expr { $uy0 - 10 * $dbu }]]] } {
        lappend blocked [join [lmap value [box_of $blockage] { um $value }]]
      }
    }
    set halos {}
    foreach inst [list $lower $upper] {
      set instance_halo [$inst getHalo]
      if { $instance_halo != "NULL" } {
        lappend halos [expr { max([$instance_halo xMin], [$instance_halo yMin], [$instance_halo xMax], [$instance_halo yMax]) }]
      }
    }
    set limit [expr { 10 * $dbu + $row_height }]
    report [expr { [llength $levels] > 0 && $nearest_lower <= $limit && $nearest_upper <= $limit && [llength $blocked] == 0
                   && [llength [lmap value $halos { expr { $value > 10 * $dbu ? $value : [continue] } }]] == 0 }] bank_halo$label \
      "rows [um $nearest_lower] um above the lower and [um $nearest_upper] um below the upper, [llength $blocked] blockages in the channel, instance halos [expr { [llength $halos] ? "[join [lmap value $halos { um $value }]] um" : "none" }]"
  }
}
set wide {}
foreach value [concat $::env(CHECK_MACRO_PLACE_HALO) [expr { [info exists ::env(CHECK_MACRO_BLOCKAGE_HALO)] ? $::env(CHECK_MACRO_BLOCKAGE_HALO) : "" }]] {
  if { ![string is double -strict $value] || $value > 10 } {
    lappend wide $value
  }
}
report [expr { [llength $wide] == 0 }] halo_setting \
  "MACRO_PLACE_HALO $::env(CHECK_MACRO_PLACE_HALO), MACRO_BLOCKAGE_HALO [expr { [info exists ::env(CHECK_MACRO_BLOCKAGE_HALO)] && $::env(CHECK_MACRO_BLOCKAGE_HALO) != "" ? $::env(CHECK_MACRO_BLOCKAGE_HALO) : "unset" }], at most 10 um"

# pin sides
set sides [dict create \
  west {s_mask_* s_vec_*} \
  north {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr} \
  south {m_map_* clk rst_n scan_en test_mode scan_in* scan_out*}]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set wanted $side
      }
    }
  }
  incr count
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { $wanted == "" || [llength $boxes] == 0 } {
    lappend misplaced "$name ([expr { $wanted == "" ? "no side planned" : "not placed" }])"
    continue
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set side [expr { $x0 == $left ? "west" : $y0 == $bottom ? "south" : ($y1 == $top && $x1 <= $corner_x) ? "north"
                     : $x1 == $right ? "east" : "notch" }]
    if { $side != $wanted } {
      lappend misplaced "$name ($side, planned $wanted)"
    }
  }
}
report [expr { $count > 0 && [llength $misplaced] == 0 }] pin_sides \
  "$count ports, [llength $misplaced] off their planned edge[expr { [llength $misplaced] ? ", such as [lindex $misplaced 0]" : "" }]"

# scan chains, traced in the netlist from scan_in to scan_out
set flops [dict create]
set plain {}
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # a spare flop drives nothing and stays off the chains until a fix uses it
  if { [regexp {^spare_\d+_flop$} [$inst getName]] && [regexp {^sg13g2_sdf} $master] } {
    set q [[$inst findITerm Q] getNet]
    if { $q == "NULL" || [llength [$q getITerms]] + [llength [$q getBTerms]] <= 1 } {
      incr spares
      continue
    }
  }
  if { [regexp {^sg13g2_sdf} $master] } {
    dict set flops [$inst getName] $inst
  } elseif { [regexp {^sg13g2_(df|dl[hl])} $master] } {
    lappend plain [$inst getName]
  }
}
set chains {}
set chain_clocks {}
set problems {}
set on_chain [dict create]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
    lappend problems "scan_in\[$chain\] is missing or unconnected"
    lappend chains {}
    lappend chain_clocks {}
    continue
  }
  set members {}
  set clocks {}
  set net [$scan_in getNet]
  set parity 0
  while 1 {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend problems "chain $chain branches or stops after [llength $members] flops"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    set parity [expr { $parity + $inversions }]
    if { $kind == "port" } {
      if { $object != "scan_out\[$chain\]" } {
        lappend problems "chain $chain ends on $object"
      }
      break
    }
    if { [dict exists $on_chain [$object getName]] } {
      lappend problems "chain $chain meets [$object getName] a second time"
      break
    }
    dict set on_chain [$object getName] $chain
    lappend members [$object getName]
    lappend clocks [clock_port [[$object findITerm CLK] getNet]]
    set net [[$object findITerm Q] getNet]
    if { $net == "NULL" } {
      lappend problems "chain $chain stops at the unconnected Q of [$object getName]"
      break
    }
  }
  if { $parity % 2 } {
    lappend problems "chain $chain inverts the data"
  }
  lappend chains $members
  lappend chain_clocks [lsort -unique $clocks]
}
set on_clk 0
set on_pclk 0
set clk_lengths {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set clocks [lindex $chain_clocks $chain]
  set members [lindex $chains $chain]
  if { $clocks == "clk" } {
    incr on_clk
    lappend clk_lengths [llength $members]
  } elseif { $clocks == "pclk" } {
    incr on_pclk
  } elseif { [llength $members] > 0 } {
    lappend problems "chain $chain runs on clocks [join $clocks {, }]"
  }
  if { [llength $members] > 0 && [string match {*u_sync_*stage1_q*} [lindex $members end]] } {
    lappend problems "chain $chain ends on the first stage [lindex $members end]"
  }
}
set lengths [lmap members $chains { llength $members }]
set unchained [expr { [dict size $flops] - [dict size $on_chain] }]
report [expr { [llength $problems] == 0 && $on_clk == 7 && $on_pclk == 1 && $unchained == 0 && [llength $plain] == 0 }] scan_chains \
  "lengths [join $lengths], $on_clk on clk and $on_pclk on pclk, $unchained of [dict size $flops] scan flops on no chain, [llength $plain] flops without scan, $spares unused spare flops apart[expr { [llength $problems] ? ", [lindex $problems 0]" : "" }]"

if { [llength $clk_lengths] > 0 } {
  set spread [expr { [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] }]
  set allowed [expr { max(2, [tcl::mathfunc::max {*}$clk_lengths] / 100) }]
  report [expr { $spread <= $allowed }] scan_balance "clk chains differ by $spread flops, $allowed allowed"
}

# chain order file against the netlist
set listed {}
set current -1
set stream [open $::env(CHECK_CHAINS)]
while { [gets $stream line] >= 0 } {
  set line [string trim $line]
  if { [regexp {^chain (\d+) clock (\w+) length (\d+)$} $line -> current]} {
    lappend listed {}
  } elseif { $line != "" && $current >= 0 } {
    lset listed end [concat [lindex $listed end] [list $line]]
  }
}
close $stream
set differ {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  if { [lindex $listed $chain] != [lindex $chains $chain] } {
    lappend differ $chain
  }
}
report [expr { [llength $listed] == 8 && [llength $differ] == 0 }] scan_order_file \
  "[llength $listed] chains listed in $::env(CHECK_CHAINS), [llength $differ] differ from the netlist [join $differ {, }]"

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
