# Revision bit 0 from its tie-low to its tie-high
connect u_axil_regs/g_revision[0].u_revision/u_high L_HI  pin u_axil_regs/g_revision[0].u_revision/u_low L_LO
connect u_axil_regs/g_revision[0].u_revision/u_low  L_LO  open

# Inverter pair in front of _101_/A
connect spare_0_0_inv0 A  pin _101_ A
connect spare_0_0_inv0 Y  new eco_inverted
connect spare_0_0_inv1 A  new eco_inverted
connect spare_0_0_inv1 Y  new eco_restored
connect _101_          A  new eco_restored

# Register count_low_q[1] on the spare flop, behind the spare clock gate
connect spare_0_0_gate0 GATE    pin u_nv_row/u_count_low_clock_gate/u_cell GATE
connect spare_0_0_gate0 SCE     pin u_nv_row/u_count_low_clock_gate/u_cell SCE
connect spare_0_0_gate0 GCLK    new eco_gated_clock
connect spare_0_0_dff0  CLK     new eco_gated_clock
connect spare_0_0_dff0  D       pin u_nv_row/count_low_q[1]$_DFF_P_ D
connect spare_0_0_dff0  RESET_B pin u_nv_row/count_low_q[1]$_DFF_P_ RESET_B
connect spare_0_0_dff0  SCD     pin u_nv_row/count_low_q[1]$_DFF_P_ SCD
connect spare_0_0_dff0  SCE     pin u_nv_row/count_low_q[1]$_DFF_P_ SCE
connect spare_0_0_dff0  Q       pin u_nv_row/count_low_q[1]$_DFF_P_ Q
retire u_nv_row/count_low_q[1]$_DFF_P_
