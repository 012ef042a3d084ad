# ============================================================================
# pdn_check.tcl
# Supply connectivity and bump straps of the grid
# ============================================================================

# Standard cells are not placed yet, so only the grid, the taps and the
# macros are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Bump straps
# Three M9 straps carry each bump column, and the two rails must get the
# same number of bumps on the die.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set columns($net) 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        incr columns($net)
      }
    }
  }
}
if {$columns(VDD) == 0 || $columns(VDD) != $columns(VSS)} {
  utl::error FLW 1 "M9 bump straps: VDD $columns(VDD), VSS $columns(VSS); the rails need the same nonzero count."
}
utl::info FLW 2 "M9 bump straps: $columns(VDD) for each rail, [expr {$columns(VDD) / 3}] bump columns."
