# ============================================================================
# place.tcl
# Setup repair after placement, before legalization
# ============================================================================

# The stock flow repairs only slew and capacitance here and leaves setup to
# the clock tree step. Repairing setup now keeps the placement honest about
# the paths that the RTL must fix, and lets SLVT in only where it is needed.
#
# The clocks are still ideal here. After the tree, the paths of the bin
# state loop lost about 90 ps to the tree (run rtl2): some 20 ps of skew
# between its registers in groups 1 and 2, and about 45 ps of the 5% derate
# on the clock paths that two groups do not share, with hold buffers on top.
# Setup repair after the tree ran at a few endpoints a minute (run cts_d),
# so the margin is taken here, where repair is quick.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 80
