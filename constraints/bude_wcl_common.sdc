# ============================================================================
# bude_wcl_common.sdc
# Port drive, port load and on-chip variation for every mode
# ============================================================================

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The register files have only a typical view, so they carry twice the
# derate of the characterised cells: 10% on their arcs (-cell_delay) and
# 10% on their setup and hold checks (-cell_check), so that the 218 ps
# clock to output times as 240 ps and the 50 ps setup and hold as 55 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_*]
