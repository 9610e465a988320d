# ------------------------------------------------------------------------------
# settings.tcl  Layout settings by stage
# ------------------------------------------------------------------------------
# Plain 'set NAME VALUE' lines only: the Python scripts of the flow read
# this file too.

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set design              leros_ime
set kit                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform            $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef            $platform/lef/sg13g2_tech.lef
set cell_lef            $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lef           $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
set cell_lib_slow       $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_lib_slow      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set cell_lib_fast       $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lib_fast      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
set cell_lib_typ        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_typ       $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
set cell_gds            $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds           $kit/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
set stream_tech         $platform/sg13g2.lyt
set stream_map          $platform/sg13g2.map
set rc_settings         $platform/setRC.tcl
set rcx_rules           $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cut resistances of the technology LEF in ohms. The platform's RC settings
# lower them for estimates, and extraction must see the kit's values.
set via_resistance {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}
set site                CoreSite
set site_width          0.48
set row_height          3.78
set dont_use            {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*}
set threads             4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Release 2.1's scan netlist started at 51.2% of the release 2.0 core
# (2616.48 x 1636.74 um), below the band, so the core shrank at the same
# ratio until it started at 53%. The netlist must start within half a point
# of the target utilization on it.
set core_width          2574.24
set core_height         1610.28
set utilization         0.53
set utilization_margin  0.005
# At 1 a scan netlist that starts below the band shrinks the core at the
# kept ratio until it starts at the target, and the supply trunks keep their
# shares of the core width. The chip must then move its taps to match.
set outline_fit         0
# The macros block Metal1 to Metal4, so vertical wires between channels run
# only in the die margin west of the columns and in the gap between them.
# Both are sized for the reference stream, which feeds two channels.
set die_margin_x        40.32
set die_margin_y        7.56
set macro_master        RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_rows          7
set column_gap          24.0
set back_gap            3.78
set macro_halo          4.8

# Macros facing each channel, top channel first. Each channel takes its
# macros in name order: upper row west, upper row east, lower row west,
# lower row east. The top channel has only the row below it.
set channel_macros {
    {u_nv_*/*}
    {u_win_[0246]/*}
    {u_win_[1357]/*}
    {u_cur_*/*}
}

# Down each column the rows alternate, so that pin edges face a channel
set row_orientations    {MX R0 MX R0 MX R0 MX}

# ------------------------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------------------------
set track_pitch_x       0.48
set track_pitch_y       0.42
set signal_layers       {Metal1 Metal5}
# Trunks stay on the two upper layers, so that a trunk changes layer with one
# via and needs no patch of default width between
set trunk_layers        {Metal4 Metal5}
set supply_top_layer    TopMetal1

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_h         Metal3
set pin_layer_v         Metal4
set pin_pitch_min       0.96

# Edge, span and ports of each group. A span is 'channel N' (west edge, the
# mouth of channel N counted from the top, 0 being the top channel), or
# 'logic FROM TO' (share of the logic region's extent along that edge).
set pin_groups {
    west   {channel 1}        {ref_tdata[31:0] ref_tvalid ref_tlast ref_tuser ref_tready}
    west   {channel 2}        {ref_tdata[63:32]}
    west   {channel 3}        {cur_*}
    east   {logic 0.55 0.95}  {fv_*}
    east   {logic 0.05 0.50}  {res_*}
    north  {logic 0.04 0.76}  {axil_*}
    north  {logic 0.82 0.96}  {tck tms tdi tdo trst_n}
    south  {logic 0.02 0.42}  {scan_in[7:0] scan_out[7:0]}
    south  {logic 0.44 0.56}  {rst_n test_mode clk scan_en}
    south  {logic 0.58 0.98}  {scan_in[15:8] scan_out[15:8]}
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# TopMetal1 trunk width. The tech LEF gives TopMetal1 a DCCURRENTDENSITY of
# 15 mA/um, 9 mA/um at the 60% derate. A tap is sized for 40 mA at 150 MHz,
# so a trunk fed from one end needs 4.4 um. The trunk is made 6 um, which
# holds 54 mA and keeps its own IR drop small.
set trunk_width         6.0
set trunk_spacing       4.0
# Centres of the VSS trunks from the die origin, where the chip's TopMetal2
# feeds them. Each VDD trunk lies trunk_width + trunk_spacing further east.
# They keep their shares of the core width (0.1636, 0.4969 and 0.8303 from
# the core's west edge) so that they stay between the TopMetal1 straps, whose
# pitch follows the core width. Each landing's TopVia1 array is checked
# against the macro's Via4 hookups by the grid script and the supply EM check.
set tap_x               {461.49 1319.57 2177.65}
set strap_width         2.2
set strap_spacing       2.2
# At 24 straps the Metal1 rails between them made the static drop 1.67% of
# VDD at the peak workload, over the limit of 1.6%. 36 straps gave 1.43%.
# At 150 MHz the Metal1 rail beside a clock buffer of drive 16 carried 72% of
# its limit between stacks 72.7 um apart, so 48 straps (54.5 um) shorten
# every rail span by a quarter.
set strap_count         48
set rail_width          0.44
# Metal5 straps of the core grid lie between two rails. Over a rail they made
# pdngen drop the stacks from the rails to TopMetal1 (PDN-0179), and the width
# leaves the Metal5 pads of those stacks their spacing. The rails share the
# lateral current with these straps, and at a pitch of 37.8 or 26.46 um they
# still took 64 to 71% of DCCURRENTDENSITY beside the south taps and at the
# mouth of channel 3.
set core_m5_width       2.6
set core_m5_pitch       18.9
# 4.2 um gives the Via4 hookup onto a 4.42 um macro pin 9 rows of 9 cuts,
# 81 in place of 72, for 12.5% more current. A 4.8 um strap with 10 rows
# failed the supply EM check's hookup bound, because the IR run then gives
# each array five Metal5 nodes and the bound counts the rows between them.
set macro_m5_width      4.2
set macro_m5_pitch      15.12
set tap_length          10.0

# Metal5 landing under each trunk end. 9 um holds 10 rows of 6 TopVia1 cuts,
# 50 mA at 60% of the limit, and stays under the 10 um of the wide-metal
# spacing rule.
set landing_width       9.0
set landing_clearance   0.6
set landing_min_cuts    48

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains         16
set scan_swap           {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_exclude        {u_tap/*}
set scan_sync_first     {*/meta_q*}
# No chain starts or ends on a register that the tree clocks away from the
# mean: the collar read registers hang two buffers late, and the lite clock
# divider leads by divider_lead
set scan_end_exclude    {u_collar_*/read_q* u_clock_reset/divide_q*}
set scan_enable_port    scan_en

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# One cluster mix, as name, master and count. Every spare_gate_every-th
# cluster adds a clock gate. The tie-low cell holds every spare input of its
# cluster and the flops' RESET_B, and the tie-high cell is left for a fix.
set spare_mix {
    nand2  sg13g2_nand2_1     2
    nor2   sg13g2_nor2_1      2
    inv    sg13g2_inv_1       2
    and2   sg13g2_and2_1      1
    or2    sg13g2_or2_1       1
    xor2   sg13g2_xor2_1      1
    mux2   sg13g2_mux2_1      1
    a21oi  sg13g2_a21oi_1     1
    o21ai  sg13g2_o21ai_1     1
    nand3  sg13g2_nand3_1     1
    buf    sg13g2_buf_4       1
    dff    sg13g2_sdfrbpq_1   2
    diode  sg13g2_antennanp   2
    tiehi  sg13g2_tiehi       1
}
set spare_tie           sg13g2_tielo
set spare_clock_net     clk
set spare_gate          sg13g2_slgcp_1
set spare_gate_every    4

# Grid of clusters: columns by rows over the east region, and columns along
# the middle of each macro channel. The east grid keeps spare_clearance um
# from the macro halos, and the channel grid stays on the channel's middle
# rows, because the capture registers sit within capture_reach of the pins.
set spare_east_grid     {6 7}
set spare_channel_columns 5
set spare_clearance     50.0
set spare_cluster_rows  3

# Revision tie pairs, bit and side from the name
set revision_cell_pattern {^u_axil_regs/g_revision\[([0-9]+)\]\.u_revision/u_(high|low)$}
set revision_bits       8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density       0.60
set place_seed          1

# Registers that take a macro output sit in the first rows outside the halo,
# within capture_reach um of their pin. The collars' read registers are two
# gates behind the pins, so the search runs through four.
set capture_depth       4
set capture_rows        3
set capture_reach       50.0

# Nets into set and reset pins, and the buffers before them, are cut to
# reset_wire_length um. Each driver is then sized up until its drive
# resistance (kohm) times its net's span (um) is within reset_drive_budget.
set reset_wire_length   150
set reset_drive_budget  280

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the clock nets too
set clock_cluster_size  8
set clock_max_skew      0.15
set clock_rule          clock_trunk
set clock_rule_scale    *2
set clock_gate_cells    {sg13g2_slgcp_* sg13g2_lgcp_*}
# Only the test clock multiplexer sits on a clock net, and it passes the
# clock as a gate does
set clock_mux_cells     {sg13g2_mux2_*}
set lite_clock_buffer   u_clock_reset/u_lite_buf
set gate_split_buffer   sg13g2_buf_4
# At the DC limits a doubled trunk carries 0.8 mA on Metal2 to Metal5 and
# 0.32 mA on Metal1, and a cut 0.4 mA, so a layer change needs two cuts on
# Via2 to Via4 and one on Via1
set two_cut_layers      {Via2 Via3 Via4}

# Lead of each macro's clock pin over its capture registers, in ns at the
# slow corner. The macros' clock to output at the fast corner is 1.87 ns, so
# the hold of the capture registers keeps over 1 ns at the largest lead.
set macro_clock_lead {
    u_win_*  0.30
    u_cur_*  0.30
    u_nv_*   0.30
}
set macro_clock_lead_max 0.50
set macro_clock_buffer  sg13g2_buf_4

# MBIST collar read registers, behind a branch of collar_read_stages
# buffers from the net above their leaf, so clocked two buffers after it.
# The first buffer is shared by the leaves of one net and drives up to
# clock_cluster_size buffers.
set collar_read_pattern {^u_collar_[a-z]+_[0-9]+/read_q\[}
set collar_read_buffer  sg13g2_buf_2
set collar_read_shared_buffer sg13g2_buf_4
set collar_read_stages  3

# Port registers clocked later than port_register_guard after the mean arrival
# have the slowest tree buffer above them sized up, so that the port skew
# keeps 0.1 ns of its 0.5 ns bound against sign-off's extraction
set port_register_guard  0.40
set port_register_sizes  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set port_register_rounds 4
set port_register_skip  {scan_en scan_in* test_mode rst_n axil_aresetn trst_n tck tms tdi}

# Shift times axil_aclk as data from the divider, and the port skew bound is
# 1.2 ns there (3% of 40 ns)
set divider_register    u_clock_reset/divide_q*
set divider_delay_cell  sg13g2_dlygate4sd1_1
set divider_lead        0.9

# Timing repair after the tree. Hold into the SRAMs needs the wide margin.
set setup_margin        0.0
set hold_margin         0.1
set hold_delay_cell     sg13g2_dlygate4sd3_1

# ------------------------------------------------------------------------------
# Power estimate
# ------------------------------------------------------------------------------
# Before the tree stands, a gate or the clock port drives every sink of its
# net, and the sinks time at several ns, past the power tables. The estimate
# gives every pin of a clock net the median slew of run 48's clock pins at
# the typical corner instead (9,026 pins).
set power_clock_slew    0.041
# Share of the pins of registers, clock gates and macros that the activity
# must name, so that a file of another design or naming stops the estimate
set power_annotated_min 0.95
# Tie cells and the level they hold
set tie_cells           {sg13g2_tielo 0 sg13g2_tiehi 1}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Capacity held back by layer. Vertical tracks beside and between the macro
# columns are few, so the upper layers keep nearly all of theirs.
set route_adjustments {
    Metal1  0.30
    Metal2  0.10
    Metal3  0.10
    Metal4  0.10
    Metal5  0.00
}
set antenna_cell        sg13g2_antennanp
set antenna_margin      30

# Decap goes in before detailed routing, because cells placed after it break
# the Metal1 spacing rule (M1.b) against the wires. Each cell's capacitance
# in pF follows from its gate area, and the target is in pF too.
set decap_cells         {sg13g2_decap_8 0.040 sg13g2_decap_4 0.020}
set decap_target        500

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Percent of the slew and capacitance limits kept in hand. Sign-off takes the
# slow corner's capacitance 12% over the nominal extraction that the ECO reads.
set eco_limit_margin    15

# Setup slack that the ECO's repair aims at. Its timer reads the nominal
# extraction, and sign-off's 12% more capacitance took 24 ps from the worst
# path of run 45, which the ECO had left at +0.01 ns.
set eco_setup_margin    0.05

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
