# ============================================================================
# bude_wcl_shift.sdc
# Shift mode: four staggered scan clocks, port budgets, reset
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks scan_clk0 to scan_clk3
# ----------------------------------------------------------------------------
# The four shift groups run on one 4 ns period with rising edges 1 ns apart,
# so every path between groups keeps at least 1 ns of setup and of hold.
create_clock -name scan_clk0 -period 4000 -waveform {0 2000}    [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000 -waveform {1000 3000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000 -waveform {2000 4000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000 -waveform {3000 5000} [get_ports scan_clk3]
set_clock_uncertainty -setup 25 [get_clocks scan_clk*]
set_clock_uncertainty -hold  8  [get_clocks scan_clk*]

# Shift mode holds the scan enable high, which selects the scan clocks at the
# group clock muxes and the scan inputs at every register.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bude_wcl_common.sdc]

# Port budgets count from the mean clock arrival at the registers. The
# registers behind an edge's ports lie in two groups, and a group's scan clock
# rises 1 ns after its western neighbour's, so a port path between the edge's
# clock and the next group's has 1 ns in all. The outside and the block take
# half of it each: 500 ps of external delay.
source /opt/signoff/sdc.tcl

# West edge, ingress and origin: their registers lie in the westmost group
set west_group [at_mean_arrival scan_clk0]
set west_inputs [get_ports {ingress_valid ingress_config ingress_half ingress_slot* ingress_active* ingress_key* ingress_handle*}]
set west_outputs [get_ports {ingress_ready origin_valid origin_mask* origin_tag*}]
set_input_delay  {*}$west_group -max 500  $west_inputs
set_input_delay  {*}$west_group -min 0    $west_inputs
set_output_delay {*}$west_group -max 500  $west_outputs
set_output_delay {*}$west_group -min 0    $west_outputs

# East edge, launch and completion: their registers lie in the eastmost group
set east_group [at_mean_arrival scan_clk3]
set east_inputs [get_ports {completion_valid completion_id* completion_mask* completion_last}]
set east_outputs [get_ports {launch_valid launch_half launch_id* launch_key* launch_active* launch_handle*}]
set_input_delay  {*}$east_group -max 500  $east_inputs
set_input_delay  {*}$east_group -min 0    $east_inputs
set_output_delay {*}$east_group -max 500  $east_outputs
set_output_delay {*}$east_group -min 0    $east_outputs

# North edge, reset
# rst_n is asynchronous at the pin and only reaches the reset synchronizer.
# Its input delay gives the path a start, and the bound below replaces the
# clock's own check: a quarter of the shift period from the pin, without hold.
set_input_delay -clock scan_clk0 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage absorbs any arrival, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]
