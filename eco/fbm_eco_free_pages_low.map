# Ports of fbm_eco_free_pages_low and the pins of release 1.2's registers that they join. A register is
# named without the cell type that synthesis appends. Inputs take the net on the pin, outputs drive the pin.
# take is read at response_first's D, whose next state is exactly the take of fbm_regs.

# port                     register                        pin
clk                        u_regs.response_first           CLK
rst_n                      u_regs.response_first           RESET_B
take                       u_regs.response_first           D
req_write                  u_axi_slave.req_write           Q
req_addr[9:0]              u_axi_slave.req_addr[9:0]       Q
req_wdata[31:0]            u_axi_slave.req_wdata[31:0]     Q
req_wstrb[3:0]             u_axi_slave.req_wstrb[3:0]      Q
free_pages[5:0]            u_free_list0.free_count[5:0]    Q
free_pages[11:6]           u_free_list1.free_count[5:0]    Q
free_pages[17:12]          u_free_list2.free_count[5:0]    Q
free_pages[23:18]          u_free_list3.free_count[5:0]    Q
rdata_next[5:0]            u_regs.rsp_rdata[5:0]           D
rdata_next[11:6]           u_regs.rsp_rdata[13:8]          D
rdata_next[17:12]          u_regs.rsp_rdata[21:16]         D
rdata_next[23:18]          u_regs.rsp_rdata[29:24]         D
error_next                 u_regs.rsp_error                D
rdata_next_patched[5:0]    u_regs.rsp_rdata[5:0]           D
rdata_next_patched[11:6]   u_regs.rsp_rdata[13:8]          D
rdata_next_patched[17:12]  u_regs.rsp_rdata[21:16]         D
rdata_next_patched[23:18]  u_regs.rsp_rdata[29:24]         D
error_next_patched         u_regs.rsp_error                D

# The patch's own registers join fbm_regs under its instance name.
prefix u_regs.
