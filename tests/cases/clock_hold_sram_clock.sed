# ----------------------------------------------------------------------------
# clock_hold_sram_clock.sed: frame netlist with one unclocked SRAM
# ----------------------------------------------------------------------------

# The first SRAM clock pin of the frame is tied low, so no clock reaches it.
0,/\.clk([^)]*)/s//.clk(1'b0)/
