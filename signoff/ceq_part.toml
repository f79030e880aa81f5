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
# Netlist structure
# ------------------------------------------------------------------------------

# Report kinds 1 to 3 leave bits 63:62 of a report word at zero, and the top
# does not carry them
[[allow]]
what   = "constant_output"
names  = ["rpt_data[62]", "rpt_data[63]"]
reason = "report kinds 1 to 3 leave bits 63:62 at zero; the top does not carry them"

# The partition has no reset synchronizer or test multiplexer, since its
# reset arrives registered from the top, whose synchronizers test_mode
# bypasses
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no logic that test mode changes; the pin is part of its scan interface"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "ceq_rotator_rom"
text   = ["default: quarter = 11'd0;"]
reason = "the table index is an 8-bit offset or 256 less that offset, so it never leaves 0 to 256"

[[coverage.exclude]]
module = "ceq_state"
text   = ["if (power_scaled > (2*W+2)'(65535)) begin"]
reason = "D is the difference of two W-bit estimates, so (D.i^2 + D.q^2) >>> (2W - 14) stays below 2^15 for every W and the clamp at 65535 cannot act"

[[coverage.exclude]]
module = "ceq_burst_fit"
text   = ["quotient > 16'd2047", "quotient > 16'd2048"]
reason = "Se is the sum of N phase errors from -128 to 127, so Se 2^4 / N lies from -2048 to 2032 and neither phase clamp can act"

[[coverage.exclude]]
module = "ceq_burst_fit"
text   = ["else if (overflow) begin"]
reason = "Serr is the sum of N error powers of at most 1023, so Serr 2^4 / N is at most 16,368 and the mer quotient never passes 16 bits"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The flow's deck leaves out spacing at edges of 36 nm or less, and on a
# large die it runs on a share of its windows. The own deck checks M1 to M3
# gaps at every edge length over the whole die.
[decks]
own = ["signoff/metal_spacing.drc"]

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
