# ----------------------------------------------------------------------------
# flat_timing_tight.tcl: partition budgets far below the constraints'
# ----------------------------------------------------------------------------

# A station flop's clock-to-output alone takes more than 20 ps.
set budget(func)  {0.0 20.0}
set budget(shift) {0.0 20.0}
