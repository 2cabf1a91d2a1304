# Scan chains stitched by location

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Clock tree of a clock net: the cell at the root, past buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Registers by clock tree and clock, each group in a serpentine over horizontal bands
set band [expr {round(5.4 * $micron)}]
set order {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![info exists clock_tree([$net getId])]} {
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      lappend clocks [get_name $clock]
    }
    set clock_tree([$net getId]) [list [clock_root $net] [lsort $clocks]]
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend order [list {*}$clock_tree([$net getId]) $row [expr {$row % 2 ? -$x : $x}] $inst]
}
foreach key {3 2 1 0} type {-integer -integer -ascii -ascii} {
  set order [lsort -index $key $type $order]
}
set total [llength $order]

# Chains per tree
# A chain never leaves its clock tree, because a crossing to the asynchronous tree would be a real path in
# mode func. Each tree gets chains in turn to its longest, which keeps the longest chain short.
foreach member $order {
  dict incr registers [lindex $member 0]
}
dict for {tree count} $registers {
  dict set allotted $tree 1
}
for {set chain [dict size $registers]} {$chain < $chains} {incr chain} {
  set longest ""
  dict for {tree count} $registers {
    set length [expr {double($count) / [dict get $allotted $tree]}]
    if {$longest eq "" || $length > $most} {
      set longest $tree
      set most $length
    }
  }
  dict incr allotted $longest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on a register whose D comes from another register or a port, straight or through
# buffers and inverters (QN-only registers put an inverter in every synchronizer), which is how a
# synchronizer's later stage looks. Such an end trades places with the nearest plain register.
proc fed_by_register {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [fed_by_register [[[$driver getInst] findITerm A] getNet]]
  }
  return [regexp {^(SDF|DFF|DLL|DHL)} $master]
}

proc plain_end {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![fed_by_register [[[lindex $members $index 4] findITerm D] getNet]]} {
      break
    }
  }
  set last [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $last]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0
set chain 0
set start 0
dict for {tree count} $registers {
  for {set part 0} {$part < [dict get $allotted $tree]} {incr part} {
    set length [expr {$count / [dict get $allotted $tree] + ($part < $count % [dict get $allotted $tree])}]
    lappend slices $start $length
    incr start $length
  }
}
foreach {start length} $slices {
  set members [plain_end [lrange $order $start [expr {$start + $length - 1}]]]

  # Scan input
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous [$bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $previous
  }
  set previous_clocks ""
  set previous_inst NULL

  foreach member $members {
    set inst [lindex $member 4]
    set clocks [lindex $member 1]

    # Lockup latch where the chain changes clock, open while the launching clock is low
    if {$previous_inst ne "NULL" && $clocks ne $previous_clocks} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$lockups]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $previous
      incr lockups
    }

    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst QN]
    set previous_clocks $clocks
    set previous_inst $inst
  }

  # Scan output, in place of the tie that the RTL left on it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $chain: $length registers on [lindex $members 0 0], [lindex $members 0 1] to [lindex $members end 1]"
  incr chain
}
puts "Scan stitch: $total registers in $chains chains, $lockups lockup latches"
global_connect
