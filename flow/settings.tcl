# ==============================================================================
# settings.tcl : layout settings of both levels, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

set platform_dir        $::env(FLOW_HOME)/platforms/asap7
# FLOW_THREADS in the environment pins another count for a run
set thread_count        [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs           [list \
                          $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs           [list \
                          $platform_dir/lef/fakeram_256x64.lef \
                          $platform_dir/lef/fakeram_256x128.lef]

# Cell views by corner, every threshold voltage the netlists may use: slow
# SS 0.63 V 100 C, typical TT 0.7 V 25 C, fast FF 0.77 V 0 C
foreach {corner tag} {slow SS typical TT fast FF} {
  set corner_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend corner_libs($corner) \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
set slow_libs           $corner_libs(slow)

# The SRAM views are typical only, so every figure on their paths is an estimate
set sram_libs           [list \
                          $platform_dir/lib/NLDM/fakeram_256x64.lib \
                          $platform_dir/lib/NLDM/fakeram_256x128.lib]

set site                asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_R
set tracks_file         $platform_dir/openRoad/make_tracks.tcl
set rc_file             $platform_dir/setRC.tcl

# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# The top's hold repair may take the HB delay cells, which give about twice
# a BUFx2's delay for their area (HB4xp67 94 ps at SS in 0.102 um2, BUFx2
# 32 ps in 0.073 um2).  The other fractional sizes stay barred.
set top_dont_use_cells  {*x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HA*xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Floorplan, dnu_band
# ------------------------------------------------------------------------------

# At 153.648 x 126.112 um the partition holds 7,452 um2 of cells at 61.7%,
# sign-off's count, after the recovery pass (R24).  The width plus a 2 um
# channel stays 16 of the top's M7 strap pitches, and the height puts an M6
# track one pitch inside the north edge.  The top is 957.888 x 148.112 um (6.47:1).  62.0%
# needs 465 rows (126.752 um, the most that the top's die-area goal allows),
# and there the top's ECO left the record input 77 ps short of setup (R17).
set band_die_width      153.648
set band_die_height     126.112
set band_core_margin    0.54
set band_utilisation    62.0
set band_repair_margin  0.15

# Halos keep rows 2 um off each SRAM.  A row piece under 14 um gets no tap,
# so each channel is 14 um of rows plus two halos, rounded up to 20 um.
set band_sram_halo      2.0
set band_sram_channel   20.0

# int_a's lowest pin sits 0.06 um above its edge, too near an M4 obstruction
# of int_b abutting below
set band_sram_gap       0.2

set band_pin_layer      M6
set band_pin_pitch      0.64
set band_pin_length     0.128
set band_pin_inset      0.064
set band_port_buffer    BUFx2_ASAP7_75t_R
set band_signal_layers  M2-M6
set band_clock_layers   M4-M6

# Pins on the south edge, the rest on the north edge
set band_south_pins     {out_* stat_* scan_in* scan_out*}

# ------------------------------------------------------------------------------
# Floorplan, tonalite_dnu
# ------------------------------------------------------------------------------

# West to east: register region, six partitions with plain channels between
# them, east margin.  South to north: south strip, partitions, north strip.
# The partitions own M1 to M6, so the strips carry every long horizontal wire
# of the top.  318 nets cross the north strip at its centre, where 10 um gave
# about 400 horizontal tracks after the routing adjustments and overflowed
# global route; 16 um gives about 640.  The south strip's busiest cut holds
# 120 nets, which 6 um (about 240 tracks) carries.
set top_west_region     24.0
set top_channel         2.0
set top_east_margin     2.0
set top_north_strip     16.0
set top_south_strip     6.0
set top_band_count      6
set top_band_halo       1.0
set top_core_margin     0.54
set top_thread_count    $thread_count

set top_north_layer     M5
set top_south_layer     M5
set top_west_layer      M4
set top_pin_pitch       0.48
set top_signal_layers   M2-M7
set top_clock_layers    M4-M7

# Units held in the west region: register file, reset synchronizers (not the
# reset pipeline) and the clock muxes at the clock entry.  The crossing is left
# free, because its core side feeds the steering and aligner in the middle.
set top_west_cells      {u_reg_file* u_reset_sync.u_* u_*clock_mux* u_register_*}

# Pins on the west edge.  rec_* go north and pix_* south.
set top_west_pins       {reg_* clk_* rst_* test_mode scan_en scan_in* scan_out*}

# ------------------------------------------------------------------------------
# Scan, tonalite_dnu
# ------------------------------------------------------------------------------

# The top's own chains and their ports, in the order that the chains take
set top_scan_chains     {60 61 62 63}

# Shift phase by clock mux, as the RTL wires them: north strip a, south
# strip b, west logic and register domain c
set top_scan_phase_muxes {u_north_clock_mux.u_mux u_south_clock_mux.u_mux \
                          u_west_clock_mux.u_mux u_register_clock_mux.u_mux}
set top_scan_phases     {u_north_clock_mux.u_mux a u_south_clock_mux.u_mux b \
                         u_west_clock_mux.u_mux c u_register_clock_mux.u_mux c}

set top_scan_phase_limit 36.0
set top_scan_balance    5.0
set top_scan_column     5.0
set top_lockup_cell     DLLx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock trees and repair, tonalite_dnu
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is under half the
# platform's default for clocks
set top_clock_wire_layer        M5
set top_clock_root_cell         BUFx12f_ASAP7_75t_SL
set top_clock_cells             {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set top_clock_max_skew          30.0
set top_clock_cluster_size      20
set top_clock_cluster_diameter  40.0

# Trunks: a repeater chain along the north strip from each clock pin, a tap
# buffer at each partition's clock pin column, and delay cells ahead of the
# taps that bring every register and every partition's internal registers to
# one latency.  The strip muxes are copied at each column onto taps of the
# same trunks.  The register domain's muxes stay in the west region with
# clk_reg on a short tree of its own, and the core and shift clocks reach
# them through taps with the delay ahead of the muxes.
set top_trunk_sources           {clk_core clk_scan_a clk_scan_b clk_scan_c}
set top_local_sources           {clk_reg u_register_capture_mux.u_mux u_register_clock_mux.u_mux}
set top_column_muxes            {u_north_clock_mux.u_mux u_south_clock_mux.u_mux u_west_clock_mux.u_mux}
set top_register_mux_inputs     {u_register_capture_mux.u_mux/B1 u_register_clock_mux.u_mux/B1}
set top_centre_units           {u_record_input.* u_steering.*}
set top_trunk_cell              BUFx16f_ASAP7_75t_L
set top_tap_cell                BUFx12f_ASAP7_75t_L
set top_delay_cell              BUFx16f_ASAP7_75t_SL
set top_trunk_spacing           200.0
set top_trunk_layers            M6-M7
set top_trunk_rule              *2
set top_balance_rounds          4

# The ECO moves each tap's chain by whole cells toward one target, which it
# searches for up to 40 ps above the taps' mean
set top_balance_search          40
set top_balance_most_cells      25

# Mux copies whose tap branches from the chain of the partition tap in its
# column, for a longer common clock path with the partition
set top_shared_chain_muxes      {u_south_clock_mux.u_mux}

set top_repair_passes           10

# The last ECO pass takes SLVT cells back to LVT while setup through each
# keeps this much in every scene, which leaves room for the partition's
# views to move
set top_vt_setup_margin         25.0

set top_setup_margin            0.0
set top_hold_margin             6.0
set top_hold_repair_before_route 0
set top_hold_buffer_percent     20

# ------------------------------------------------------------------------------
# Routing, tonalite_dnu
# ------------------------------------------------------------------------------

# Global-route capacity kept back by layer, and the slack below which the
# flow stops before detailed routing
set top_layer_adjustments       {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set top_route_slack_gate        10.0
set top_reroute_rounds          3
set top_reroute_margin          0.1

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_distance        30.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows, under straps on M5 and M6.  M5 straps
# every 2.7 um keep the rails short under clusters of clock buffers, whose
# drop at 5.4 um reached 1.4% against the partition's 0.9%.
set rail_width          0.018
set m5_strap_width      0.12
set m5_strap_spacing    0.072
set m5_strap_pitch      2.7
set m5_strap_offset     0.300
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      5.4
set m6_strap_offset     0.513

# Top M7 straps stand 152 tracks apart, so that the partitions' pitch in the
# top (width plus channel, 2432 tracks) holds exactly 16 pairs and every
# partition sees them at the same place.  Its pins keep clear of them.  The
# offset counts from each partition's west edge.
set m7_strap_width      0.544
set m7_strap_spacing    0.256
set m7_strap_pitch      9.728
set m7_strap_offset     4.096
set m7_pin_clearance    0.2

# Top M8 and M9 straps, for supply only, at the 2 um maximum width and an
# eighth of the bump pitch apart, so that each 16 um pad covers three straps
# of its net.
# M9 has the sheet resistance of M7, so a bump's current spreads sideways in
# M8 and M9 together; at 1.6 um every 12.5 um the top dropped 5.2%.  Straps
# this long need 1 um apart.
set m8_strap_width      2.0
set m8_strap_spacing    1.0
set m8_strap_pitch      6.25
set m9_strap_width      2.0
set m9_strap_spacing    1.0
set m9_strap_pitch      6.25

# pdngen's own via arrays above M6 break the deck's cut spacing
set m6_m7_cut_pitch     {0.34 0.08}
set m8_m9_cut_pitch     0.114

# The platform gives M8 and M9 no resistance, so the extraction rules' go here
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# Bumps on a 50 um grid, VDD and VSS alternating, each fed over the M9 straps
# of its net under its 16 um pad
set bump_pitch          50.0
set bump_pad            16.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.68
set place_seed          1
set slew_margin         10
set cap_margin          10

# ------------------------------------------------------------------------------
# Scan, dnu_band
# ------------------------------------------------------------------------------

# Shift domains by the clock mux that feeds them.  The chain table of the
# partition's constraints says which chains hold which domain.
set band_scan_chains        10
set band_scan_resolver_mux  u_clock_mux_res.u_mux
set band_scan_rest_mux      u_clock_mux_ctl.u_mux
set band_scan_balance       5.0
set band_scan_column        5.0
set band_lockup_cell        DLLx1_ASAP7_75t_R
set sync_first_stages       {*first_stage*}

# ------------------------------------------------------------------------------
# Clock trees and repair, dnu_band
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is under half the
# platform's default for clocks
set band_clock_wire_layer   M5
# SLVT buffers and a skew limit of 30 ps took the tree's latency from 294-305
# to 229-249 ps at SS, which every port path of the top pays a tenth of
set band_clock_root_cell    BUFx12f_ASAP7_75t_SL
set band_clock_cells        {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set band_clock_sram_cell    BUFx8_ASAP7_75t_SL
set band_clock_max_skew     30.0

# Hold in the partition reads 4 to 6 ps better alone than in flat timing
set band_setup_margin       5.0
set band_hold_margin        6.0
set band_hold_area_limit    7.0

# ------------------------------------------------------------------------------
# Routing and finishing, dnu_band
# ------------------------------------------------------------------------------

# Global-route capacity kept back by layer, and the slack below which the
# flow stops before detailed routing
set band_layer_adjustments  {}
set band_route_slack_gate   -10.0
set band_fill_cells         {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L \
                             FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# ECO on the routed database, both levels
# ------------------------------------------------------------------------------

# Hold endpoints that repair leaves get up to four delay cells each, and only
# while their setup slack exceeds the margin by one cell's slow delay
set eco_delay_cell      BUFx2_ASAP7_75t_R
set eco_hold_steps      4
set eco_hold_step_delay 20.0

# The top pads its hold endpoints with HB1xp67 alone (44 ps at SS, 23 ps at
# FF in 0.058 um2).  Its hold repair padded ten cells an endpoint, 956 of
# them on lane output paths that met hold before the ECO (R9).
set top_eco_hold_repair  0
set top_eco_delay_cell   HB1xp67_ASAP7_75t_R
set top_eco_hold_steps   10
set top_eco_hold_step_delay 150.0
# The register port's input budget counts from a reference register without
# common-path credit, so its window between SS setup and FF hold is about 110
# ps of data at SS.  HB1xp67 delays 2.4 times as long at SS as at FF and
# BUFx2 in SLVT 2.0 times, and only the second fits the window.  Endpoints
# with under 150 ps of setup room are padded with it (19 ps at SS, 10 ps at
# FF).
set top_eco_small_cell   BUFx2_ASAP7_75t_SL
set top_eco_small_delay  19.0
set eco_route_retries   2
set eco_antenna_rounds  3

# ------------------------------------------------------------------------------
# Area and power recovery on the routed partition
# ------------------------------------------------------------------------------

# Recovery keeps 15 ps of setup at SS in the flow's timer before the new
# wires, which took 5 ps of it in a trial.  The timer read the partition 7 ps
# short of sign-off (R20).  HB1xp67 delays about 12 ps more
# than BUFx2 at SS in 0.058 um2 against 0.073.
set recover_setup_margin 15.0
set recover_pad_step     15.0
set recover_pad_cell     HB1xp67_ASAP7_75t_
