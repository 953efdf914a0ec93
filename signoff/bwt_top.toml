# ----------------------------------------------------------------------------
# bwt_top.toml: sign-off configuration of the engine top level
# ----------------------------------------------------------------------------

include = ["signoff/bwt_top.limits.toml", "signoff/bwt_top.bumps.toml"]
design  = "designs/bwt_top.json"
patience = 4

[files]
synth = "build/bwt_top/synth.v"
odb   = "build/bwt_top/final.odb"
gds   = "build/bwt_top/final.gds"

# ============================================================================
# Partitions and macros
# ============================================================================

[[macro]]
name = "bwt_pass"
lef  = "build/bwt_pass/bwt_pass.lef"
gds  = "build/bwt_pass/final.gds"
lib  = { slow = "build/bwt_pass/bwt_pass_slow.lib", typical = "build/bwt_pass/bwt_pass_typical.lib", fast = "build/bwt_pass/bwt_pass_fast.lib" }

[[macro]]
name = "bwt_frame"
lef  = "build/bwt_frame/bwt_frame.lef"
gds  = "build/bwt_frame/final.gds"
lib  = { slow = "build/bwt_frame/bwt_frame_slow.lib", typical = "build/bwt_frame/bwt_frame_typical.lib", fast = "build/bwt_frame/bwt_frame_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bwt_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bwt_top.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The scan ports are idle in functional mode, where a short budget keeps them
# timed. Shift mode holds them to the tester's 4 ns.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's flops into the chains after placement"

[[allow]]
what   = "latch"
names  = ["*u_lockup*"]
reason = "lockup latches join the scan chains at every partition boundary and at the end of chain 8"

# ============================================================================
# Crossings
# ============================================================================

# Synthesis flattens the register port and file, so each source is named as
# in the netlist.

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func", "shift"]
reason = "each raw reset is sampled by a two-flop synchronizer in each domain that uses it, in functional mode and in the capture cycle of a scan test alike"

[[crossing]]
scheme = "synchroniser"
from   = ["request_level"]
reason = "request level of the four-phase handshake, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge_level"]
reason = "acknowledge level of the four-phase handshake, into the register port's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["request_write", "request_address", "request_data"]
reason = "request fields held from capture until the acknowledge returns, read by the core only after the request level"

[[crossing]]
scheme = "qualified"
from   = ["response_data"]
reason = "read data held by the core from the acknowledge until the request level falls, captured after the acknowledge level"

# ============================================================================
# Goals
# ============================================================================

# The paced run sends one ingest beat every 10 cycles, as the host link
# shares its bandwidth among sixteen engines.
[[goal]]
figure = "bench_paced_block_cycles"
max    = 1300
