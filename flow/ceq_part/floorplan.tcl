# =============================================================================
# floorplan.tcl
# Partition outline, macros, pins, taps and power grid
# =============================================================================

source flow/lib/session.tcl
source flow/lib/floorplan.tcl
source flow/ceq_part/setup.tcl

read_views
read_verilog $out/synth.v
link_design ceq_part
read_constraints constraints/ceq_part_func.sdc
set_parasitic_estimates
check_constrained

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set core    [[ord::get_db_block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# -----------------------------------------------------------------------------
# State banks
# -----------------------------------------------------------------------------

# Pair k holds banks 2k (mirrored, pins east) and 2k+1 (pins west)
set banks [macros_of $bank_master]
expect_count $banks 8 "state banks"
lassign [master_size $bank_master] bank_width bank_height

set bank_step  [snap [expr {2 * $bank_width + $bank_channel + $bank_gap}] 0.054 ceil]
set bank_span  [snap [expr {$bank_width + $bank_channel}] 0.054 ceil]
set row_width  [expr {3 * $bank_step + $bank_span + $bank_width}]
set row_x      [snap [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}] 0.054 ceil]
set bank_y     [snap [expr {$core_y1 - $bank_height}] 0.048 floor]

# The placer keeps logic out of the pin channels, which stay free for the
# pins' escape and for the hold buffers that repair adds later
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_x + $pair * $bank_step}]
    place_fixed [lindex $banks [expr {2 * $pair}]] $x $bank_y MY
    place_fixed [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_span}] $bank_y R0
    set channel [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round(($x + $bank_width) * $dbu)}] [expr {round($bank_y * $dbu)}] \
        [expr {round(($x + $bank_span) * $dbu)}] [expr {round($core_y1 * $dbu)}]]
    $channel setSoft
}

# The FFT and LDPC pins lie beside the end banks, so their buffers and hold
# buffers go below those banks. On R14 the placer filled that space, hold
# repair put the FFT inputs' buffers in the channel of banks 0 and 1, and
# the FFT nets overflowed M4 there (GRT-0116).
set port_room 4.320
foreach x_range [list [list $core_x0 [expr {$row_x + $bank_width}]] \
                      [list [expr {$row_x + 3 * $bank_step + $bank_span}] $core_x1]] {
    lassign $x_range x0 x1
    set room [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round(($bank_y - $bank_halo - $port_room) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($bank_y - $bank_halo) * $dbu)}]]
    $room setSoft
}

# -----------------------------------------------------------------------------
# West and east ends
# -----------------------------------------------------------------------------

# West: map 0, map 1, delay line, each with its pins east
set west [concat [macros_of $map_master] [macros_of $delay_master]]
expect_count $west 3 "maps and delay line"
set end_y [snap $core_y0 0.048 ceil]
set x     [snap $core_x0 0.054 ceil]
foreach inst $west {
    place_fixed $inst $x $end_y MY
    set x [snap [expr {$x + [um [[$inst getMaster] getWidth]] + $end_channel}] 0.054 ceil]
}

# East: contexts A and B, pins west
set contexts [macros_of $context_master]
expect_count $contexts 2 "context macros"
lassign [master_size $context_master] context_width
set x [snap [expr {$core_x1 - $context_width}] 0.054 floor]
foreach inst [lreverse $contexts] {
    place_fixed $inst $x $end_y R0
    set x [snap [expr {$x - $context_width - $end_channel}] 0.054 floor]
}

check_macros

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Clock at the centre of the south edge, on the M5 track nearest the centre
set clock_x [nearest_track_x $pin_layer_south [expr {$die_width / 2}]]
place_pin -pin_name core_clk -layer $pin_layer_south \
    -location [list $clock_x 0.240] -pin_size {0.024 0.480}

set band_bottom [expr {$die_height - $band_height + 1}]
set band_top    [expr {$die_height - 1}]

set fft_pins  [concat [port_bits fft_data*] fft_valid]
set ldpc_pins [concat [port_bits ldpc_data*] ldpc_valid]
set_io_pin_constraint -pin_names $fft_pins  -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $ldpc_pins -region right:$band_bottom-$band_top
set_io_pin_constraint -group -order -pin_names $fft_pins
set_io_pin_constraint -group -order -pin_names $ldpc_pins

# Configuration west of the clock, reports east of it, test beside it
set middle [expr {$die_width / 2}]
set south_west [concat cfg_valid [port_bits cfg_addr*] [port_bits cfg_data*]]
set south_east [concat rpt_valid [port_bits rpt_data*] rpt_credit]
set south_test [concat core_rst_n test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
set_io_pin_constraint -pin_names $south_west \
    -region bottom:[expr {$middle - 60}]-[expr {$middle - 8}]
set_io_pin_constraint -pin_names $south_east \
    -region bottom:[expr {$middle + 8}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names $south_test \
    -region bottom:[expr {$middle - 7}]-[expr {$middle + 7}]
set_io_pin_constraint -group -order -pin_names $south_west
set_io_pin_constraint -group -order -pin_names $south_east

# The clock pin keeps a micron of free edge on each side, since its end
# of line rule reaches the next pin (DRT Lef58EolKeepOut with scan_en)
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -min_distance 2 \
    -min_distance_in_tracks -exclude bottom:[expr {$middle - 1}]-[expr {$middle + 1}]

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

source flow/ceq_part/pdn.tcl
check_supplies

# -----------------------------------------------------------------------------
# Top's band
# -----------------------------------------------------------------------------

# No partition signal wire on M6 in the top's two bands, which the grid
# keeps free of its straps as well
set m6 [[ord::get_db_tech] findLayer M6]
foreach {band_y0 band_y1} [list [expr {$die_height - $band_height}] $die_height \
                               $lower_band_y [expr {$lower_band_y + $lower_band_height}]] {
    set band [odb::dbObstruction_create [ord::get_db_block] $m6 \
        [expr {round($band_pin_room * $dbu)}] [expr {round($band_y0 * $dbu)}] \
        [expr {round(($die_width - $band_pin_room) * $dbu)}] [expr {round($band_y1 * $dbu)}]]
    $band setExceptPGNetsObstruction
}

save_stage floorplan
report_stage floorplan
