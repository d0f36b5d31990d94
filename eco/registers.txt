# Registers whose next state the patch changes, by their RTL names. A new
# register names a sibling of its own clock and group: it takes the sibling's
# clock and scan enable nets and the place before it in its scan chain.
u_reg_block.irq
u_reg_block.s_axil_rdata[3]
u_reg_block.irq_enable[3]         u_reg_block.irq_enable[2]
u_reg_block.status_clear[3]       u_reg_block.status_clear[2]
u_frame_control.clear_seen[3]     u_frame_control.clear_seen[2]
u_frame_control.init_done         u_frame_control.write_error
