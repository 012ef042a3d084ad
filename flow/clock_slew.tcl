# ============================================================================
# clock_slew.tcl
# Clock net drivers sized to a slew target
# ============================================================================

# Sign-off limits the slew at every register clock pin to 60 ps at TT. The
# flow has only the slow and fast corners loaded. A buffer's own edge is
# about 1.5 times slower at SS than at TT (BUFx2 into 25 fF: 148 ps against
# 96 ps), but the wire's share of a leaf edge is the same at both, so a
# long leaf is much closer. The target is 65 ps at the slow corner. The one
# pin over the limit in run rtl3 (60.03 ps) had been moved by the ECO, so
# the tree and the ECO both call this after their repairs; run rtl4's routed
# database had 16 pins over 70 ps at SS, worst 79.9 ps.
set ::clock_slew_target 65.0

# Next larger drive of each clock driver, within its Vt flavour. A clock
# gate grows into the kit's DC gates past ICGx5: in the tree of release 1.1
# eleven ICGx5 leaves of 25 to 32 registers stayed at up to 109 ps at SS.
set ::clock_driver_sizes {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
}
set ::clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}

proc next_clock_master {master} {
  set db [ord::get_db]
  if {![regexp {^(BUFx[0-9]+f?|ICGx[0-9]+(?:p[0-9]+)?(?:DC)?)(_ASAP7_75t_.*)$} [$master getName] match size flavour]} {
    return NULL
  }
  set sizes [expr {[string match ICG* $size] ? $::clock_gate_sizes : $::clock_driver_sizes}]
  foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
    set candidate [$db findMaster $larger$flavour]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return NULL
}

# A clock gate over the target at ICGx5 or larger is split at the tree
# rather than grown: a clone with the same enables takes the half of its
# registers on one side of the median, and both start again at ICGx4. The
# ECO sees the routed wires, about 6 ps slower at SS than the placement
# estimate, and can only resize, so it keeps three sizes in hand. In release
# 1.1's first run two ICGx8DC gates of 27 registers each stayed at 77.7 ps
# at SS after the ECO and reached 61.4 ps at TT in sign-off, and a leaf of
# 28 registers that the ECO grew to ICGx8DC reached 59.7 ps.
set ::clock_gate_split_size ICGx5

proc clock_gate_split_due {gate} {
  set registers 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr registers
    }
  }
  if {$registers < 2} {
    return 0
  }
  regexp {^(ICGx[0-9]+(?:p[0-9]+)?(?:DC)?)_} [[$gate getMaster] getName] match size
  return [expr {[lsearch -exact $::clock_gate_sizes $size] >= [lsearch -exact $::clock_gate_sizes $::clock_gate_split_size]}]
}

proc split_clock_gate {gate} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Halves at the median of the longer side
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  set halves [list [lrange $loads 0 $half-1] [lrange $loads $half end]]

  set index 0
  while {[$block findInst "[$gate getName]_split$index"] ne "NULL"} {
    incr index
  }
  set master [$db findMaster [regsub {^ICGx[0-9]+(?:p[0-9]+)?(?:DC)?_} [[$gate getMaster] getName] ICGx4_]]
  set clone [odb::dbInst_create $block $master "[$gate getName]_split$index"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach load [lindex $halves 1] {
    set iterm [lindex $load 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $net
  }
  $gate swapMaster $master

  # Each gate at the centroid of its half
  foreach driver [list $gate $clone] items $halves {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
  }
  puts "Clock slew: [$gate getName] split, [llength [lindex $halves 1]] of [llength $loads] registers\
    to [$clone getName]"
}

# The extracted parasitics of a routed database stay in place: a resized
# driver keeps its wires, and the timer takes its new pin capacitance.
# Gates are split only on a placed database, which is legalized after.
proc repair_clock_slew {{parasitics placement} {passes 8}} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set worst 0.0
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $::clock_slew_target} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set resized 0
    set split 0
    dict for {name driver} $drivers {
      if {$parasitics ne "extracted" && [string match ICG* [[$driver getMaster] getName]]
          && [clock_gate_split_due $driver]} {
        split_clock_gate $driver
        incr split
        continue
      }
      set larger [next_clock_master [$driver getMaster]]
      if {$larger eq "NULL"} {
        puts "Clock slew: $name ([[$driver getMaster] getName]) has no larger size"
        continue
      }
      $driver swapMaster $larger
      incr resized
    }
    puts [format "Clock slew: pass %d, worst %.1f ps at a register clock pin, %d drivers over %.0f ps, %d resized, %d split" \
      $pass $worst [dict size $drivers] $::clock_slew_target $resized $split]
    if {$resized == 0 && $split == 0} {
      return [dict size $drivers]
    }
    if {$parasitics ne "extracted"} {
      estimate_parasitics -$parasitics
    }
  }
  return [dict size $drivers]
}
