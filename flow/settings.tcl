# GENERAL
set design fqv_slice
set thread_count 8
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set setup_first_bar {}                 ;# masters that setup repair's first pass may not take, such as *_ASAP7_75t_SL
set hold_delay_cells {}                ;# delay cells that hold repair may take despite dont_use, such as HB4xp67_ASAP7_75t_R

# FLOORPLAN
set site_name asap7sc7p5t
set utilization 0.48                    ;# cells and macros over the core, at the freeze
set placed_utilization_max 0.56         ;# after scan twins, taps and repair
set core_width 558.252                  ;# frozen outline, derived in doc/plan.rst
set core_height 111.780
set core_margin 4.32                    ;# 16 rows and 80 sites, so macro pins stay on M4 tracks
set macro_channel 12.0                  ;# pin side to pin side
set macro_gap 0.56                      ;# back to back
set macro_halo 1.08
set channel_density 50                  ;# percent, room for hold buffers

# Macros from west to east: instance pattern and orientation. The west
# group is packed from the west core edge and the east group from the east
# edge, so the engine takes whatever width the sizing gives.
set macros_west {
    {u_slot0?u_sram_lo?u_macro          MY}
    {u_slot0?u_sram_hi?u_macro          R0}
    {u_slot1?u_sram_lo?u_macro          MY}
    {u_slot1?u_sram_hi?u_macro          R0}
    {u_compare?u_roots_lo?u_macro       MY}
    {u_compare?u_roots_hi?u_macro       R0}
    {u_scheduler?u_digest_west?u_macro  MY}
}
set macros_east {
    {u_scheduler?u_digest_east?u_macro  R0}
    {u_fold?u_challenge?u_macro         MY}
    {u_ingest?*u_descriptors?u_macro    R0}
    {u_slot2?u_sram_lo?u_macro          MY}
    {u_slot2?u_sram_hi?u_macro          R0}
    {u_slot3?u_sram_lo?u_macro          MY}
    {u_slot3?u_sram_hi?u_macro          R0}
}

# Channels between facing macros and the cells that own them
set channels {
    {u_slot0?u_sram_lo?u_macro     u_slot0?u_sram_hi?u_macro      u_slot0?*}
    {u_slot1?u_sram_lo?u_macro     u_slot1?u_sram_hi?u_macro      u_slot1?*}
    {u_compare?u_roots_lo?u_macro  u_compare?u_roots_hi?u_macro   u_compare?*}
    {u_fold?u_challenge?u_macro    u_ingest?*u_descriptors?u_macro {u_fold?* u_ingest?*}}
    {u_slot2?u_sram_lo?u_macro     u_slot2?u_sram_hi?u_macro      u_slot2?*}
    {u_slot3?u_sram_lo?u_macro     u_slot3?u_sram_hi?u_macro      u_slot3?*}
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                     ;# against the kit's 30 um rule

# PINS
set pin_layer M5
set pin_pitch 0.576                     ;# 12 M5 tracks

# POWER
set feed_layer M7
set rail_width 0.018
set m5_width 0.216
set m5_pitch 4.32
set m6_width 0.544
set m6_band_width 0.288                 ;# thin straps in the north bus band
set m6_pitch 2.72
set m7_width 0.544
set m7_pitch 2.4
set feed_pitch 40.0
set feed_offset 20.0
set feed_clearance 2.0                  ;# keeps continuous M7 straps off the feed columns
set feed_length 30.0
set v6_cut_pitch 0.078                  ;# V6 cuts 46 nm apart, the deck wants 45

# PLACEMENT
set place_density 0.45
set place_keep_resize {}                ;# overflow below which timing-driven placement keeps its repair; empty for the placer's own
set lane_pattern u_engine?*u_lane?*
set lane_padding 2                      ;# sites on each side
set linear_adder_pattern u_engine?_*    ;# the linear layer's unnamed cells
set linear_adder_masters FAx1_*
set linear_padding 1                    ;# sites on each side
set band_macro_height 60.0              ;# um, macros with a bus band above them
set band_density 25                     ;# percent
set edge_strip_width 2.16               ;# um beyond the halo, about four gcells
set edge_strip_density 40               ;# percent
set spare_pitch {24.0 28.0}             ;# um, lattice over the core
set spare_control {u_apb?* u_cdc?* u_ingest?* u_scheduler?* u_compare?* u_fold?*}
set spare_arrays {u_engine?*}
set spare_min_cells 40                  ;# control cells in a window that takes a cluster
set spare_array_ratio 4                 ;# array cells per control cell above which a window takes none
set spare_dense_cells 300               ;# control cells in a window that takes two clusters
set spare_reach 30.0                    ;# um, Manhattan, from a control register to its nearest cluster
set spare_vt R
set spare_tie TIELOx1
set spare_flop SDFHx1
set spare_registers 2                   ;# clk, in every cluster
set spare_apb_registers 4               ;# pclk, in the APB cluster
set spare_gates {INVx1 2 AO32x1 2 AND2x2 1 OR2x2 1 NAND2x1 1 NOR2x1 1 OAI22x1 1 AO21x1 1 XOR2x2 1 AND3x1 1}
set spare_buffers {BUFx2 1 BUFx4 1}
set spare_pwdata_gate AO32x1
set spare_pwdata_pin A1
set spare_port_buffer BUFx2             ;# at each write-data pin, ahead of its spare gate
set scan_chains_clk 7
set scan_column_width 3.0
set scan_sync_pattern *meta_q*
set scan_leaf_fanout 16
set scan_leaf_tile 8.0                  ;# um, leaf tiles of the scan_en tree
set scan_tree_fanout 8
set scan_leaf_buffer BUFx4_ASAP7_75t_R
set scan_tree_buffer BUFx12f_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_lockup_master DLLx1_ASAP7_75t_R   ;# open while its clock is low, where a chain passes from one clock head to another
set scan_tap_regions 16                 ;# the ungated registers' heads: the trunk's taps along the strip

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set layer_adjustments {M2-M4 0.2 M5-M7 0.1}
set route_setup_margin 40.0             ;# ps at SS, on the router's estimate
set route_hold_margin 5.0               ;# ps, at FF
set route_threads 8
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}   ;# ohms a cut, the kit's
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every Vt, so each implant has a filler

# ECO
set eco_setup_margin 0.0
set eco_hold_margin 3.0                ;# ps, port budgets read up to 2 ps apart with two corners loaded, and 1 ps kept in hand
set eco_rounds 3                        ;# repair rounds of one ECO stage, each read again on its own extracted wires
set vt_swap_margin 50.0                 ;# ps at SS that a cell's worst path keeps after it moves one threshold up
set vt_swap_bulk 150.0                  ;# ps over the margin from which moves go in at once and are checked after
set vt_swap_keep {TIE* FILLER* DECAP* TAPCELL* *HB* scan_en_* scan_out_buffer* spare_* pwdata_buffer*}   ;# masters and names that keep their threshold

# CLOCKS
set cts_threads 4
set cts_corners {ss}                    ;# FF hold repair needs 7,500 buffers, over the cell ceiling
set cts_library_tags {ss _SS_ ff _FF_}
set trunk_levels 4                      ;# 2^4 taps along the strip
set gate_level 3                        ;# trunk level whose nets feed the clock gates, one above the taps
set gate_master ICGx4_ASAP7_75t_SL      ;# the gates' cell in the layout; the RTL instantiates the smallest
set trunk_height 0.85                   ;# share of the core height, above the tall macros
set trunk_buffer BUFx12f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_buffer BUFx4_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 20.0                     ;# ps, first guess for one delay buffer at SS, measured on each pass
set sink_slew_max 60                    ;# ps at SS, the leaves aim at 4/5 of it
set leaf_reach 15.0                     ;# um from a leaf buffer to the middle of its registers
set lift_gap 20.0                       ;# ps by which a head leads the rest before it moves up
set far_reach 30.0                      ;# um from a leaf buffer beyond which registers get their own
set balance_passes 3
set share_delays 1                      ;# heads on one net share their common delay buffers
set balance_tolerance 5.0               ;# ps
set leaf_tolerance 20.0                 ;# ps
set sram_delay_guess 130.0               ;# ps from the source net to an SRAM clock pin, buffer and gate
set sram_reach 60.0                     ;# um from an SRAM clock pin to its source net
set sram_lead 0.0                       ;# ps at SS by which an SRAM clock pin leads the register target
set port_offset_max 30.0                ;# ps from the mean arrival
set hold_margin 5                       ;# stands in for the fast corner, which is not loaded
