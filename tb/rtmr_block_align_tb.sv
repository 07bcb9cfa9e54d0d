// Block align unit bench

module rtmr_block_align_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtmr_tb_model::*;

  // The source sends at least two idle words after at most 13 blocks. At full rate the densest such
  // line brings 158 words in 208 core cycles, and each run below keeps that word rate.
  localparam int RUN_BLOCKS  = 13;
  localparam int LINE_WORDS  = 158;
  localparam int LINE_CYCLES = 208;
  localparam int RUNS        = 30;

  // The receive FIFO has eight entries, and a written word reaches block align through the pointer
  // synchronizer two or three cycles late. Block align must therefore leave no more than four words
  // waiting in front of it, so that the FIFO keeps room for the words still crossing.
  localparam int LEVEL_LIMIT = 4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        fifo_valid = 1'b0;
  logic [95:0] fifo_data = '0;
  wire         fifo_ready;
  wire         word_valid;
  wire  [3:0]  word_index;
  wire  [63:0] word_data;
  wire         word_align;
  wire         flush;
  wire         locked;

  rtmr_block_align align (
    .clk            (clk),
    .rst            (rst),
    .gate_rst       (rst),
    .scan_en        (1'b0),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ready     (fifo_ready),
    .fifo_overflow  (1'b0),
    .rx_reset       (1'b0),
    .lane_map_write (1'b0),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_data      (word_data),
    .word_align     (word_align),
    .flush          (flush),
    .locked         (locked)
  );

  string           test_name;
  bit              failed = 0;
  longint unsigned random_state;
  real             period;
  int              idle_words;

  // Line words still to come, and the receive FIFO model in front of block align
  logic [95:0]     line [$];
  logic [95:0]     fifo [$];
  bit              feeding = 0;
  int              credit = 0;
  int              level_peak = 0;

  // Blocks sent, and what block align has emitted of them
  block_t          blocks [$];
  bit              block_align_kind [$];
  longint          block_first_cycle [$];
  int              emitted_blocks = 0;
  int              emitted_word = 0;
  bit              was_locked = 0;
  longint          cycle = 0;

  // Reporting

  function automatic void fail(string message);
    if (!failed) begin
      $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
      $display("BENCH FAIL: %s", message);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Line words

  function automatic logic [95:0] word_of(logic [11:0] symbols [8]);
    logic [95:0] word;
    for (int k = 0; k < 8; k++)
      word[12 * k +: 12] = symbols[k];
    return word;
  endfunction

  // Idle word, one in four with up to three symbols hit. Five IDLE symbols still make it idle.
  function automatic logic [95:0] idle_word();
    logic [11:0] symbols [8];
    int hits;
    for (int k = 0; k < 8; k++)
      symbols[k] = SYMBOL_IDLE;
    if (line_model::random_below(random_state, 4) == 0) begin
      hits = 1 + line_model::random_below(random_state, 3);
      for (int n = 0; n < hits; n++)
        symbols[line_model::random_below(random_state, 8)] =
          line_model::random_below(random_state, 2) == 0 ? SYMBOL_INVALID
                                                         : {1'b0, 11'(line_model::next_random(random_state))};
    end
    return word_of(symbols);
  endfunction

  // Data word that block align must drop while it hunts
  function automatic logic [95:0] noise_word();
    logic [11:0] symbols [8];
    for (int k = 0; k < 8; k++)
      symbols[k] = {1'b0, 11'(line_model::next_random(random_state))};
    return word_of(symbols);
  endfunction

  // Random block of group number g, ALIGN on every 64th, as its 12 line words
  function automatic void add_block(int g);
    block_t block;
    logic [11:0] symbols [96];
    logic [11:0] word_symbols [8];
    for (int w = 0; w < 16; w++)
      block[64 * w +: 64] = line_model::next_random(random_state);
    symbols[0] = g % 64 == 0 ? SYMBOL_ALIGN : SYMBOL_START;
    for (int s = 1; s <= 94; s++)
      symbols[s] = {1'b0, line_model::block_symbol(block, s)};
    symbols[95] = SYMBOL_IDLE;
    for (int w = 0; w < 12; w++) begin
      for (int k = 0; k < 8; k++)
        word_symbols[k] = symbols[8 * w + k];
      line.push_back(word_of(word_symbols));
    end
    blocks.push_back(block);
    block_align_kind.push_back(g % 64 == 0);
  endfunction

  // Hunt words, then runs of 13 blocks each followed by its idle words
  function automatic void build_line();
    for (int n = 0; n < 3; n++)
      line.push_back(idle_word());
    for (int n = 0; n < 2; n++)
      line.push_back(noise_word());
    for (int r = 0; r < RUNS; r++) begin
      for (int b = 0; b < RUN_BLOCKS; b++)
        add_block(RUN_BLOCKS * r + b);
      for (int n = 0; n < idle_words; n++)
        line.push_back(idle_word());
    end
  endfunction

  // Clock

  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
    end
  end

  // Receive FIFO model and output check

  // Pop on the edge at which block align takes the head word, then write at the line's word rate
  always @(posedge clk) begin
    cycle++;
    if (fifo_valid && fifo_ready)
      void'(fifo.pop_front());
    if (feeding && line.size() > 0) begin
      credit += LINE_WORDS;
      if (credit >= LINE_CYCLES) begin
        credit -= LINE_CYCLES;
        fifo.push_back(line.pop_front());
      end
    end
    if (fifo.size() > level_peak)
      level_peak = fifo.size();
    if (fifo.size() > LEVEL_LIMIT)
      fail($sformatf("block align falls behind the line: %0d words wait in the receive FIFO at cycle %0d, limit %0d, after %0d blocks",
                     fifo.size(), cycle, LEVEL_LIMIT, emitted_blocks));
    fifo_valid <= fifo.size() > 0;
    fifo_data <= fifo.size() > 0 ? fifo[0] : '0;

    if (!rst) begin
      if (locked)
        was_locked = 1;
      if (was_locked && (!locked || flush))
        fail($sformatf("lock lost at cycle %0d after %0d blocks", cycle, emitted_blocks));
      if (word_valid)
        check_word();
    end
  end

  function automatic void check_word();
    if (emitted_blocks >= blocks.size()) begin
      fail($sformatf("word %0d emitted after the last block", word_index));
      return;
    end
    if (int'(word_index) != emitted_word)
      fail($sformatf("block %0d: word index %0d, expected %0d", emitted_blocks, word_index, emitted_word));
    if (word_data != blocks[emitted_blocks][64 * emitted_word +: 64])
      fail($sformatf("block %0d: word %0d is %h, expected %h", emitted_blocks, emitted_word, word_data,
                     blocks[emitted_blocks][64 * emitted_word +: 64]));
    if (emitted_word == 0)
      block_first_cycle.push_back(cycle);
    if (emitted_word < 15) begin
      emitted_word++;
      return;
    end
    if (word_align != block_align_kind[emitted_blocks])
      fail($sformatf("block %0d emitted as %s", emitted_blocks, word_align ? string'("ALIGN") : string'("START")));
    emitted_word = 0;
    emitted_blocks++;
    if (emitted_blocks % (5 * RUN_BLOCKS) == 0)
      note($sformatf("%0d runs emitted, receive FIFO peak %0d words", emitted_blocks / RUN_BLOCKS, level_peak));
  endfunction

  // Main sequence

  initial begin
    longint unsigned seed;
    real cycles_per_block;
    int first;
    int last;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fullrate";
    if (!$value$plusargs("idle=%d", idle_words))
      idle_words = 2;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941176;
    if (test_name != "fullrate")
      fail($sformatf("unknown test %s", test_name));
    if (idle_words < 2)
      fail($sformatf("%0d idle words after a run is below what the source must send", idle_words));
    random_state = line_model::mix64(seed ^ (64'h1d1e << idle_words));
    credit = line_model::random_below(random_state, LINE_CYCLES);
    build_line();
    note($sformatf("%0d runs of %0d blocks and %0d idle words, %0d words in %0d core cycles", RUNS, RUN_BLOCKS,
                   idle_words, LINE_WORDS, LINE_CYCLES));

    // Reset, then feed the line
    repeat (8)
      @(posedge clk);
    rst <= 1'b0;
    repeat (4)
      @(posedge clk);
    feeding = 1;

    // Wait for the last block, with time for the words still in flight
    for (int n = 0; n < RUNS * (LINE_CYCLES + 16) + 400 && emitted_blocks < blocks.size(); n++)
      @(posedge clk);
    if (emitted_blocks < blocks.size())
      fail($sformatf("%0d of %0d blocks emitted", emitted_blocks, blocks.size()));

    // Block rate over whole runs, from the second run on
    first = RUN_BLOCKS;
    last = RUN_BLOCKS * (RUNS - 1);
    cycles_per_block = real'(block_first_cycle[last] - block_first_cycle[first]) / real'(last - first);
    note($sformatf("%0d blocks emitted, %0.2f core cycles a block, receive FIFO peak %0d words (limit %0d)",
                   emitted_blocks, cycles_per_block, level_peak, LEVEL_LIMIT));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
