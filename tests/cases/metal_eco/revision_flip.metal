# ------------------------------------------------------------------------------
# revision_flip.metal  Revision bit 0 alone, for the masks a flip changes
# ------------------------------------------------------------------------------

connect _33592_ A2  pin u_axil_regs/g_revision[0].u_revision/u_high L_HI
