# ==============================================================================
# ceq_part.toml
# Partition sign-off configuration
# ==============================================================================

include = "signoff/ceq_part.limits.toml"
design  = "designs/ceq_part.json"

# The power run is the virus run. The sustained run's power, for the ratio,
# comes from the same configuration with -D power_test=test=sustained
# -D power_from=window_start_ns -D power_to=window_end_ns.
[vars]
power_test = "test=virus"
power_from = "virus_start_ns"
power_to   = "virus_end_ns"

[files]
synth = "build/ceq_part/synth.v"
odb   = "build/ceq_part/final.odb"
gds   = "build/ceq_part/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ceq_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ceq_part_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Both ends of a partition port are flops. The top takes 0.60 ns in
# functional mode, and 2.0 ns each way in shift, as its own ports do.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The virus run's window is printed by the testbench. Each macro counts its
# planned minimum (1.5 mW single-port, 3 mW two-port) on top of its Liberty.
[power]
mode     = "func"
workload = "$power_test"
from_ns  = "$power_from"
to_ns    = "$power_to"

[power.macro_mw]
fakeram_256x64     = 1.5
fakeram7_256x32    = 1.5
fakeregfile_64x64  = 3.0
fakeregfile_128x64 = 3.0
