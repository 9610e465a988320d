# ------------------------------------------------------------------------------
# revision_5.metal  Trial metal change to layout revision 5
# ------------------------------------------------------------------------------

# Revision bit 0 to its tie-high, beside its tie-low, which keeps its net
# with no load, as the open tie of every pair does in the base
connect _33592_ A2  pin u_axil_regs/g_revision[0].u_revision/u_high L_HI

# Spare inverter pair in front of _40148_/A
connect spare_6_2_inv0 A  pin _40148_ A
connect spare_6_2_inv0 Y  new eco_trial_inverted
connect spare_6_2_inv1 A  new eco_trial_inverted
connect spare_6_2_inv1 Y  new eco_trial_restored
connect _40148_        A  new eco_trial_restored

# Register vector_q[9] of tracker rank 0 of partition 3 on the spare flop,
# behind the spare clock gate with the rank's enable. The spare gate takes
# scan_en from net25650, a leaf of the scan enable tree 34 um away with four
# loads.
connect spare_9_6_gate0 GATE     pin u_tracker/g_partition[3].g_rank[0].u_rank_clock_gate/u_cell GATE
connect spare_9_6_gate0 SCE      net net25650
connect spare_9_6_gate0 GCLK     new eco_trial_gated_clock
connect spare_9_6_dff0  CLK      new eco_trial_gated_clock
connect spare_9_6_dff0  D        pin u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_ D
connect spare_9_6_dff0  RESET_B  pin u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_ RESET_B
connect spare_9_6_dff0  SCD      pin u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_ SCD
connect spare_9_6_dff0  SCE      pin u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_ SCE
connect spare_9_6_dff0  Q        pin u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_ Q
retire u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_
