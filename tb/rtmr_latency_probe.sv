// Correction latency probe

package rtmr_latency_pkg;

  // Core cycle in which each block's last word went into the correction buffer, by lane
  longint written [string][$];

  // Lane instance of a probe, found by dropping the unit and probe names from its path
  function automatic string lane_of(string path);
    int cut;
    cut = 0;
    for (int n = path.len() - 1; n > 0; n--) begin
      if (path[n] == ".") begin
        cut++;
        if (cut == 2)
          return path.substr(0, n - 1);
      end
    end
    return path;
  endfunction

endpackage

module rtmr_latency_write_probe (
  input logic       clk,
  input logic       flush,
  input logic       word_valid,
  input logic [3:0] word_index
);

  import rtmr_latency_pkg::*;

  string  lane;
  longint cycle = 0;

  initial lane = lane_of($sformatf("%m"));

  // A flush discards every block that has not left the corrector
  always @(posedge clk) begin
    cycle++;
    if (flush)
      written[lane].delete();
    else if (word_valid && word_index == 4'd15)
      written[lane].push_back(cycle);
  end

endmodule

module rtmr_latency_read_probe (
  input logic       clk,
  input logic       flush,
  input logic       corr_valid,
  input logic [3:0] corr_index
);

  import rtmr_latency_pkg::*;

  string  lane;
  longint cycle = 0;

  initial lane = lane_of($sformatf("%m"));

  always @(posedge clk) begin
    cycle++;
    if (!flush && corr_valid && corr_index == 4'd0) begin
      if (written[lane].size() == 0)
        $display("LATENCY %s unmatched", lane);
      else
        $display("LATENCY %s %0d", lane, cycle - written[lane].pop_front());
    end
  end

endmodule

bind rtmr_corr_buffer rtmr_latency_write_probe latency_write (
  .clk        (clk),
  .flush      (flush),
  .word_valid (word_valid),
  .word_index (word_index)
);

bind rtmr_fec_correct rtmr_latency_read_probe latency_read (
  .clk        (clk),
  .flush      (flush),
  .corr_valid (corr_valid),
  .corr_index (corr_index)
);
