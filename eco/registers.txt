u_apb_bridge.prdata[31:0]
u_apb_bridge.pslverr
u_apb_regs.ack
u_apb_regs.ack_err
u_apb_regs.ack_rdata[31:0]
u_apb_regs.round_passed
u_in_stage.due
u_in_stage.fft_tag
u_in_stage.tag_done
u_in_stage.tag_q
