proc scan_clock_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {lgcp} $master] } {
      set through [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
      if { [llength $inputs] != 1 } {
        error "scan stitch: a clock passes through [$inst getName] ($master)"
      }
      set through [lindex $inputs 0]
      if { [regexp {inv} $master] } {
        set inverted [expr { !$inverted }]
      }
    }
    set net [$through getNet]
    if { $net == "NULL" } {
      error "scan stitch: clock input of [$inst getName] is unconnected"
    }
  }
  error "scan stitch: no clock port found within 64 cells of [$net getName]"
}

proc scan_serpentine { flops band } {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr { int([lindex $flop 2] / $band) }] $flop
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if { !$eastward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr { !$eastward }]
  }
  return $order
}

proc scan_wire_length { order } {
  set length 0
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    incr length [expr { abs([lindex $flop 1] - [lindex $previous 1])
                        + abs([lindex $flop 2] - [lindex $previous 2]) }]
    set previous $flop
  }
  return $length
}

proc scan_bad_end { inst } {
  if { [string match {*u_sync_*stage1_q*} [$inst getName]] } {
    return 1
  }
  return [expr { [llength [[[$inst findITerm Q] getNet] getBTerms]] > 0 }]
}

# drops a net that drives nothing, with the tie cells and buffers that
# drove only it
proc scan_sweep { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach inst $drivers {
    if { ![regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$inst getMaster] getName]] } {
      return
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_sweep $input
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_per_clock {clk 7 pclk 1}

# flops by clock port
set flops [dict create clk {} pclk {}]
set roots [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan stitch: [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    error "scan stitch: [$inst getName] has no clock"
  }
  set key [$clock_net getName]
  if { ![dict exists $roots $key] } {
    dict set roots $key [scan_clock_root $clock_net]
  }
  lassign [dict get $roots $key] port inverted
  if { ![dict exists $chains_per_clock $port] } {
    error "scan stitch: [$inst getName] is clocked from port $port"
  }
  if { $inverted } {
    error "scan stitch: [$inst getName] is clocked on the falling edge of $port"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend flops $port [list $inst $x $y]
}

set chain 0
set chain_clocks {}
set chain_members {}
dict for {port count} $chains_per_clock {
  set members [dict get $flops $port]
  if { [llength $members] < $count * 2 } {
    error "scan stitch: only [llength $members] flip-flops on $port"
  }

  # serpentine by rows, with the band height that gives the shortest walk
  set best_length -1
  foreach band_um {10 15 20 30 40 60 80 120} {
    set candidate [scan_serpentine $members [expr { $band_um * $dbu }]]
    set length [scan_wire_length $candidate]
    if { $best_length < 0 || $length < $best_length } {
      set best_length $length
      set best_band $band_um
      set order $candidate
    }
  }

  # second synchronizer stage straight after the first
  set position [dict create]
  foreach flop $order {
    dict set position [[lindex $flop 0] getName] $flop
  }
  set follower [dict create]
  set moved [dict create]
  foreach flop $order {
    set name [[lindex $flop 0] getName]
    if { [string match {*u_sync_*stage1_q*} $name] } {
      set second [string map {stage1_q stage2_q} $name]
      if { [dict exists $position $second] } {
        dict set follower $name [dict get $position $second]
        dict set moved $second 1
      }
    }
  }
  set walk {}
  foreach flop $order {
    set name [[lindex $flop 0] getName]
    if { [dict exists $moved $name] } {
      continue
    }
    lappend walk [lindex $flop 0]
    if { [dict exists $follower $name] } {
      lappend walk [lindex [dict get $follower $name] 0]
    }
  }

  # equal cuts, each moved past a bad end
  set total [llength $walk]
  set start 0
  for { set piece 0 } { $piece < $count } { incr piece } {
    set size [expr { $total / $count + ($piece < $total % $count) }]
    set end [expr { $piece == $count - 1 ? $total - 1 : $start + $size - 1 }]
    while { $piece < $count - 1 && $end < $total - 1 && [scan_bad_end [lindex $walk $end]] } {
      incr end
    }
    set members [lrange $walk $start $end]
    if { [scan_bad_end [lindex $members end]] } {
      for { set index [expr { [llength $members] - 2 }] } { $index >= 0 } { incr index -1 } {
        if { ![scan_bad_end [lindex $members $index]] } {
          break
        }
      }
      if { $index < 0 } {
        error "scan stitch: chain $chain has no flop that may end it"
      }
      set last [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $last]]
    }
    lappend chain_clocks $port
    lappend chain_members $members
    set start [expr { $end + 1 }]
    incr chain
  }
  puts [format "scan stitch: %s walk %.0f um with %d um bands" $port \
    [expr { double($best_length) / $dbu }] $best_band]
}

# wiring
for { set chain 0 } { $chain < [llength $chain_members] } { incr chain } {
  set members [lindex $chain_members $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan stitch: port scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          scan_sweep [$output getNet]
        }
      }
    }
  }

  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }

  set old [$scan_out getNet]
  if { $old != "NULL" } {
    $scan_out disconnect
    scan_sweep $old
  }
  $scan_out connect $net
}

# chain order for the shift simulation and the floorplan check
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chains_file $::env(SCAN_CHAINS_FILE)
} elseif { [info exists ::env(RESULTS_DIR)] } {
  set chains_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  error "scan stitch: set SCAN_CHAINS_FILE or RESULTS_DIR"
}
set stream [open $chains_file w]
for { set chain 0 } { $chain < [llength $chain_members] } { incr chain } {
  set members [lindex $chain_members $chain]
  set port [lindex $chain_clocks $chain]
  puts $stream "chain $chain clock $port length [llength $members]"
  foreach inst $members {
    puts $stream [$inst getName]
  }
  puts "scan stitch: chain $chain on $port, [llength $members] flip-flops"
}
close $stream
puts "scan stitch: chain order written to $chains_file"
