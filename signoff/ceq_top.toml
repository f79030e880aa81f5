# ==============================================================================
# ceq_top.toml
# Top-level sign-off configuration
# ==============================================================================

include = ["signoff/ceq_top.limits.toml", "signoff/ceq_top_bumps.toml"]
design  = "designs/ceq_top.json"

# The power run is the virus run. The sustained run's power, for the ratio,
# comes from the same configuration with -D power_test=test=sustained
# -D power_from=window_start_ns -D power_to=window_end_ns.
[vars]
power_test = "test=virus"
power_from = "virus_start_ns"
power_to   = "virus_end_ns"

[files]
synth = "build/ceq_top/synth.v"
odb   = "build/ceq_top/final.odb"
gds   = "build/ceq_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ceq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ceq_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The specification gives scan ports budgets in shift mode only. In functional
# mode they keep those of the core's die-edge ports.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.420]

# ------------------------------------------------------------------------------
# Partition and macros
# ------------------------------------------------------------------------------

[[macro]]
name = "ceq_part"
lef  = "build/ceq_part/abstract/ceq_part.lef"
gds  = "build/ceq_part/final.gds"
lib  = { slow = "build/ceq_part/abstract/ceq_part_SS.lib", typical = "build/ceq_part/abstract/ceq_part_TT.lib", fast = "build/ceq_part/abstract/ceq_part_FF.lib" }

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

# Headers (8'hA1) and abort beats (8'hAB) have bit 62 low, and the spine
# drops bits 63:62 of the report words
[[allow]]
what   = "constant_output"
names  = ["mac_out_tkeep", "mac_out_tdata[62]"]
reason = "tkeep is 8'hFF on every outbound beat, and headers, report words and abort beats all leave bit 62 at zero (Parisite-CEQ channel estimator and equalizer, sections 4.2 Outbound packets, 4.4 AXI4-Stream rules at the MAC and 8.3 Report words)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The reset pins in functional mode. Shift mode holds them at 1 by case
# analysis, so they make no crossing there.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_hold_n", "u_reset.fabric_hold_n"]
reason = "each domain's reset state seen in the other"

# CDC FIFO pointers. Synthesis names each write pointer's Gray flops after
# the synchronizer input (u_wr_to_rd.d), and keeps the read pointer's top
# Gray bit in rd_binary[4], which always equals it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_inbound_fifo.u_wr_to_rd.d", "u_inbound_fifo.rd_gray", "u_inbound_fifo.rd_binary[4]",
          "u_outbound_fifo.u_wr_to_rd.d", "u_outbound_fifo.rd_gray", "u_outbound_fifo.rd_binary[4]"]
reason = "registered Gray pointers that change one bit for each word; a side clears its pointer only while it sees the other side stopped"

# CDC FIFO run flags. The netlist names three of them after the top's nets
# (in_wr_running is the inbound writer's, out_wr_running and out_rd_running
# the outbound FIFO's).
[[crossing]]
scheme = "synchroniser"
from   = ["in_wr_running", "u_inbound_fifo.rd_run", "out_wr_running", "out_rd_running"]
reason = "registered levels that change only when a side stops or restarts, and a restart waits for the other side's flag and zero pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_inbound_fifo.g_entry*", "u_outbound_fifo.g_entry*"]
reason = "FIFO words, loaded only once the synchronized write pointer has passed them"

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

# The run in test_mode holds test_mode at 1 throughout, so it stands apart
# from the functional runs, which fill the bench's twelve
[[extra_bench]]
top      = "ceq_top_tb"
files    = ["tb/macros/ICGx1_ASAP7_75t_R.sv", "tb/macros/fakeram7_256x32.sv", "tb/macros/fakeram_256x64.sv",
            "tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeregfile_64x64.sv", "tb/ceq_tb_pkg.sv",
            "tb/axis_checker.sv", "tb/ceq_top_tb.sv"]
plusargs = ["+test=test_mode"]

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

# Each partition counts with its own run's power. The bumps are the grid's
# only sources.
[power]
mode     = "func"
workload = "$power_test"
from_ns  = "$power_from"
to_ns    = "$power_to"
