# ============================================================================
# eco.tcl
# Setup and hold repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A further round starts from the written ECO database (ECO_SOURCE)
set source 6_final
if {[info exists ::env(ECO_SOURCE)]} {
  set source $::env(ECO_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Sign-off's extraction, which adds the via resistance, is taken when it is
# newer than the database, else the final stage's own. Each corner reads
# its file by name, since one read without a corner serves only one.
array set signoff_corner {slow SS fast FF}
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/$source.spef
  set candidate [file join $::env(ECO_PARASITICS) $signoff_corner($corner).spef]
  if {[file exists $candidate] && [file mtime $candidate] > [file mtime $::env(RESULTS_DIR)/$source.odb]} {
    set spef $candidate
  }
  puts "Parasitics of corner $corner: $spef"
  read_spef -corner $corner $spef
}

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    puts "$stage, corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}
report_slack "Before the ECO"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell's master and place and every net's pins are noted first, so
# that only what the repair changed is placed and routed again.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# Slew and capacitance first: the routed wires are longer than the
# estimates that the earlier repairs saw. Each repair is bounded, since a
# routed database is slow to time.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Clock drivers first, since a resized leaf driver moves its registers'
# clock and the setup and hold repairs must see that
source [file join [file dirname [info script]] clock_slew.tcl]
repair_clock_slew extracted
set bound [list -max_iterations $::env(ECO_MAX_ITERATIONS)]

# No pin swaps: a swapped input has no wire in the extracted parasitics
# until it is routed again, so the repair reads it as too fast. In the
# release 1.1 run a swap on the AO21 behind a 40-load net read +20.7 ps
# and routed at -2.3 ps.
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$bound -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$bound -verbose

# Only new and resized cells move: every cell that kept its master and
# place is locked while the placer legalizes the rest.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The scan flops have been held FIRM inside their shift group strips since
# the tree. This is the last legalisation, so they are released.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, moved or were added lose their wires
set touched {}
set cells_after [cell_states $block]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set new_cells [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "ECO: $new_cells cells added, [dict size $touched] nets to route again"

proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires $block [dict keys $touched]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Each iteration of the router takes a pin into every tile that holds a
# wire end of its net on the pin, and stops (DRT-1231) when none of the
# pin's access points lies in that tile. The first route splits wires at the
# tile edges of each of its iterations, and the tiles (7 by 7 global routing
# cells) start at another offset in each iteration, so such ends can lie on
# any gcell line. Their nets are routed again as well. Release 1.0 stopped on
# two scan enable pins at an edge of the first iteration (an M2 wire 11 nm
# into the SE rail), release 1.1 on a D pin at an edge of the third.
proc nets_ending_in_pins_on_tile_edges {block} {
  set grid [$block getGCellGrid]
  set edges {}
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    foreach line $lines {
      dict set edges $axis $line 1
    }
  }

  set decoder [odb::dbWireDecoder]
  set names {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {![dict exists $edges x $x] && ![dict exists $edges y $y]} {
        continue
      }
      set layer [$decoder getLayer]
      foreach iterm [$net getITerms] {
        foreach item [$iterm getGeometries] {
          lassign $item pin_layer rect
          if {$pin_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
              && [$rect yMin] <= $y && $y <= [$rect yMax]} {
            lappend names [$net getName]
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

set edge_nets [nets_ending_in_pins_on_tile_edges $block]
puts "ECO: wires ending in pins on tile edges on [llength $edge_nets] nets: $edge_nets"
destroy_wires $block $edge_nets

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Should the router still stop on a pin without an access point (DRT-1231),
# its message names the pin, and only in the router's output, so that output
# is kept: the wires of the net on that pin are destroyed and the route runs
# again. A later attempt in this session starts with the earlier attempts'
# violations still counted, and no iteration clears them, so the route is
# repaired again in eco_route.tcl.
proc nets_of_stuck_pins {block output} {
  set names {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    if {![regexp {^(.*)/([^/]+)$} $pin match inst_name mterm_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $names]
}

for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} {
    break
  }
  set stuck [nets_of_stuck_pins $block $output]
  puts "ECO: route attempt $attempt stopped ($message); wires destroyed on [llength $stuck] nets: $stuck"
  if {$attempt == 3 || ![string match "*DRT-1231*" "$message $output"] || ![llength $stuck]} {
    error $message
  }
  destroy_wires $block $stuck
}

# ----------------------------------------------------------------------------
# Fill and outputs
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_eco.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_1_eco.v

# The layout stream resolves the kit's LEF paths from the DEF's folder, so
# the DEF stays beside the final one.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_1_eco.def

# Extraction drops the router's patches, so it runs after every write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco.spef
}
report_slack "After the ECO"

# Worst setup and hold over both corners, which decide on a further round
set handle [open $::env(RESULTS_DIR)/6_1_eco.slack w]
puts $handle "[format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]]"
close $handle
