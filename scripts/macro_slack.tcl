# ============================================================================
# macro_slack.tcl
# Worst register-file input pin at 50 and 55 ps checks
# ============================================================================

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach library $::env(LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
set constraints [file join [file dirname [info script]] .. constraints]
switch $mode {
  func  { source $constraints/bude_wcl_func.sdc }
  shift { source $constraints/bude_wcl_shift.sdc }
  default { stop "mode $mode unknown" }
}
source $constraints/bude_wcl_scan.sdc
set_propagated_clock [all_clocks]

# Data and control inputs of every register file
set macros [get_cells -filter "ref_name =~ fakeregfile*"]
if {[llength $macros] != 14} {
  stop "[llength $macros] register files found, 14 expected"
}
set pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[regexp {/[rw]clk$} [get_full_name $pin]]} {
    continue
  }
  lappend pins $pin
}

# Worst pin with the constraints as written, then with the checks underated
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
foreach derate {1.10 1.00} {
  set_timing_derate -early -cell_check $derate [get_lib_cells */fakeregfile_*]
  set_timing_derate -late  -cell_check $derate [get_lib_cells */fakeregfile_*]
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $pins -format full -digits 1
  set text [sta::redirect_string_end]

  # The register files take clk, which shift mode does not define
  if {$mode eq "shift" && [string match "*No paths found*" $text]} {
    puts [format "%-5s %-2s %-5s check derate %.2f no timed check at any of %d register-file pins" \
      $mode $corner $check $derate [llength $pins]]
    continue
  }
  if {![regexp "(-?\[0-9.\]+)\\s+\[-0-9.\]+\\s+library $check time" $text -> library]
      || ![regexp {(\S+/\S+) \(fakeregfile_\w+\)\s+\S+\s+data arrival time} $text -> endpoint]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    stop "$mode $corner: no $check check in the report"
  }
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $pins -format end -group_path_count 100000 -digits 1
  set all [sta::redirect_string_end]
  set violated [regexp -all {VIOLATED} $all]
  puts [format "%-5s %-2s %-5s check derate %.2f library %5.1f ps  worst %-44s %6.1f ps  %d pins below 0" \
    $mode $corner $check $derate [expr {abs($library)}] $endpoint $slack $violated]
}
