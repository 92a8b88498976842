# ============================================================================
# settings.tcl    Layout settings of the position-loop engine by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set site_name              CoreSite
set row_height             3.78
set site_width             0.48
set step_master            RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_master            RM_IHPSG13_1P_512x64_c2_bm_bist
set small_master           RM_IHPSG13_1P_64x64_c2_bm_bist
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
                            sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization     0.53
set aspect_ratio           4.0

# Fixed outline and core inset
set die_width              3704.4
set die_height             926.1
set core_margin_rows       1
set core_margin_sites      1

set macro_halo             4.8
set macro_back_gap         4.8
set column_min_width       40.0
set column_net_fanout      16

# Macros by instance name
set step_low_pattern       {u_receiver.u_step_lo.*}
set step_high_pattern      {u_receiver.u_step_hi.*}
set bank_pattern           {u_feedforward.g_bank\[([0-9]+)\]\.}
set gains_pattern          {u_pd.u_gains.*}
set state_pattern          {u_pd.u_state.*}

# Logic that sizes each column
set receiver_pattern       {u_receiver.*}
set lane_pattern           {u_feedforward.g_lane\[([0-9]+)\]\.}
set pd_pattern             {u_pd.*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical     {Metal2 Metal4}
set pin_layer_horizontal   Metal3
set west_ports             {clk rst_n ring_clk ring_rst_n cmd_valid cmd_last cmd_data* cmd_ready
                            ring_in_data* ring_in_frame test_mode scan_en scan_in* scan_out*}
set north_ports            {sense_valid sense_data* sense_tick}
set south_ports            {force_valid force_first force_data*}
set east_ports             {ring_out_data* ring_out_frame}

# Pins of the released outline, fixed from release 1.2 on
set released_pins          [file normalize $::env(FLOW_DIR)/../signoff/ple_outline_1_1.def]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width             0.44
set metal5_width           4.0
set metal5_pitch           37.8
set topmetal1_width        3.0
set topmetal1_pitch_max    34.0
set topmetal1_min_space    1.64
set tap_count              5

# A tap holds 15 TopVia2 cuts in one column along its strap, enough for the
# sizing bound's share of the busiest tap (specification 9.1).
set tap_length             30.0
set macro_min_cuts         48

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers          Metal1-TopMetal1
set clock_layers           Metal1-TopMetal1
set top_layer              TopMetal1

# Share of TopMetal1 withheld from signals, which then prefer Metal5 and below
set topmetal1_adjustment   0.7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_pairs {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_chain_count       8
set scan_balance           0.05
set scan_strip_width       30.0
set sync_first_stages      {*_reset.stage1* *_sync.stage1*}
set scan_out_clock         clk

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density          0.65
set place_seed             1

# ----------------------------------------------------------------------------
# Gate clones
# ----------------------------------------------------------------------------

# A gate whose registers spread wider than the reach is split into clones,
# one for each part of its registers, as derived in the specification.
set gate_clone_cell        sg13g2_slgcp_1
set gate_clone_reach       250.0
set gate_clone_least_sinks 8

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffer            sg13g2_buf_2
set hand_buffered_ports    {ring_clk test_mode scan_en}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set trunk_segments         2
set trunk_buffer           sg13g2_buf_16
set trunk_layer            Metal5
set clock_network_cells    {sg13g2_slgcp_1 sg13g2_mux2_2}
set cts_cluster_size       8
set cts_max_skew           0.3

# Slew that the tree builder aims at on the registers' clock pins: twice
# its own pace from the libraries, the aim that the constraints' clock
# slew limit would give it. The ECO stage then holds every clock pin to the
# limit less a tenth (specification, section 10.1).
set cts_register_slew      0.1672

# Inverters as well as buffers, because the 54 gated branches of release 1.2
# drew 1.15 mW more in scan shift from a tree of buffers alone than release
# 1.1's mostly inverting tree did
set cts_cells              {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set small_clock_buffer     sg13g2_buf_4
set hold_margin            0.1

# Setup slack that repair keeps in hand after the tree and on global routes.
# The estimates follow sign-off's slow extraction, and sign-off's bar is
# +0.45 ns (specification, section 11.2).
set setup_margin           0.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks withheld from global routing
set routing_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.7}
set antenna_diode          sg13g2_antennanp
set antenna_margin         30

# The routed repair extracts one nominal corner for every scene. Its
# margins are sign-off's bars plus the gap measured between that extraction
# and sign-off's scaled one (specification, section 11.2).
set eco_setup_margin       0.5
set eco_hold_margin        0.1

# Clock pins are held on the router's extraction to the clock slew limit
# less the specification's tenth, 207 ps, over the 1.056 by which sign-off's
# slow extraction read run 59's slowest tree pin above the router's (248.4
# against 235.2 ps).
set clock_slew_aim         0.196
set clock_repair_buffer    sg13g2_buf_8

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
