regs.response_error*
regs.response_data[12]*
regs.response_data[13]*
regs.events[12]*
regs.events[13]*
regs.group_aligned_last*
axi_slave.request_data[12]*
axi_slave.request_data[13]*
