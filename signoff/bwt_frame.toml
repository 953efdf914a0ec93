# ----------------------------------------------------------------------------
# bwt_frame.toml: sign-off configuration of the frame partition
# ----------------------------------------------------------------------------

include = "signoff/bwt_frame.limits.toml"
design  = "designs/bwt_frame.json"

[files]
synth = "build/bwt_frame/synth.v"
odb   = "build/bwt_frame/final.odb"
gds   = "build/bwt_frame/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The passes' bucket-start macro is not in the frame, but the top's bench
# that tests the frame simulates the passes too.
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bwt_frame.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bwt_frame.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every port meets a station flop or a stream buffer of the top, and the
# period is split evenly between the two sides of the pin.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"
