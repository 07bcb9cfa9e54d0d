// Block alignment and word packing

module rtmr_block_align
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_rst,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [95:0] fifo_data,
  output logic        fifo_ready,
  input  logic        fifo_overflow,
  input  logic        rx_reset,
  input  logic        lane_map_write,
  output logic        word_valid,
  output logic [3:0]  word_index,
  output logic [63:0] word_data,
  output logic        word_align,
  output logic        flush,
  output logic        locked
);

  // Bit offsets at which a block's words can land in the accumulator. The
  // words carry 77, 88 (ten times) and 67 bits, so only these ten occur.
  localparam int OFFSETS = 10;
  localparam logic [8*OFFSETS-1:0] OFFSET = {8'd64, 8'd61, 8'd53, 8'd45, 8'd37, 8'd29, 8'd21, 8'd13, 8'd5, 8'd0};
  localparam int ACCUMULATOR_BITS = 152;

  // Four staging slots, so that the FIFO pop never waits on take, the head
  // word's flags come from flops, and a pair of idle words and the start word
  // behind them are all staged when a block ends
  localparam int SLOTS = 4;

  logic [95:0] slot_words [SLOTS];
  logic [2:0]  slot_count;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;

  // Staged word at the head of the slots
  logic        staged_valid;
  logic [87:0] staged_bits;
  logic        staged_start;
  logic        staged_align;
  logic        staged_idle;
  logic        staged_idle_pair;

  // Lock state
  logic       boundary;
  logic [3:0] word_count;
  logic [1:0] mismatches;
  logic [6:0] since_align;

  // Bit count and block kinds, one cycle ahead of the accumulator
  logic [7:0] fill;
  logic       emit;
  logic       fits_start;
  logic       fits_last;
  logic       fits_middle;
  logic [3:0] out_index;
  logic [1:0] blocks_held;
  logic       front_align;
  logic       back_align;

  // Accumulator operation registered for the next cycle
  logic               apply_emit;
  logic [OFFSETS-1:0] apply_select;
  logic [OFFSETS-1:0] apply_above;
  logic [87:0]        apply_bits;
  logic               apply_start;
  logic               apply_last;
  logic [3:0]         apply_index;
  logic               apply_align;
  logic               apply_flush;
  logic [ACCUMULATOR_BITS-1:0] accumulator;

  // Classify the staged word
  logic event_loss;
  logic hunting;
  logic in_block;
  logic at_boundary;
  logic marker;
  logic idle_drop;
  logic mismatch_loss;
  logic start_word;
  logic last_word;
  logic middle_word;

  assign event_loss = fifo_overflow | rx_reset | lane_map_write;
  assign hunting = ~locked;
  assign in_block = locked & ~boundary;
  assign at_boundary = locked & boundary;
  assign marker = staged_start | staged_align;
  assign idle_drop = at_boundary & staged_idle;
  assign mismatch_loss = at_boundary & ~staged_idle & ~marker & (mismatches == 2'd3);
  assign start_word = (hunting & marker) | (at_boundary & ~staged_idle & ~mismatch_loss);
  assign last_word = in_block & (word_count == 4'd11);
  assign middle_word = in_block & (word_count != 4'd11);

  // Emit a block word whenever 64 bits are held
  logic [7:0] fill_base;

  assign fill_base = emit ? fill - 8'd64 : fill;

  // Take the staged word if its bits fit above what is left after the emit
  logic take;
  logic write;
  logic lose_lock;

  always_comb begin
    take = 1'b0;
    if (staged_valid && !event_loss) begin
      if (hunting || idle_drop || mismatch_loss) begin
        take = 1'b1;
      end else if (start_word) begin
        take = fits_start;
      end else if (last_word) begin
        take = fits_last;
      end else if (middle_word) begin
        take = fits_middle;
      end
    end
  end

  // Drop the idle word behind an idle head in the same cycle. A block takes
  // 16 emits, so dropping the idle words of a run one a cycle leaves the
  // accumulator empty when the next start word is taken.
  logic drop_pair;

  assign drop_pair = take & idle_drop & staged_idle_pair;

  assign write = take & (start_word | in_block);
  assign lose_lock = locked & (event_loss | (take & mismatch_loss));
  assign fifo_ready = (slot_count != 3'(SLOTS));

  // Work out the emit and room flags of the next fill as comparisons of
  // fill_base with constants, so that no adder sits in front of take. The
  // flags are {emit, start, last, middle}.
  function automatic logic [3:0] flags_after(input logic [7:0] value, input int added);
    flags_after = {
      int'(value) >= 64 - added,
      int'(value) <= 139 - added,
      int'(value) <= 149 - added,
      int'(value) <= 128 - added
    };
  endfunction

  // Form every candidate sum beside take and select one at the end
  logic [3:0] flags_next;
  logic [7:0] fill_next;

  always_comb begin
    if (!write) begin
      flags_next = flags_after(fill_base, 0);
      fill_next = fill_base;
    end else if (start_word) begin
      flags_next = flags_after(fill_base, 77);
      fill_next = fill_base + 8'd77;
    end else if (last_word) begin
      flags_next = flags_after(fill_base, 67);
      fill_next = fill_base + 8'd67;
    end else begin
      flags_next = flags_after(fill_base, 88);
      fill_next = fill_base + 8'd88;
    end
  end

  // Pick the kind of a new block
  logic start_align;

  assign start_align = (hunting || marker) ? staged_align : (since_align == 7'd63);

  // Stage FIFO words in turn
  logic             fifo_pop;
  logic [2:0]       slots_left;
  logic [1:0]       next_slot;
  logic [SLOTS-1:0] slot_start;
  logic [SLOTS-1:0] slot_align;
  logic [SLOTS-1:0] slot_idle;
  logic [95:0]      staged_word;

  assign fifo_pop = fifo_valid & fifo_ready;
  assign staged_word = slot_words[read_slot];
  assign slots_left = slot_count - {2'b0, take} - {2'b0, drop_pair};
  assign next_slot = read_slot + {1'b0, take} + {1'b0, drop_pair};

  always_ff @(posedge clk) begin
    if (rst || rx_reset) begin
      slot_count <= '0;
      write_slot <= '0;
      read_slot <= '0;
      staged_valid <= 1'b0;
    end else begin
      slot_count <= slots_left + {2'b0, fifo_pop};
      if (fifo_pop) begin
        write_slot <= write_slot + 2'd1;
      end
      read_slot <= next_slot;
      staged_valid <= (slots_left != 3'd0);
    end
  end

  // Write each slot on its own gated clock. The enable leaves out rst, so
  // that the slots never sample a FIFO word that the synchronized write
  // pointer has not shown as written.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [95:0] slot_word;

    rtmr_clock_gate slot_gate (
      .clk(clk),
      .enable(fifo_pop && write_slot == 2'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= fifo_data;
    end

    assign slot_words[slot] = slot_word;

    // Decode each slot's flags from flops, beside take
    always_comb begin
      logic [3:0] idle_count;
      idle_count = '0;
      for (int symbol_index = 0; symbol_index < 8; symbol_index++) begin
        idle_count = idle_count + {3'b0, slot_words[slot][12*symbol_index +: 12] == SYMBOL_IDLE};
      end
      slot_start[slot] = (slot_words[slot][11:0] == SYMBOL_START);
      slot_align[slot] = (slot_words[slot][11:0] == SYMBOL_ALIGN);
      slot_idle[slot] = (idle_count >= 4'd5);
    end
  end

  // Keep the data bits of the head word, with control symbols as zeros
  always_comb begin
    for (int symbol_index = 0; symbol_index < 8; symbol_index++) begin
      logic [11:0] symbol;
      symbol = staged_word[12*symbol_index +: 12];
      staged_bits[11*symbol_index +: 11] = symbol[11] ? 11'b0 : symbol[10:0];
    end
  end

  // Load the next head word's flags into their own flops, and whether the
  // word behind it is staged and idle
  always_ff @(posedge clk) begin
    staged_start <= slot_start[next_slot];
    staged_align <= slot_align[next_slot];
    staged_idle <= slot_idle[next_slot];
    staged_idle_pair <= (slots_left >= 3'd2) && slot_idle[next_slot + 2'd1];
  end

  // Track lock, block position and mismatches
  always_ff @(posedge clk) begin
    if (rst || lose_lock) begin
      locked <= 1'b0;
      boundary <= 1'b0;
      word_count <= '0;
      mismatches <= '0;
      since_align <= '1;
    end else if (take && start_word) begin
      locked <= 1'b1;
      boundary <= 1'b0;
      word_count <= 4'd1;
      mismatches <= marker ? 2'd0 : mismatches + 2'd1;
      if (start_align) begin
        since_align <= '0;
      end else if (hunting || since_align == '1) begin
        since_align <= '1;
      end else begin
        since_align <= since_align + 7'd1;
      end
    end else if (take && in_block) begin
      word_count <= word_count + 4'd1;
      boundary <= last_word;
    end
  end

  // Count held bits and queue block kinds
  always_ff @(posedge clk) begin
    if (rst || lose_lock) begin
      fill <= '0;
      {emit, fits_start, fits_last, fits_middle} <= 4'b0111;
      out_index <= '0;
      blocks_held <= '0;
    end else begin
      fill <= fill_next;
      {emit, fits_start, fits_last, fits_middle} <= flags_next;
      out_index <= out_index + {3'b0, emit};
      blocks_held <= blocks_held + {1'b0, take & start_word} - {1'b0, emit && out_index == 4'd15};
    end
  end

  always_ff @(posedge clk) begin
    if (emit && out_index == 4'd15) begin
      front_align <= (blocks_held == 2'd2) ? back_align : start_align;
    end else if (take && start_word && blocks_held == 2'd0) begin
      front_align <= start_align;
    end
    if (take && start_word) begin
      back_align <= start_align;
    end
  end

  // Register the accumulator operation
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_emit <= 1'b0;
      apply_select <= '0;
      apply_above <= '0;
      apply_flush <= 1'b0;
    end else begin
      apply_emit <= emit & ~lose_lock;
      for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
        apply_select[offset_index] <= write && fill_base == OFFSET[8*offset_index +: 8];
        apply_above[offset_index] <= write && fill_base <= OFFSET[8*offset_index +: 8];
      end
      apply_flush <= lose_lock;
    end
  end

  // Take the head word's bits only while a word is staged
  logic apply_clk;

  rtmr_clock_gate apply_gate (
    .clk(clk),
    .enable(staged_valid | gate_rst),
    .scan_en(scan_en),
    .gated_clk(apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_bits <= staged_bits;
    apply_start <= start_word;
    apply_last <= last_word;
  end

  always_ff @(posedge clk) begin
    apply_index <= out_index;
    apply_align <= front_align;
  end

  // Trim the new bits to the word's share of the block
  logic [87:0] insert_bits;

  always_comb begin
    if (apply_start) begin
      insert_bits = {11'b0, apply_bits[87:11]};
    end else if (apply_last) begin
      insert_bits = {21'b0, apply_bits[66:0]};
    end else begin
      insert_bits = apply_bits;
    end
  end

  // Shift out the emitted word and replace every bit from the insert
  // offset up. Bits past the new word are beyond the fill and become 0, so
  // the choice for bit i is one flop of the thermometer apply_above.
  logic [ACCUMULATOR_BITS-1:0] base;
  logic [ACCUMULATOR_BITS-1:0] covered;
  logic [ACCUMULATOR_BITS-1:0] written;

  always_comb begin
    base = apply_emit ? {64'b0, accumulator[ACCUMULATOR_BITS-1:64]} : accumulator;
    covered = '0;
    written = '0;
    for (int bit_index = 0; bit_index < ACCUMULATOR_BITS; bit_index++) begin
      for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
        if (bit_index >= int'(OFFSET[8*offset_index +: 8])) begin
          covered[bit_index] = apply_above[offset_index];
        end
      end
    end
    for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
      if (apply_select[offset_index]) begin
        written = written | ({64'b0, insert_bits} << OFFSET[8*offset_index +: 8]);
      end
    end
  end

  // The accumulator changes on an emit and on an insert, so it is idle in
  // too few cycles to be worth a clock gate
  always_ff @(posedge clk) begin
    accumulator <= (base & ~covered) | written;
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      word_valid <= apply_emit;
      flush <= apply_flush;
    end
  end

  logic word_clk;

  rtmr_clock_gate word_gate (
    .clk(clk),
    .enable(apply_emit | gate_rst),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= accumulator[63:0];
    word_index <= apply_index;
    word_align <= apply_align;
  end

  // Check that new bits land on a known offset
  always_ff @(posedge clk) begin
    if (!rst && write) begin
      assert (fill_base == 8'd0 || fill_base == 8'd64 || fill_base[2:0] == 3'd5);
    end
  end

endmodule
