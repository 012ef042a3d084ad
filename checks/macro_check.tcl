# ============================================================================
# macro_check.tcl
# Register-file setup and hold as the constraints time them
# ============================================================================

set failed 0

# Hand-off SDC of one mode: both check derates on both register files
if {[info exists ::env(VIEW_SDC)]} {
  set handle [open $::env(VIEW_SDC)]
  set text [read $handle]
  close $handle
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    foreach edge {early late} {
      set line "set_timing_derate -cell_check -$edge 1.1000 \[get_lib_cells {$macro/$macro}\]"
      if {[string first $line $text] < 0} {
        puts "FAIL $::env(VIEW_SDC): no $edge check derate of 1.1 on $macro"
        set failed 1
      } else {
        puts "PASS $::env(VIEW_SDC): $edge check derate of 1.1 on $macro"
      }
    }
  }
  puts [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
  exit $failed
}

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $libs/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib
read_verilog tests/cases/macro_check.v
link_design macro_check

create_clock -name clk -period 889 [get_ports clk]
source $::env(SDC)

# The specification asks for 55 ps of setup and hold at every macro pin
foreach {pin check} {
  staging/wdata_in[0] {min hold}
  staging/wdata_in[0] {max setup}
  map/wdata_in[0]     {min hold}
  map/wdata_in[0]     {max setup}
} {
  lassign $check delay name
  sta::redirect_string_begin
  report_checks -path_delay $delay -to [get_pins $pin] -format full
  set text [sta::redirect_string_end]
  if {![regexp "(-?\[0-9.\]+)\\s+\[-0-9.\]+\\s+library $name time" $text -> value]} {
    puts "FAIL $pin: no library $name time in the report"
    set failed 1
    continue
  }
  set value [expr {abs($value)}]
  if {abs($value - 55.0) > 0.005} {
    puts "FAIL $pin: library $name time $value ps, 55 ps required"
    set failed 1
  } else {
    puts "PASS $pin: library $name time $value ps"
  }
}
puts [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
exit $failed
