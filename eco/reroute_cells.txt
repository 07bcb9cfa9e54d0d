# Cells whose pins the router found no access to under the wires of release 1.0
gen_lane\[3\].lane_pipe.rx_fifo.g_entry\[4\].stored\[51\]$_DFF_P_
