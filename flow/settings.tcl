# ------------------------------------------------------------------
# settings.tcl
# Layout settings of santee_rx by flow stage
# ------------------------------------------------------------------

set design        santee_rx
set threads       4
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_shapes   {256x32 512x64 512x32 256x16 64x64}
set results       [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set netlist       [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/santee_rx.v"}]
set constraints_dir [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set utilization       0.53
set aspect_ratio      2.0

# Outline of release 1.1 (specification, section 9.2, from scripts/outline.py),
# fixed so that an ECO cannot move it: die, core origin and core in um
set die_size          {2766.96 1383.48}
set core_origin       {30.24 52.92}
set core_size         {2706.24 1277.64}
set site              CoreSite
set row_height        3.78
set site_width        0.48

# Area expected after the floorplan, over the synthesized cells with scan,
# for the predicted utilization only: port buffers, timing-driven placement
# and repair_design at placement (7.1% on the first placement of the full
# RTL), and hold and setup repair after the tree (3.5% on the routed layout
# of the first whole sign-off run). The tree is counted from its sinks.
set placement_growth  0.07
set timing_growth     0.035
set tree_fanout       8
set tree_buffer       sg13g2_buf_4

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Rows of the trial core, west to east: wrapper instance and x in um
set trial_core        {2640.0 1310.0}
set macro_rows {
    north  R0  {u_sb_p0_a 0 u_sb_p0_b 457 u_sb_p1_a 914 u_nm_p0 1371 u_rs_0 2195}
    south  MX  {u_sb_p1_b 0 u_sb_p2_a 457 u_sb_p2_b 914 u_nm_p1 1451 u_rs_1 2275}
    upper  MX  {u_nm_p2 802 u_di_p0 1626 u_di_p1 2083}
    lower  R0  {u_sv 1259 u_di_p2 2083}
}
set macro_masters {
    u_sb  RM_IHPSG13_1P_256x32_c2_bm_bist
    u_nm  RM_IHPSG13_1P_512x64_c2_bm_bist
    u_di  RM_IHPSG13_1P_512x32_c2_bm_bist
    u_rs  RM_IHPSG13_1P_256x16_c2_bm_bist
    u_sv  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_leaf        u_macro
set macro_channel     40.0
set pin_gap           {u_sb_p2_b u_nm_p1}
set island_gap        4.0
set macro_halo        10.0

# Soft blockages reach this far past the inner edge of a row channel
set channel_mouth     30.0

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_ns      Metal2
set pin_layer_ew      Metal3

# Share of the free west edge for each AFE phase, from the north
set afe_order         {afe0 afe1 afe2}

# South pins of the TAP, scan and core clock, centred on the die
set south_pins        {tck tms tdi trst_n tdo tdo_en scan_en test_mode scan_in[*] scan_out[*]}
set centre_pins       {clk rst_n}
set centre_span       40.0

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width        0.44
set bus_width         20.0
set bus_spacing       2.0
set bus_offset        2.0
set strap_tm1_width   2.2
set strap_tm1_pitch   75.6
set strap_m5_width    1.0
set strap_m5_pitch    98.28
set sram_m5_width     2.0
set sram_m5_pitch     40.0
set sram_halo         1.0
set tap_width         10.0
set tap_count         3
set tap_pin_length    10.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density     0.60
set place_seed        1
set min_route_layer   Metal2
set max_route_layer   Metal5

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains       8
set scan_masters {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_clock        clk
set unscanned_clock   tck
set scan_tile         100.0

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

set spare_cluster {
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_inv_1      2
    sg13g2_xor2_1     1
    sg13g2_mux2_1     1
    sg13g2_sdfrbpq_1  2
}
set spare_reach       150.0
set spare_pitch       200.0

# Clusters are placed after global placement to reach every cell by this
# much less than spare_reach, because repair and tree buffers added later
# land up to 11 um beyond the cells of that placement
set spare_margin      25.0
set tie_fanout        8
