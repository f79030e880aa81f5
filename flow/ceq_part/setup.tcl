# =============================================================================
# setup.tcl
# Partition outline, margins and flow settings
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The width is set by the bank row. The height holds the routed cells at 53%
# of the core less the macros: 8,508 um2 after routing on the first routed
# run, about 8,600 with the scan flops sized. It also puts the M6 tracks on
# the same grid when the partition is mirrored about the x axis in the top
# (0.064 um pitch, 0.016 um offset).
set die_width      168.000
set die_height     142.880
set core_margin      1.080

# M6 keep-out for the top's buses: a third of the 2,233 M6 tracks that the
# outline holds at the 0.064 um pitch, 745 tracks, in two bands. Only the
# power strap pair at the core's north edge lies in a band.
# The upper band covers 536 tracks from the outer (north) edge over the bank
# row and holds the FFT and LDPC pins. It stops 8.8 um above the row's lower
# edge, because the bank pins escape over the banks on M6 there; a band
# reaching past the row left the channels no horizontal track (GRT-0116,
# 116 overflows in the pin channels). The lower band holds the other
# tracks, those that the north strap pair takes included, in the middle of
# the logic, clear of every macro's pins. Both stop
# short of the west and east edges so that the pins there can be reached.
set band_height        34.304
set lower_band_y       64.736
set lower_band_height  14.272
set band_pin_room       3.000

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# State banks: four mirrored pairs along the north edge, pins facing the
# channel inside each pair. The channel holds about five hold buffers for
# each bank input and the pins' escape to the logic below.
set bank_master      fakeram_256x64
set bank_channel     7.500
set bank_gap         0.540
set bank_halo        1.080

# Maps and delay line at the west end, contexts at the east end, all with
# their pins facing the logic across a channel of their own
set map_master       fakeram7_256x32
set delay_master     fakeregfile_64x64
set context_master   fakeregfile_128x64
set end_channel      5.400
set end_halo         1.080

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_side   M6
set pin_layer_south  M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Straps are twice as dense over the logic as over the bank row
set strap_pitch_logic  2.700
set strap_pitch_banks  5.400

# The drop at an end macro lies in its M4 rails, from their middle to the
# nearest M5 strap, and in the V4 cuts there. Over those macros the straps are
# 0.216 wide, which takes a V4 bar of eight cuts where a 0.12 strap takes two
# cuts, and half the logic pitch apart, which halves the longest rail run to
# 0.675 um.
set strap_pitch_ends   1.350
set strap_width_ends   0.216

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
set place_density      0.60
set port_buffer_cell   BUFx2_ASAP7_75t_R
set hold_margin_ps     10
# Hold after extraction read up to 10.3 ps below the global-route estimate,
# on a scan hop into a gated clock (run R5). A margin of 15 ps at global
# route (run R6) cost 2,521 buffers and the utilization limit, so it keeps
# 10 ps, and the routed repair mends the last misses by slower flavors.
set groute_hold_margin_ps 10
# Extraction after detailed routing read 17 ps worse than the global-route
# estimate on the first routed run, so repair at global route keeps 10 ps
set setup_margin_ps    10
# The routed repair reads the same extraction rules as sign-off
set eco_setup_margin_ps 2
# The routed repair keeps 6 ps of hold, a margin for the chip's flat
# timing, which times the block on the top's clock and loads rather than on
# the block's own constraints
set eco_hold_margin_ps  6
# Slew after extraction read up to 28% above the global-route estimate on
# run R3, so the last slew repair aims 25% under the limit
set final_slew_margin_pct 25
