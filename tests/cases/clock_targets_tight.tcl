# ----------------------------------------------------------------------------
# clock_targets_tight.tcl: clock limits far below the specification's
# ----------------------------------------------------------------------------

# No routed tree meets these, so every clock limit fails.
set limit(insertion)      300.0
set limit(partition_skew)  10.0
set limit(flat_skew)       20.0
set limit(hold_share)       1.0
set limit(slvt_share)       1.0
