include = "signoff/rtmr.limits.toml"
design = "design.json"
# axi_clk is core_clk divided by two outside the block, edge-aligned, and
# every path between them is timed in the functional SDC.
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/rtmr/synth.v"
odb = "build/rtmr/final.odb"
gds = "build/rtmr/final.gds"

# Release 2.0's power target, 10% below release 1.0's 134.9 mW on the same
# workload, with the register files counted as the limits count them
[[goal]]
figure = "power_mw"
max = 121

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "every write writes all 32 bits of its register, whatever the strobes"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has a bit above 13"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.stage"]
reason = "the core reset port enters its own two-stage synchronizer and two more stages"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["axi_reset_sync.stage"]
reason = "the AXI reset port enters its own two-stage synchronizer and two more stages"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["gen_lane[*].rx_reset_sync.stage"]
reason = "each receive reset port enters its lane's own two-stage synchronizer and two more stages"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].lane_pipe.rx_fifo.wr_gray", "gen_lane[*].lane_pipe.rx_fifo.wr_binary", "gen_lane[*].lane_pipe.rx_fifo.rd_gray", "gen_lane[*].lane_pipe.rx_fifo.rd_binary"]
reason = "Gray-coded FIFO pointers, one bit into each synchronizer; synthesis shares the top Gray bit with the equal binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].lane_pipe.rx_fifo.wr_hold", "gen_lane[*].lane_pipe.rx_fifo.rd_request", "gen_lane[*].lane_pipe.rx_fifo.rd_hold_state", "gen_lane[*].lane_pipe.rx_fifo.overflow_toggle"]
reason = "level handshake flags of the FIFO reset and the overflow toggle, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].lane_pipe.rx_fifo.g_entry[*].stored"]
to = ["gen_lane[*].lane_pipe.block_align.g_slot[*].slot_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[coverage.exclude]]
module = "rtmr_axi_slave"
text = ["if (response_done) begin"]
reason = "axi_clk is core_clk divided by two and edge-aligned, and rtmr_regs answers every request in the next core cycle, in core reset too, so WAIT_CORE always sees the response in its first cycle"

[[coverage.exclude]]
module = "rtmr_axi_slave"
text = ["default: begin"]
reason = "the state register holds one of the five state codes from reset on, and no input leads to the three unused codes"

[[coverage.exclude]]
module = "rtmr_block_align"
text = ["end else if (middle_word) begin"]
reason = "a locked lane's staged word is always a start, last, middle, idle or mismatch word, so the chain never falls through past middle_word"

[[coverage.exclude]]
module = "rtmr_fec_correct"
text = ["count[m] = sum[2] ? 2'd3 : sum[1:0];"]
reason = "every root mask comes from a locator of degree two or less whose constant term is a product of nonzero factors, so it flags at most two roots and no two subtrees of the count reach four together"

[[coverage.exclude]]
module = "rtmr_trit_encode"
text = ["end else if (symbol[10:0] == SYM_ALIGN) begin"]
reason = "the gearbox issues data symbols and the IDLE, START and ALIGN codes only, so no issued word carries another control value"

[[retimed]]
registers = ["gen_lane[*].lane_pipe.decode[*].trit_decode.symbol"]
reason = "synthesis moves each decoder's output register back through the symbol mapping onto its three trit pairs (pair0 to pair2)"

[[retimed]]
registers = ["gen_lane[*].lane_pipe.deskew.pending_slot", "gen_lane[*].lane_pipe.deskew.queued_slot", "gen_lane[*].lane_pipe.tx_gearbox.queue_word"]
reason = "synthesis infers these eight-entry register arrays as memories and packs four entries into each word, so the words carry other names than the entries"

# Counter bench: preloads the event counters by a deposit on the register
[[extra_bench]]
top = "rtmr_counter_tb"
files = ["tb/rtmr_tb_model.sv", "tb/rtmr_tb_traffic.sv", "tb/rtmr_counter_tb.sv"]
plusargs = ["+test=counters"]

# Function bench with the deskew head check bound into every rtmr_deskew
[[extra_bench]]
top = "rtmr_tb"
files = ["tb/rtmr_tb_model.sv", "tb/rtmr_tb_traffic.sv", "tb/rtmr_tb.sv", "tb/rtmr_deskew_checks.sv"]
plusargs = ["+test=workload", "+test=fullrate", "+test=resets", "+test=lanemap", "+test=ppm_fast", "+test=ppm_slow", "+test=txskew", "+test=registers", "+test=lineerrors", "+test=locked", "+test=realign", "+test=events"]

# Clock gating bench: line-rate pipeline, transmit backpressure, solver banks and correction masks
[[extra_bench]]
top = "rtmr_gating_tb"
files = ["tb/rtmr_tb_model.sv", "tb/rtmr_tb_traffic.sv", "tb/rtmr_gating_tb.sv", "tb/rtmr_gating_checks.sv"]
plusargs = ["+test=pipeline", "+test=backpressure", "+test=banks +rate=line", "+test=banks +rate=full", "+test=mask +rate=line", "+test=mask +rate=full"]

# Clock gating bench: clean traffic, and each counter cleared and counting before its next access
[[extra_bench]]
top = "rtmr_gating_tb"
files = ["tb/rtmr_tb_model.sv", "tb/rtmr_tb_traffic.sv", "tb/rtmr_gating_tb.sv", "tb/rtmr_gating_checks.sv"]
plusargs = ["+test=clean", "+test=clear"]

# Block align bench: the densest full-rate line, 13 blocks and two idle words, and the same word rate with three
[[extra_bench]]
top = "rtmr_block_align_tb"
files = ["tb/rtmr_tb_model.sv", "tb/rtmr_block_align_tb.sv"]
plusargs = ["+test=fullrate +idle=2", "+test=fullrate +idle=3"]

# AXI reset bench: accesses offered around a core reset, and accesses cut by an AXI reset before they take place
[[extra_bench]]
top = "rtmr_axi_reset_tb"
files = ["tb/rtmr_tb_model.sv", "tb/rtmr_tb_traffic.sv", "tb/rtmr_axi_reset_tb.sv"]
plusargs = ["+test=core_reset +access=read", "+test=core_reset +access=write", "+test=axi_reset +access=read", "+test=axi_reset +access=write"]
