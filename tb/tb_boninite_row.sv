// ===========================================================================
// tb_boninite_row.sv  Self-checking testbench of the two-instance row
// ===========================================================================

`timescale 1ns/1ps

module tb_boninite_row;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [7:0] REG_CONTROL         = 8'h00;
  localparam logic [7:0] REG_CHAIN           = 8'h01;
  localparam logic [7:0] REG_ALIGN_LOW       = 8'h02;
  localparam logic [7:0] REG_ALIGN_HIGH      = 8'h03;
  localparam logic [7:0] REG_UPDATE_COUNT    = 8'h04;
  localparam logic [7:0] REG_P_LIMIT         = 8'h14;
  localparam logic [7:0] REG_STATUS          = 8'h40;
  localparam logic [7:0] REG_FLAGS           = 8'h41;
  localparam logic [7:0] REG_WINDOW_DISCARDS = 8'h42;
  localparam logic [7:0] REG_BLOCKS          = 8'h43;
  localparam logic [7:0] REG_TURNAROUND_MAX  = 8'h44;
  localparam logic [7:0] REG_UPDATE_CYCLES   = 8'h45;
  localparam logic [7:0] REG_ID              = 8'h7F;

  localparam logic [7:0] CMD_INIT  = 8'h01;
  localparam logic [7:0] CMD_RUN   = 8'h02;
  localparam logic [7:0] CMD_STOP  = 8'h04;
  localparam logic [7:0] CMD_CLEAR = 8'h08;

  localparam logic [7:0] STATUS_INITIALIZED = 8'h01;
  localparam logic [7:0] STATUS_RUNNING     = 8'h02;
  localparam logic [7:0] STATUS_CMD_PENDING = 8'h04;

  localparam logic [7:0] FLAG_CMD_REFUSED = 8'h04;

  // Limits of the specification
  localparam int UPDATE_CYCLES_LIMIT = 1150;
  localparam int BASIS_CYCLES_LIMIT  = 4200;

  // Schedule of the specification: a turnaround of 27 cycles, and pass 1,
  // the turnaround, pass 2 and the coefficient step between update starts
  localparam int TURNAROUND_CYCLES = 27;
  localparam int UPDATE_CYCLES     = 512 + TURNAROUND_CYCLES + 512 + 16;

  // Two registers per instance on both streams
  localparam int OBS_LATENCY  = 4;
  localparam int RING_LATENCY = 4;

  // Ring cycles from the aligned edge to the STOP frame of the stop run. In
  // the RTL simulation STOP then lands from 6 core cycles after to 5 before
  // the cycle in which the basis phase ends, over blocks 0 to 11 of u_west.
  localparam int STOP_RING_DELAY = 1034;

  // u_east gets its STOP later, inside the 32 cycles between the end of its
  // basis phase and the start of its update, at core offsets PREFILL_STEP
  // apart over its blocks. In the RTL simulation STOP then lands 21, 17, 13
  // and 9 cycles into them, over blocks 0 to 3.
  localparam int PREFILL_RING_DELAY = STOP_RING_DELAY + 2;
  localparam int PREFILL_STEP       = 4;

  // Case file capacity, per chain
  localparam int MAX_BLOCKS = 24;
  localparam int MAX_PUBS   = 24;
  localparam int MAX_REGS   = 128;
  localparam int META_LINES = 7;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  logic [15:0] obs_in_i = 16'h0000;
  logic [15:0] obs_in_q = 16'h0000;
  logic        obs_in_valid = 1'b0;
  logic [2:0]  obs_in_tag = 3'd0;
  logic [15:0] obs_out_i;
  logic [15:0] obs_out_q;
  logic        obs_out_valid;
  logic [2:0]  obs_out_tag;

  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  logic [15:0] chain0_ref_i;
  logic [15:0] chain0_ref_q;
  logic        chain0_ref_valid;
  logic        chain0_coef_valid;
  logic        chain0_coef_last;
  logic [4:0]  chain0_coef_index;
  logic [17:0] chain0_coef_i;
  logic [17:0] chain0_coef_q;

  logic [15:0] chain1_ref_i;
  logic [15:0] chain1_ref_q;
  logic        chain1_ref_valid;
  logic        chain1_coef_valid;
  logic        chain1_coef_last;
  logic [4:0]  chain1_coef_index;
  logic [17:0] chain1_coef_i;
  logic [17:0] chain1_coef_q;

  boninite_row dut (
    .obs_in_i          (obs_in_i),
    .obs_in_q          (obs_in_q),
    .obs_in_valid      (obs_in_valid),
    .obs_in_tag        (obs_in_tag),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .scan_in           (scan_in),
    .obs_out_i         (obs_out_i),
    .obs_out_q         (obs_out_q),
    .obs_out_valid     (obs_out_valid),
    .obs_out_tag       (obs_out_tag),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .scan_out          (scan_out),
    .chain0_ref_i      (chain0_ref_i),
    .chain0_ref_q      (chain0_ref_q),
    .chain0_ref_valid  (chain0_ref_valid),
    .chain0_coef_valid (chain0_coef_valid),
    .chain0_coef_last  (chain0_coef_last),
    .chain0_coef_index (chain0_coef_index),
    .chain0_coef_i     (chain0_coef_i),
    .chain0_coef_q     (chain0_coef_q),
    .chain1_ref_i      (chain1_ref_i),
    .chain1_ref_q      (chain1_ref_q),
    .chain1_ref_valid  (chain1_ref_valid),
    .chain1_coef_valid (chain1_coef_valid),
    .chain1_coef_last  (chain1_coef_last),
    .chain1_coef_index (chain1_coef_index),
    .chain1_coef_i     (chain1_coef_i),
    .chain1_coef_q     (chain1_coef_q),
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  // South ports by chain
  logic [15:0] ref_i_of [0:1];
  logic [15:0] ref_q_of [0:1];
  logic        ref_valid_of [0:1];
  logic        coef_valid_of [0:1];
  logic        coef_last_of [0:1];
  logic [4:0]  coef_index_of [0:1];
  logic [35:0] coef_word_of [0:1];

  initial begin
    for (int chain = 0; chain < 2; chain++) begin
      ref_i_of[chain] = 16'h0000;
      ref_q_of[chain] = 16'h0000;
      ref_valid_of[chain] = 1'b0;
    end
  end

  assign chain0_ref_i     = ref_i_of[0];
  assign chain0_ref_q     = ref_q_of[0];
  assign chain0_ref_valid = ref_valid_of[0];
  assign chain1_ref_i     = ref_i_of[1];
  assign chain1_ref_q     = ref_q_of[1];
  assign chain1_ref_valid = ref_valid_of[1];

  assign coef_valid_of[0] = chain0_coef_valid;
  assign coef_last_of[0]  = chain0_coef_last;
  assign coef_index_of[0] = chain0_coef_index;
  assign coef_word_of[0]  = {chain0_coef_q, chain0_coef_i};
  assign coef_valid_of[1] = chain1_coef_valid;
  assign coef_last_of[1]  = chain1_coef_last;
  assign coef_index_of[1] = chain1_coef_index;
  assign coef_word_of[1]  = {chain1_coef_q, chain1_coef_i};

  // =========================================================================
  // Run settings and case data
  // =========================================================================

  string test_name = "";
  string case_set = "chain";
  real   core_period_ns = 1.17647;
  real   ring_period_ns = 5.0;
  real   watchdog_ns = 250000.0;

  logic [31:0] x_memory      [0:2*256*MAX_BLOCKS-1];
  logic [31:0] y_memory      [0:2*256*MAX_BLOCKS-1];
  logic [35:0] coef_memory   [0:2*32*MAX_PUBS-1];
  logic [39:0] blocks_memory [0:2*MAX_BLOCKS-1];
  logic [15:0] regs_memory   [0:2*MAX_REGS-1];
  logic [31:0] meta_memory   [0:2*META_LINES-1];

  int block_total [0:1];
  int pub_total [0:1];

  // =========================================================================
  // Clocks and edge counters
  // =========================================================================

  // Each counter advances just before its rising edge, so a process woken
  // by the edge reads that edge's number.
  longint core_edge = 0;
  longint ring_edge = 0;

  task automatic core_clock_loop();
    #(core_period_ns / 2.0);
    forever begin
      core_edge = core_edge + 1;
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  endtask

  // Ring clock, offset from the core clock
  task automatic ring_clock_loop();
    #(1.3);
    forever begin
      ring_edge = ring_edge + 1;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // =========================================================================
  // Error reporting
  // =========================================================================

  int error_count = 0;
  int check_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 200)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    else if (error_count == 201)
      $display("ERROR [%s] further errors are counted, not printed", test_name);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint expected);
    check_count = check_count + 1;
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    check_count = check_count + 1;
    if (!condition)
      fail(what);
  endfunction

  task automatic finish_run();
    $display("SUMMARY [%s] publications %0d and %0d, %0d checks, %0d errors, core edge %0d, ring edge %0d",
             test_name, pub_count[0], pub_count[1], check_count, error_count, core_edge, ring_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // =========================================================================
  // Core monitor: observation pass-through and both actuator interfaces
  // =========================================================================

  // The logic sees the reset pin two edges late, or at once in test mode.
  logic        core_pin_d1 = 1'b0;
  logic        core_pin_d2 = 1'b0;
  logic [3:0]  core_reset_history = 4'hF;
  logic        core_judge = 1'b0;
  logic [35:0] obs_history [0:OBS_LATENCY-1];

  initial
    for (int k = 0; k < OBS_LATENCY; k++)
      obs_history[k] = 36'd0;

  // Publications, by chain
  int          pub_count [0:1];
  int          pub_word [0:1];
  bit          pub_forbidden [0:1];
  int          pub_mismatches = 0;
  longint      pub_start_edge [0:2*MAX_PUBS-1];
  longint      pub_end_edge [0:2*MAX_PUBS-1];
  logic [35:0] pub_words [0:63];

  initial
    for (int chain = 0; chain < 2; chain++) begin
      pub_count[chain] = 0;
      pub_word[chain] = 0;
      pub_forbidden[chain] = 1'b1;
    end

  function automatic void compare_publication(input int chain, input int number);
    logic [35:0] expected;
    for (int index = 0; index < 32; index++) begin
      expected = coef_memory[(chain*MAX_PUBS + number)*32 + index];
      check_count = check_count + 1;
      if (pub_words[chain*32 + index] !== expected) begin
        pub_mismatches = pub_mismatches + 1;
        fail($sformatf("chain %0d publication %0d index %0d: expected coef_i 0x%05h coef_q 0x%05h, seen 0x%05h 0x%05h",
                       chain, number, index, expected[17:0], expected[35:18],
                       pub_words[chain*32 + index][17:0], pub_words[chain*32 + index][35:18]));
      end
    end
  endfunction

  function automatic void watch_actuator(input int chain);
    int word;
    word = pub_word[chain];
    if (core_reset_history[0]) begin
      if (coef_valid_of[chain] !== 1'b0 || coef_last_of[chain] !== 1'b0)
        fail($sformatf("chain %0d: coef_valid or coef_last high in core reset", chain));
      pub_word[chain] = 0;
    end else if (coef_valid_of[chain] === 1'b1) begin
      if (word == 0) begin
        if (pub_forbidden[chain])
          fail($sformatf("chain %0d: publication starts while none is due", chain));
        if (pub_count[chain] >= MAX_PUBS) begin
          fail($sformatf("chain %0d: more publications than the bench holds", chain));
          pub_count[chain] = MAX_PUBS - 1;
        end
        pub_start_edge[chain*MAX_PUBS + pub_count[chain]] = core_edge;
      end
      if (coef_index_of[chain] !== word[4:0])
        fail($sformatf("chain %0d publication %0d: coef_index %0d where %0d was due",
                       chain, pub_count[chain], coef_index_of[chain], word));
      if (coef_last_of[chain] !== (word == 31))
        fail($sformatf("chain %0d publication %0d: coef_last %0b with word %0d",
                       chain, pub_count[chain], coef_last_of[chain], word));
      pub_words[chain*32 + word] = coef_word_of[chain];
      word = word + 1;
      if (word == 32) begin
        if (pub_count[chain] < pub_total[chain])
          compare_publication(chain, pub_count[chain]);
        else
          fail($sformatf("chain %0d: publication %0d is beyond the case's %0d", chain, pub_count[chain], pub_total[chain]));
        pub_end_edge[chain*MAX_PUBS + pub_count[chain]] = core_edge;
        $display("NOTE [%s] chain %0d publication %0d ends at core edge %0d", test_name, chain, pub_count[chain], core_edge);
        pub_count[chain] = pub_count[chain] + 1;
        word = 0;
      end
      pub_word[chain] = word;
    end else begin
      if (coef_valid_of[chain] !== 1'b0 || coef_last_of[chain] !== 1'b0)
        fail($sformatf("chain %0d: coef_valid %0b coef_last %0b outside a publication",
                       chain, coef_valid_of[chain], coef_last_of[chain]));
      if (word != 0)
        fail($sformatf("chain %0d publication %0d broken off after %0d words", chain, pub_count[chain], word));
      pub_word[chain] = 0;
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    logic        reset_now;
    logic        valid_expected;
    logic [35:0] obs_expected;
    reset_now = test_mode ? !core_rst_n : !core_pin_d2;

    if (core_judge) begin
      // obs_out in cycle t + 4 is obs_in in cycle t, valid low after a reset
      obs_expected = obs_history[OBS_LATENCY-1];
      valid_expected = obs_expected[35] && core_reset_history == 4'h0;
      if (obs_out_valid !== valid_expected)
        fail($sformatf("obs_out_valid %0b, expected %0b from obs_in four cycles earlier", obs_out_valid, valid_expected));
      else if (valid_expected && {obs_out_tag, obs_out_q, obs_out_i} !== obs_expected[34:0])
        fail($sformatf("obs_out tag %0d q 0x%04h i 0x%04h, expected tag %0d q 0x%04h i 0x%04h from four cycles earlier",
                       obs_out_tag, obs_out_q, obs_out_i, obs_expected[34:32], obs_expected[31:16], obs_expected[15:0]));
      watch_actuator(0);
      watch_actuator(1);
    end

    for (int k = OBS_LATENCY - 1; k > 0; k--)
      obs_history[k] = obs_history[k-1];
    obs_history[0] = {obs_in_valid, obs_in_tag, obs_in_q, obs_in_i};
    core_reset_history = {core_reset_history[2:0], reset_now};
    if (reset_now && core_edge >= 3)
      core_judge = 1'b1;
    core_pin_d2 = core_pin_d1;
    core_pin_d1 = core_rst_n;
  end

  // =========================================================================
  // Sample streams
  // =========================================================================

  // One window at a time on the shared observation stream. Chain c's
  // samples reach its instance 2c cycles after the row's west edge, so y(k)
  // is driven ALIGN_DELAY - 2c cycles after x(k). Outside its samples the
  // stream carries traffic of the chip's other chains (tags 2 to 7), and
  // between windows traffic of every chain.
  bit          stream_busy = 1'b0;
  bit          stream_claimed = 1'b0;
  int          stream_chain = 0;
  int          stream_block = 0;
  int          stream_offset = 0;
  int          stream_length = 0;
  int          stream_step = 0;
  logic [2:0]  stream_tag = 3'd0;
  longint      stream_end_edge = 0;
  longint      window_first_edge [0:2*MAX_BLOCKS-1];
  longint      window_last_edge [0:2*MAX_BLOCKS-1];
  longint      chain_window_end [0:1];

  initial
    for (int chain = 0; chain < 2; chain++)
      chain_window_end[chain] = 0;

  always @(posedge core_clk) begin : stream_driver
    logic [31:0] noise;
    logic [31:0] word;
    int          sample;
    int          base;
    for (int chain = 0; chain < 2; chain++) begin
      noise = $urandom;
      ref_valid_of[chain] <= 1'b0;
      ref_i_of[chain] <= noise[15:0];
      ref_q_of[chain] <= noise[31:16];
    end
    noise = $urandom;
    obs_in_valid <= noise[5];
    obs_in_tag <= noise[8:6];
    obs_in_i <= noise[31:16];
    obs_in_q <= ~noise[15:0];

    if (stream_busy) begin
      base = (stream_chain*MAX_BLOCKS + stream_block)*256;
      if (stream_step == 0)
        window_first_edge[stream_chain*MAX_BLOCKS + stream_block] = core_edge + 1;
      if (stream_step < 256) begin
        word = x_memory[base + stream_step];
        ref_valid_of[stream_chain] <= 1'b1;
        ref_i_of[stream_chain] <= word[15:0];
        ref_q_of[stream_chain] <= word[31:16];
      end
      sample = stream_step - stream_offset;
      if (sample >= 0 && sample < 256) begin
        word = y_memory[base + sample];
        obs_in_valid <= 1'b1;
        obs_in_tag <= stream_tag;
        obs_in_i <= word[15:0];
        obs_in_q <= word[31:16];
      end else begin
        obs_in_tag <= 3'(2 + noise[10:8] % 6);
      end
      stream_step = stream_step + 1;
      if (stream_step == stream_length) begin
        window_last_edge[stream_chain*MAX_BLOCKS + stream_block] = core_edge + 1 + 2*stream_chain;
        chain_window_end[stream_chain] = core_edge + 1 + 2*stream_chain;
        stream_end_edge = core_edge + 1;
        stream_busy = 1'b0;
      end
    end
  end

  // =========================================================================
  // Ring monitor: both nodes modeled byte by byte
  // =========================================================================

  typedef struct packed {
    logic       frame;
    logic       known;
    logic [7:0] data;
  } ring_byte_t;

  localparam ring_byte_t RING_IDLE = '{frame: 1'b0, known: 1'b1, data: 8'h00};

  logic       ring_pin_d1 = 1'b0;
  logic       ring_pin_d2 = 1'b0;
  logic       ring_judge = 1'b0;
  bit         node_seen_low [0:1];
  int         node_count [0:1];
  logic [7:0] node_header [0:1];
  ring_byte_t node_out_d1 [0:1];
  ring_byte_t node_out_d2 [0:1];

  initial
    for (int node = 0; node < 2; node++) begin
      node_seen_low[node] = 1'b0;
      node_count[node] = 0;
      node_header[node] = 8'h00;
      node_out_d1[node] = RING_IDLE;
      node_out_d2[node] = RING_IDLE;
    end

  // The byte that a node's east register will show two edges after its west
  // register samples the input byte.
  function automatic ring_byte_t node_step(input int node, input bit reset_now, input ring_byte_t in_byte);
    ring_byte_t out_byte;
    out_byte = RING_IDLE;
    if (reset_now) begin
      // The last reset cycle counts as seen when the strobe is low in it.
      node_seen_low[node] = !in_byte.frame;
      node_count[node] = 0;
    end else if (!node_seen_low[node]) begin
      if (!in_byte.frame)
        node_seen_low[node] = 1'b1;
      node_count[node] = 0;
    end else if (in_byte.frame) begin
      out_byte = in_byte;
      if (node_count[node] == 0) begin
        node_header[node] = in_byte.data;
        out_byte.data[3:0] = in_byte.data[3:0] - 4'd1;
      end else if (node_count[node] == 2 && node_header[node][7] && node_header[node][3:0] == 4'd0) begin
        out_byte.known = 1'b0;
      end
      node_count[node] = node_count[node] + 1;
    end else begin
      // The data byte of a gap between frames is free.
      out_byte.known = 1'b0;
      node_count[node] = 0;
    end
    return out_byte;
  endfunction

  // Frames leaving the row, by the ring edge of their first byte
  logic        out_previous = 1'b0;
  longint      out_start = 0;
  int          out_length_now = 0;
  logic [63:0] out_bytes_now = 64'd0;
  int          out_length [longint];
  logic [63:0] out_bytes [longint];

  always @(posedge ring_clk) begin : ring_monitor
    logic       reset_now;
    ring_byte_t expected;
    ring_byte_t west_in;
    ring_byte_t east_in;
    ring_byte_t west_out;
    ring_byte_t east_out;
    reset_now = test_mode ? !ring_rst_n : !ring_pin_d2;

    if (ring_judge) begin
      expected = node_out_d2[1];
      if (ring_out_frame !== expected.frame)
        fail($sformatf("ring_out_frame %0b, expected %0b at ring edge %0d", ring_out_frame, expected.frame, ring_edge));
      else if (expected.known && ring_out_data !== expected.data)
        fail($sformatf("ring_out_data 0x%02h, expected 0x%02h at ring edge %0d", ring_out_data, expected.data, ring_edge));

      if (ring_out_frame === 1'b1) begin
        if (!out_previous) begin
          out_start = ring_edge;
          out_length_now = 0;
          out_bytes_now = 64'd0;
        end
        if (out_length_now < 8)
          out_bytes_now[8*out_length_now +: 8] = ring_out_data;
        out_length_now = out_length_now + 1;
      end else if (out_previous) begin
        out_length[out_start] = out_length_now;
        out_bytes[out_start] = out_bytes_now;
      end
      out_previous = (ring_out_frame === 1'b1);
    end

    // u_east's input now is what u_west shows now.
    west_in = '{frame: ring_in_frame, known: 1'b1, data: ring_in_data};
    east_in = node_out_d2[0];
    west_out = node_step(0, reset_now, west_in);
    east_out = node_step(1, reset_now, east_in);
    if (reset_now) begin
      node_out_d1[0] = RING_IDLE;
      node_out_d1[1] = RING_IDLE;
    end
    node_out_d2[0] = node_out_d1[0];
    node_out_d2[1] = node_out_d1[1];
    node_out_d1[0] = west_out;
    node_out_d1[1] = east_out;

    if (reset_now && ring_edge >= 3)
      ring_judge = 1'b1;
    ring_pin_d2 = ring_pin_d1;
    ring_pin_d1 = ring_rst_n;
  end

  // =========================================================================
  // Ring driver and register model
  // =========================================================================

  bit ring_locked = 1'b0;

  // Ring-side registers and the core's shadow copy, 256 addresses per
  // instance, u_west first
  logic [7:0] ring_registers [0:511];
  logic [7:0] core_registers [0:511];

  task automatic ring_lock();
    while (ring_locked)
      @(posedge ring_clk);
    ring_locked = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_locked = 1'b0;
  endtask

  // Drives a frame (byte k in bits 8k+7:8k) and one idle cycle after it.
  // Inputs change on the falling edge, because Verilator makes non-blocking
  // assignments in tasks of initial blocks blocking.
  task automatic ring_send_unlocked(input logic [63:0] bytes, input int length, output longint first_edge);
    first_edge = -1;
    for (int k = 0; k < length; k++) begin
      @(negedge ring_clk);
      if (k == 0)
        first_edge = ring_edge + 1;
      ring_in_frame = 1'b1;
      ring_in_data = bytes[8*k +: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_send(input logic [63:0] bytes, input int length, output longint first_edge);
    ring_lock();
    ring_send_unlocked(bytes, length, first_edge);
    ring_unlock();
  endtask

  // Reads for the chip's other instances (HOP 2 to 7), each started after
  // two idle ring cycles, keep every gap shorter than the four quiet cycles
  // that a reload waits for. Frames of other processes still get the ring.
  bit ring_busy = 1'b0;

  task automatic keep_ring_busy();
    longint first_edge;
    int     idle;
    int     hop;
    idle = 0;
    hop = 2;
    while (ring_busy) begin
      @(posedge ring_clk);
      idle = (ring_in_frame === 1'b1) ? 0 : idle + 1;
      if (ring_busy && idle >= 2 && !ring_locked) begin
        ring_locked = 1'b1;
        ring_send_unlocked({40'd0, 8'($urandom), REG_ID, 4'h8, 4'(hop)}, 3, first_edge);
        ring_locked = 1'b0;
        idle = 0;
        hop = (hop == 7) ? 2 : hop + 1;
      end
    end
  endtask

  function automatic bit register_writable(input logic [7:0] address);
    return (address >= 8'h01 && address <= 8'h04) ||
           (address >= 8'h08 && address <= 8'h0A) ||
           (address >= 8'h0C && address <= 8'h0E) ||
           (address >= 8'h10 && address <= 8'h12) ||
           (address >= 8'h14 && address <= 8'h16) ||
           (address >= 8'h20 && address <= 8'h2F);
  endfunction

  function automatic bit register_is_status(input logic [7:0] address);
    return address >= REG_STATUS && address <= REG_UPDATE_CYCLES + 8'd1;
  endfunction

  function automatic logic [7:0] register_mask(input logic [7:0] address);
    if (address == REG_CHAIN)
      return 8'h07;
    if (address == REG_ALIGN_HIGH)
      return 8'h03;
    return 8'hFF;
  endfunction

  function automatic logic [7:0] register_default(input logic [7:0] address);
    case (address)
      REG_UPDATE_COUNT: return 8'd238;
      8'h08:            return 8'h71;
      8'h09:            return 8'h7D;
      8'h0A:            return 8'h3F;
      8'h0C:            return 8'h4B;
      8'h0D:            return 8'h81;
      8'h0E:            return 8'h3F;
      8'h11:            return 8'hC8;
      8'h12:            return 8'h42;
      8'h15:            return 8'h80;
      8'h16:            return 8'h53;
      8'h2F:            return 8'h40;
      REG_ID:           return 8'hD7;
      default:          return 8'h00;
    endcase
  endfunction

  function automatic void ring_registers_default();
    for (int address = 0; address < 256; address++) begin
      ring_registers[address] = register_default(8'(address));
      ring_registers[256 + address] = register_default(8'(address));
    end
  endfunction

  function automatic int core_align(input int node);
    return int'(core_registers[256*node + REG_ALIGN_LOW]) + 256*int'(core_registers[256*node + REG_ALIGN_HIGH][1:0]);
  endfunction

  // A write frame. HOP 0 addresses u_west and HOP 1 u_east; a write to
  // CONTROL also loads that instance's shadow copy.
  task automatic ring_write(input logic [3:0] hop, input logic [7:0] address, input logic [7:0] data);
    longint first_edge;
    int node;
    ring_send({40'd0, data, address, 4'h0, hop}, 3, first_edge);
    if (hop < 4'd2) begin
      node = int'(hop);
      if (register_writable(address))
        ring_registers[256*node + address] = data & register_mask(address);
      if (address == REG_CONTROL)
        for (int k = 0; k < 256; k++)
          core_registers[256*node + k] = ring_registers[256*node + k];
    end
  endtask

  // The toggle follows the frame by one ring cycle, then two synchronizer
  // flops and the load on the core side.
  task automatic wait_apply();
    ring_cycles(2);
    core_cycles(8);
  endtask

  // A read frame. The reply leaves the row four ring cycles after it
  // entered, with HOP decremented twice; only HOP 0 and 1 replace the data.
  task automatic ring_read(input logic [3:0] hop, input logic [7:0] address, output logic [7:0] data);
    longint first_edge;
    longint reply_edge;
    logic [7:0] probe;
    logic [63:0] bytes;
    probe = 8'($urandom);
    ring_send({40'd0, probe, address, 4'h8, hop}, 3, first_edge);
    reply_edge = first_edge + RING_LATENCY;
    data = 8'h00;
    for (int attempt = 0; attempt < 8 && !out_length.exists(reply_edge); attempt++)
      @(posedge ring_clk);
    if (!out_length.exists(reply_edge)) begin
      fail($sformatf("read of 0x%02h with HOP %0d: no frame on ring_out %0d cycles later", address, hop, RING_LATENCY));
      return;
    end
    bytes = out_bytes[reply_edge];
    expect_equal($sformatf("read of 0x%02h with HOP %0d: frame length", address, hop), out_length[reply_edge], 3);
    expect_equal($sformatf("read of 0x%02h with HOP %0d: header", address, hop), bytes[7:0], {4'h8, hop - 4'd2});
    expect_equal($sformatf("read of 0x%02h with HOP %0d: address byte", address, hop), bytes[15:8], address);
    data = bytes[23:16];
    if (hop >= 4'd2)
      expect_equal($sformatf("read of 0x%02h with HOP %0d: data byte passed both nodes", address, hop), data, probe);
    out_length.delete(reply_edge);
    out_bytes.delete(reply_edge);
  endtask

  task automatic check_register(input int node, input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    ring_read(4'(node), address, data);
    expect_equal($sformatf("%s, instance %0d register 0x%02h", what, node, address), data, expected);
  endtask

  task automatic wait_register(input int node, input logic [7:0] address, input logic [7:0] mask,
                               input logic [7:0] expected, input string what);
    logic [7:0] data;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ring_read(4'(node), address, data);
      if ((data & mask) == expected)
        return;
    end
    fail($sformatf("%s: instance %0d register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h",
                   what, node, address, data, expected, mask));
  endtask

  // STOP acts at the end of an update at the latest.
  task automatic wait_stopped(input int node);
    logic [7:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(4'(node), REG_STATUS, data);
      if ((data & (STATUS_INITIALIZED | STATUS_RUNNING | STATUS_CMD_PENDING)) == STATUS_INITIALIZED)
        return;
    end
    fail($sformatf("instance %0d not stopped: STATUS 0x%02h", node, data));
  endtask

  // Reads addresses 0x00 to 0x7F, 0x80 and 0xFF of one instance. Status
  // registers are left out, being snapshots of the core.
  task automatic check_register_map(input int node, input string what);
    logic [7:0] data;
    logic [7:0] expected;
    for (int address = 0; address < 130; address++) begin
      logic [7:0] at;
      at = (address < 128) ? 8'(address) : (address == 128 ? 8'h80 : 8'hFF);
      if (register_is_status(at))
        continue;
      ring_read(4'(node), at, data);
      if (at == REG_ID)
        expected = 8'hD7;
      else if (register_writable(at))
        expected = ring_registers[256*node + int'(at)];
      else
        expected = 8'h00;
      expect_equal($sformatf("%s: instance %0d register 0x%02h", what, node, at), data, expected);
    end
  endtask

  task automatic check_both_maps(input string what);
    check_register_map(0, what);
    check_register_map(1, what);
  endtask

  // =========================================================================
  // Case files
  // =========================================================================

  logic [31:0] load_x    [0:256*MAX_BLOCKS-1];
  logic [31:0] load_y    [0:256*MAX_BLOCKS-1];
  logic [35:0] load_coef [0:32*MAX_PUBS-1];
  logic [39:0] load_blocks [0:MAX_BLOCKS-1];
  logic [15:0] load_regs [0:MAX_REGS-1];
  logic [31:0] load_meta [0:META_LINES-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_chain(input int chain);
    string directory;
    directory = $sformatf("tests/cases/row_%s%0d", case_set, chain);
    foreach (load_regs[k])
      load_regs[k] = 16'hFFFF;
    foreach (load_meta[k])
      load_meta[k] = 32'd0;
    foreach (load_blocks[k])
      load_blocks[k] = 40'd0;
    foreach (load_x[k])
      load_x[k] = 32'd0;
    foreach (load_y[k])
      load_y[k] = 32'd0;
    foreach (load_coef[k])
      load_coef[k] = 36'd0;
    if (!file_exists({directory, "/regs.hex"}) || !file_exists({directory, "/blocks.hex"}) ||
        !file_exists({directory, "/x.hex"}) || !file_exists({directory, "/y.hex"}) ||
        !file_exists({directory, "/coef.hex"}) || !file_exists({directory, "/meta.hex"})) begin
      fail($sformatf("case files of chain %0d missing under %s", chain, directory));
      finish_run();
    end
    $readmemh({directory, "/regs.hex"}, load_regs);
    $readmemh({directory, "/blocks.hex"}, load_blocks);
    $readmemh({directory, "/x.hex"}, load_x);
    $readmemh({directory, "/y.hex"}, load_y);
    $readmemh({directory, "/coef.hex"}, load_coef);
    $readmemh({directory, "/meta.hex"}, load_meta);
    for (int k = 0; k < 256*MAX_BLOCKS; k++) begin
      x_memory[chain*256*MAX_BLOCKS + k] = load_x[k];
      y_memory[chain*256*MAX_BLOCKS + k] = load_y[k];
    end
    for (int k = 0; k < 32*MAX_PUBS; k++)
      coef_memory[chain*32*MAX_PUBS + k] = load_coef[k];
    for (int k = 0; k < MAX_BLOCKS; k++)
      blocks_memory[chain*MAX_BLOCKS + k] = load_blocks[k];
    for (int k = 0; k < MAX_REGS; k++)
      regs_memory[chain*MAX_REGS + k] = load_regs[k];
    for (int k = 0; k < META_LINES; k++)
      meta_memory[chain*META_LINES + k] = load_meta[k];
    block_total[chain] = int'(load_meta[0]);
    pub_total[chain] = int'(load_meta[1]);
    if (block_total[chain] > MAX_BLOCKS || pub_total[chain] > MAX_PUBS || pub_total[chain] < 1) begin
      fail($sformatf("chain %0d: %0d blocks and %0d publications do not fit the bench",
                     chain, block_total[chain], pub_total[chain]));
      finish_run();
    end
    for (int block = 0; block < block_total[chain]; block++)
      if (load_blocks[block][0]) begin
        fail($sformatf("chain %0d block %0d asks for a register write, which the row bench does not make", chain, block));
        finish_run();
      end
  endtask

  function automatic int block_send_after(input int chain, input int block);
    return int'(blocks_memory[chain*MAX_BLOCKS + block][39:32]);
  endfunction

  function automatic int block_count(input int chain, input int block);
    return int'(blocks_memory[chain*MAX_BLOCKS + block][15:8]);
  endfunction

  // Writes the chain's register list to its own instance.
  task automatic apply_register_list(input int chain);
    logic [15:0] entry;
    for (int k = 0; k < MAX_REGS; k++) begin
      entry = regs_memory[chain*MAX_REGS + k];
      if (entry == 16'hFFFF)
        break;
      ring_write(4'(chain), entry[15:8], entry[7:0]);
    end
  endtask

  // Writes the chain's second register list, then CONTROL = 0, which applies
  // it. The list follows the first FFFF of regs.hex.
  task automatic apply_second_list(input int chain);
    logic [15:0] entry;
    int first;
    first = 0;
    while (first < MAX_REGS && regs_memory[chain*MAX_REGS + first] != 16'hFFFF)
      first++;
    for (int k = first + 1; k < MAX_REGS; k++) begin
      entry = regs_memory[chain*MAX_REGS + k];
      if (entry == 16'hFFFF)
        break;
      ring_write(4'(chain), entry[15:8], entry[7:0]);
    end
    ring_write(4'(chain), REG_CONTROL, 8'h00);
    $display("NOTE [%s] chain %0d second register list applied at core edge %0d", test_name, chain, core_edge);
  endtask

  // =========================================================================
  // Sequences
  // =========================================================================

  task automatic reset_both();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      core_cycles(8);
      ring_cycles(5);
    join
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_registers_default();
    for (int k = 0; k < 512; k++)
      core_registers[k] = ring_registers[k];
    // Both sides ready and the reload after the core reset done
    ring_cycles(16);
  endtask

  function automatic longint block_timeout(input int updates);
    return longint'(BASIS_CYCLES_LIMIT) + longint'(updates) * UPDATE_CYCLES_LIMIT + 4000;
  endfunction

  function automatic int largest_count(input int chain);
    int largest;
    largest = 1;
    for (int block = 0; block < block_total[chain]; block++)
      if (block_count(chain, block) == 0 || block_count(chain, block) > 238)
        largest = 238;
      else if (block_count(chain, block) > largest)
        largest = block_count(chain, block);
    return largest;
  endfunction

  // Long enough for two blocks of the chain's largest count, and the other
  // chain's window
  function automatic longint chain_timeout(input int chain);
    return 2*block_timeout(largest_count(chain)) + 1000;
  endfunction

  task automatic wait_publications(input int chain, input int count, input longint timeout_cycles, input string what);
    longint limit;
    limit = core_edge + timeout_cycles;
    while (pub_count[chain] < count) begin
      @(posedge core_clk);
      if (core_edge > limit) begin
        fail($sformatf("chain %0d %s: publication %0d not seen within %0d core cycles",
                       chain, what, count - 1, timeout_cycles));
        finish_run();
      end
    end
  endtask

  // INIT through the chain's own HOP. The other instance must stay quiet.
  task automatic initialize(input int chain);
    pub_forbidden[chain] = 1'b0;
    ring_write(4'(chain), REG_CONTROL, CMD_INIT);
    wait_publications(chain, pub_count[chain] + 1, 20000, "INIT");
    ring_cycles(4);
    wait_register(chain, REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING | STATUS_CMD_PENDING,
                  STATUS_INITIALIZED, "STATUS after INIT");
  endtask

  // INIT followed at once by RUN, which arrives while INIT is pending and is
  // refused. The instance ends INIT stopped with CMD_REFUSED, which CLEAR
  // then removes.
  task automatic initialize_refusing_run(input int chain);
    pub_forbidden[chain] = 1'b0;
    ring_write(4'(chain), REG_CONTROL, CMD_INIT);
    ring_write(4'(chain), REG_CONTROL, CMD_RUN);
    wait_publications(chain, pub_count[chain] + 1, 20000, "INIT");
    ring_cycles(4);
    wait_register(chain, REG_STATUS, 8'hFF, STATUS_INITIALIZED, "STATUS after INIT and a RUN while INIT was pending");
    check_register(chain, REG_FLAGS, FLAG_CMD_REFUSED, "FLAGS after a RUN while INIT was pending");
    ring_write(4'(chain), REG_CONTROL, CMD_CLEAR);
    wait_apply();
    wait_register(chain, REG_FLAGS, 8'hFF, 8'h00, "FLAGS after CLEAR");
  endtask

  // Sends one block of a chain once the shared stream is free and the
  // chain's capture unit has had time to arm.
  task automatic send_block(input int chain, input int block);
    longint earliest;
    while (stream_claimed)
      @(posedge core_clk);
    stream_claimed = 1'b1;
    earliest = stream_end_edge + 16;
    if (chain_window_end[chain] + 16 > earliest)
      earliest = chain_window_end[chain] + 16;
    if (pub_count[chain] > 0 && pub_end_edge[chain*MAX_PUBS + pub_count[chain] - 1] + 16 > earliest)
      earliest = pub_end_edge[chain*MAX_PUBS + pub_count[chain] - 1] + 16;
    while (core_edge < earliest)
      @(posedge core_clk);
    @(negedge core_clk);
    expect_equal($sformatf("CHAIN in the shadow copy of instance %0d", chain),
                 core_registers[256*chain + REG_CHAIN], chain);
    stream_chain = chain;
    stream_block = block;
    stream_offset = core_align(chain) - 2*chain;
    if (stream_offset < 0) begin
      fail($sformatf("chain %0d: ALIGN_DELAY %0d is shorter than the stream's way to its instance", chain, core_align(chain)));
      finish_run();
    end
    stream_length = (stream_offset + 256 > 256) ? stream_offset + 256 : 256;
    stream_tag = core_registers[256*chain + REG_CHAIN][2:0];
    stream_step = 0;
    stream_busy = 1'b1;
    wait (!stream_busy);
    stream_claimed = 1'b0;
    @(posedge core_clk);
  endtask

  task automatic run_chain_block_range(input int chain, input int first, input int last);
    for (int block = first; block <= last; block++) begin
      wait_publications(chain, block_send_after(chain, block) + 1, chain_timeout(chain),
                        $sformatf("before block %0d", block));
      send_block(chain, block);
      $display("NOTE [%s] chain %0d block %0d window from core edge %0d to %0d", test_name, chain, block,
               window_first_edge[chain*MAX_BLOCKS + block], window_last_edge[chain*MAX_BLOCKS + block]);

      // The special block of a case gets the second register list in its
      // basis phase, which starts when its window ends if no block is in
      // process. The list lands long before the block's first update, so the
      // model takes taps from the next block on and the update registers
      // from this block's first update.
      if (block == int'(meta_memory[chain*META_LINES + 6]))
        apply_second_list(chain);
    end
  endtask

  task automatic run_chain_blocks(input int chain);
    run_chain_block_range(chain, 0, block_total[chain] - 1);
  endtask

  // Both resets, ID through both nodes, each chain's registers through its
  // own HOP, INIT and RUN of both.
  task automatic start_chains(input bit refuse_run = 1'b0);
    logic [7:0] data;
    reset_both();
    check_register(0, REG_ID, 8'hD7, "ID");
    check_register(1, REG_ID, 8'hD7, "ID");
    ring_read(4'd2, REG_ID, data);
    apply_register_list(0);
    apply_register_list(1);
    check_both_maps("case registers");
    for (int chain = 0; chain < 2; chain++)
      if (refuse_run)
        initialize_refusing_run(chain);
      else
        initialize(chain);
    ring_write(4'd0, REG_CONTROL, CMD_RUN);
    ring_write(4'd1, REG_CONTROL, CMD_RUN);
    wait_apply();
    wait_register(0, REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN");
    wait_register(1, REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN");
  endtask

  // Every publication seen, each block's window between the publication
  // that it was observed under and the next, and the status of both.
  task automatic final_chain_checks(input int chain, input logic [7:0] status);
    logic [7:0] data;
    logic [7:0] low;
    logic [7:0] high;
    int send_after;
    expect_equal($sformatf("chain %0d publications seen", chain), pub_count[chain], pub_total[chain]);
    for (int block = 0; block < block_total[chain]; block++) begin
      send_after = block_send_after(chain, block);
      expect_true($sformatf("chain %0d block %0d: window opened before publication %0d ended", chain, block, send_after),
                  window_first_edge[chain*MAX_BLOCKS + block] > pub_end_edge[chain*MAX_PUBS + send_after]);
      if (send_after + 1 < pub_count[chain])
        expect_true($sformatf("chain %0d block %0d: window still open when publication %0d started",
                              chain, block, send_after + 1),
                    window_last_edge[chain*MAX_BLOCKS + block] < pub_start_edge[chain*MAX_PUBS + send_after + 1]);
    end
    check_register(chain, REG_STATUS, status, "STATUS at the end");
    check_register(chain, REG_FLAGS, 8'(meta_memory[chain*META_LINES + 3]), "FLAGS at the end");
    check_register(chain, REG_WINDOW_DISCARDS, 8'(meta_memory[chain*META_LINES + 4]), "WINDOW_DISCARDS at the end");
    check_register(chain, REG_BLOCKS, 8'(pub_count[chain]), "BLOCKS, INIT's publication included");
    check_register(chain, REG_CONTROL, 8'h00, "CONTROL");
    if (pub_total[chain] < 2)
      return;
    ring_read(4'(chain), REG_TURNAROUND_MAX, data);
    expect_equal($sformatf("instance %0d TURNAROUND_MAX", chain), data, TURNAROUND_CYCLES);
    ring_read(4'(chain), REG_UPDATE_CYCLES, low);
    ring_read(4'(chain), REG_UPDATE_CYCLES + 8'd1, high);
    $display("NOTE [%s] instance %0d TURNAROUND_MAX %0d UPDATE_CYCLES %0d", test_name, chain, data, {high, low});

    // UPDATE_CYCLES spans two updates of one block, so it is not checked
    // where every block has a single update.
    if (largest_count(chain) > 1)
      expect_equal($sformatf("instance %0d UPDATE_CYCLES", chain), {high, low}, UPDATE_CYCLES);
  endtask

  task automatic final_checks();
    ring_cycles(8);
    final_chain_checks(0, STATUS_INITIALIZED | STATUS_RUNNING);
    final_chain_checks(1, STATUS_INITIALIZED | STATUS_RUNNING);
    expect_equal("publication words that differ from the model", pub_mismatches, 0);
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // Both chains adapt at once through the shared observation stream.
  task automatic run_workload();
    start_chains();
    fork
      run_chain_blocks(0);
      run_chain_blocks(1);
    join
    wait_publications(0, pub_total[0], chain_timeout(0), "last block");
    wait_publications(1, pub_total[1], chain_timeout(1), "last block");
    final_checks();
  endtask

  // One block of one update on each chain from INIT, whose publication
  // holds exact Q3.15 ties and saturated words, then a block of four
  // updates on u_east under its second register list. Each INIT is followed
  // at once by a RUN that must be refused.
  task automatic run_limits();
    start_chains(1'b1);
    fork
      run_chain_blocks(0);
      run_chain_blocks(1);
    join
    wait_publications(0, pub_total[0], chain_timeout(0), "last block");
    wait_publications(1, pub_total[1], chain_timeout(1), "last block");
    final_checks();
  endtask

  // Register ring through both nodes, then INIT of each through its HOP.
  task automatic run_ring();
    logic [7:0] data;
    logic [7:0] pattern;
    longint first_edge;
    reset_both();
    check_register(0, REG_ID, 8'hD7, "ID");
    check_register(1, REG_ID, 8'hD7, "ID");
    check_both_maps("defaults");

    // Complementary patterns, different in the two instances
    for (int round = 0; round < 2; round++) begin
      for (int node = 0; node < 2; node++)
        for (int address = 0; address < 128; address++) begin
          if (!register_writable(8'(address)))
            continue;
          pattern = 8'(address * 37 + 8'h5A) ^ (node == 0 ? 8'h00 : 8'hC3);
          ring_write(4'(node), 8'(address), round == 0 ? pattern : ~pattern);
        end
      check_both_maps($sformatf("pattern %0d", round));
    end

    // Read-only and unmapped addresses ignore writes
    for (int node = 0; node < 2; node++)
      for (int address = 'h30; address < 256; address += 7)
        ring_write(4'(node), 8'(address), 8'(~address));
    ring_write(4'd0, REG_ID, 8'h00);
    ring_write(4'd1, REG_STATUS, 8'hFF);
    check_both_maps("after writes to read-only and unmapped addresses");

    // HOP 2 and above pass both nodes and act in neither
    for (int hop = 2; hop < 16; hop++) begin
      ring_write(4'(hop), REG_CHAIN, 8'(hop));
      ring_write(4'(hop), REG_UPDATE_COUNT, 8'(hop));
      ring_write(4'(hop), REG_CONTROL, CMD_INIT);
      ring_read(4'(hop), REG_ID, data);
      ring_read(4'(hop), REG_CHAIN, data);
    end
    core_cycles(2000);
    check_both_maps("after frames for other instances");
    check_register(0, REG_STATUS, 8'h00, "STATUS after INIT for other instances");
    check_register(1, REG_STATUS, 8'h00, "STATUS after INIT for other instances");

    // Frames of one, two, four and five bytes reach the east edge and act nowhere
    for (int hop = 0; hop < 3; hop++) begin
      ring_send({40'd0, 8'h05, REG_CHAIN, 4'h0, 4'(hop)}, 1, first_edge);
      ring_send({40'd0, 8'h05, REG_CHAIN, 4'h0, 4'(hop)}, 2, first_edge);
      ring_send({32'd0, 8'h33, 8'h05, REG_CHAIN, 4'h0, 4'(hop)}, 4, first_edge);
      ring_send({24'd0, 8'h44, 8'h33, 8'h06, REG_UPDATE_COUNT, 4'h0, 4'(hop)}, 5, first_edge);
      ring_send({32'd0, 8'h00, CMD_INIT, REG_CONTROL, 4'h0, 4'(hop)}, 4, first_edge);
      ring_send({40'd0, CMD_INIT, REG_CONTROL, 4'h0, 4'(hop)}, 2, first_edge);
    end
    core_cycles(2000);
    check_both_maps("after short and long frames");
    check_register(0, REG_STATUS, 8'h00, "STATUS after short and long frames");
    check_register(1, REG_STATUS, 8'h00, "STATUS after short and long frames");

    // Case registers, then INIT of u_west alone and of u_east alone
    for (int node = 0; node < 2; node++)
      for (int address = 0; address < 128; address++)
        if (register_writable(8'(address)))
          ring_write(4'(node), 8'(address), register_default(8'(address)));
    apply_register_list(0);
    apply_register_list(1);
    check_both_maps("case registers");
    initialize(0);
    core_cycles(2000);
    check_register(1, REG_STATUS, 8'h00, "STATUS of u_east after INIT of u_west");
    initialize(1);
    check_register(0, REG_CONTROL, 8'h00, "CONTROL after INIT");
    check_register(1, REG_CONTROL, 8'h00, "CONTROL after INIT");
    expect_equal("chain 0 publications after INIT", pub_count[0], 1);
    expect_equal("chain 1 publications after INIT", pub_count[1], 1);
    expect_equal("publication words that differ from the model", pub_mismatches, 0);
  endtask

  // Ring reset of the row in mid-frame while both chains adapt. The cores
  // keep their shadow copies, so no CONTROL write may follow. Both nodes
  // share ring_rst_n and leave reset together, so u_east always sees
  // u_west's idle output at the release and only u_west can meet a frame
  // in mid-flight; a release of u_east alone is not reachable from the row.
  task automatic run_ring_reset();
    longint first_edge;
    logic [7:0] data;
    start_chains();
    fork
      run_chain_blocks(0);
      run_chain_blocks(1);
    join_none
    wait_publications(0, 2, chain_timeout(0), "block 0");
    core_cycles(1000);

    // Reset 1: asserted while a write for u_east is inside u_west, held over
    // two whole frames, and released with the first byte of a four-byte
    // frame, so its second byte is at the west edge in the last reset cycle.
    // Taken as a header, that byte would pass u_west as a write of CHAIN = 6
    // for u_east.
    ring_lock();
    $display("NOTE [%s] ring reset 1 at ring edge %0d", test_name, ring_edge);
    fork
      ring_send_unlocked({40'd0, 8'h05, REG_CHAIN, 8'h01}, 3, first_edge);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
      end
    join
    ring_send_unlocked({40'd0, CMD_INIT, REG_CONTROL, 8'h00}, 3, first_edge);
    ring_send_unlocked({40'd0, 8'h04, REG_CHAIN, 8'h01}, 3, first_edge);
    fork
      ring_send_unlocked({32'd0, 8'h06, REG_CHAIN, 8'h01, 8'h00}, 4, first_edge);
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_registers_default();
    ring_unlock();
    check_both_maps("after ring reset 1");
    wait_register(0, REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after ring reset 1");
    wait_register(1, REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after ring reset 1");

    // Reset 2: released one cycle before a four-byte frame, so its second
    // byte is at the west edge in the first cycle after the reset. Taken as
    // a header, it would be a write of CHAIN = 7 for u_west.
    ring_lock();
    $display("NOTE [%s] ring reset 2 at ring edge %0d", test_name, ring_edge);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(5);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_send_unlocked({32'd0, 8'h07, REG_CHAIN, 8'h00, 8'h00}, 4, first_edge);
    ring_registers_default();
    ring_unlock();
    check_both_maps("after ring reset 2");

    // Reset 3: the strobe low in the last reset cycle, so writes in the
    // first cycle after the reset are accepted by both instances.
    ring_lock();
    $display("NOTE [%s] ring reset 3 at ring edge %0d", test_name, ring_edge);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(5);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_send_unlocked({40'd0, 8'h3C, REG_P_LIMIT, 8'h01}, 3, first_edge);
    ring_send_unlocked({40'd0, 8'hA5, REG_P_LIMIT, 8'h00}, 3, first_edge);
    ring_registers_default();
    ring_registers[256 + REG_P_LIMIT] = 8'h3C;
    ring_registers[REG_P_LIMIT] = 8'hA5;
    ring_unlock();
    check_both_maps("after ring reset 3 and two writes");
    ring_read(4'd2, REG_ID, data);
    wait_register(0, REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after ring reset 3");
    wait_register(1, REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after ring reset 3");

    wait_publications(0, pub_total[0], chain_timeout(0), "last block");
    wait_publications(1, pub_total[1], chain_timeout(1), "last block");
    final_checks();
  endtask

  // Core reset of the row while both chains adapt. From before the reset
  // the ring carries frames at most two idle cycles apart, which holds back
  // the reload that the reset requests. INIT and RUN are written in that
  // time with UPDATE_COUNT at 1, then each case's count is written without
  // a CONTROL write. Only the reload at the first quiet frame boundary can
  // bring that count to the cores, and every block after it is compared at
  // the case's count.
  task automatic run_core_reset();
    logic [7:0] case_count [0:1];
    longint     quiet_edge;
    start_chains();
    fork
      run_chain_block_range(0, 0, 1);
      run_chain_block_range(1, 0, 1);
    join
    wait_publications(0, 2, chain_timeout(0), "block 0");
    wait_publications(1, 2, chain_timeout(1), "block 0");
    core_cycles(3000);
    expect_equal("chain 0 publications before the core reset", pub_count[0], 2);
    expect_equal("chain 1 publications before the core reset", pub_count[1], 2);

    // Reset pulse with the ring busy
    ring_busy = 1'b1;
    fork
      keep_ring_busy();
    join_none
    ring_cycles(4);
    $display("NOTE [%s] core reset at core edge %0d, ring edge %0d", test_name, core_edge, ring_edge);
    pub_forbidden[0] = 1'b1;
    pub_forbidden[1] = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int k = 0; k < 512; k++)
      core_registers[k] = register_default(8'(k % 256));

    // Uninitialized, no command replayed, core counters cleared
    for (int chain = 0; chain < 2; chain++) begin
      wait_register(chain, REG_STATUS, 8'hFF, 8'h00, "STATUS after the core reset");
      check_register(chain, REG_FLAGS, 8'h00, "FLAGS after the core reset");
      check_register(chain, REG_BLOCKS, 8'h00, "BLOCKS after the core reset");
    end

    // INIT and RUN with a count of one
    for (int chain = 0; chain < 2; chain++) begin
      case_count[chain] = ring_registers[256*chain + REG_UPDATE_COUNT];
      ring_write(4'(chain), REG_UPDATE_COUNT, 8'd1);
      pub_count[chain] = 0;
    end
    initialize(0);
    initialize(1);
    ring_write(4'd0, REG_CONTROL, CMD_RUN);
    ring_write(4'd1, REG_CONTROL, CMD_RUN);
    wait_apply();
    wait_register(0, REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN");
    wait_register(1, REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN");

    // Case counts in the ring domain alone
    ring_write(4'd0, REG_UPDATE_COUNT, case_count[0]);
    ring_write(4'd1, REG_UPDATE_COUNT, case_count[1]);

    // Quiet ring, then the reload
    ring_busy = 1'b0;
    ring_lock();
    quiet_edge = ring_edge;
    ring_unlock();
    ring_cycles(8);
    $display("NOTE [%s] ring quiet from ring edge %0d, core edge %0d", test_name, quiet_edge, core_edge);
    for (int k = 0; k < 512; k++)
      core_registers[k] = ring_registers[k];
    for (int chain = 0; chain < 2; chain++) begin
      check_register(chain, REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after the reload");
      check_register(chain, REG_FLAGS, 8'h00, "FLAGS after the reload");
    end

    // Every block of both cases from INIT's set
    fork
      run_chain_blocks(0);
      run_chain_blocks(1);
    join
    wait_publications(0, pub_total[0], chain_timeout(0), "last block");
    wait_publications(1, pub_total[1], chain_timeout(1), "last block");
    final_checks();
  endtask

  // STOP at a fixed ring edge after each block's window, then RUN. With one
  // update per block the published set is the same whether STOP aborts the
  // basis phase (the block runs again after RUN), lands before the update
  // (the bank stays full and the block runs again) or ends the block after
  // its update, so only the order of events depends on where STOP lands.
  // The window of block b starts b times step core cycles after a ring edge
  // of fixed phase, so the blocks sweep STOP over the core cycles around
  // the point that the ring delay selects.
  task automatic stop_blocks(input int chain, input int ring_delay, input int step);
    longint aligned;
    for (int block = 0; block < block_total[chain]; block++) begin
      wait_publications(chain, block + 1, chain_timeout(chain), $sformatf("before block %0d", block));
      core_cycles(32);
      ring_lock();
      do
        @(posedge ring_clk);
      while (ring_edge % 4 != 0);
      aligned = ring_edge;
      ring_unlock();
      core_cycles(block * step);
      send_block(chain, block);
      $display("NOTE [%s] chain %0d block %0d window from core edge %0d to %0d", test_name, chain, block,
               window_first_edge[chain*MAX_BLOCKS + block], window_last_edge[chain*MAX_BLOCKS + block]);
      while (ring_edge < aligned + ring_delay)
        @(posedge ring_clk);
      ring_write(4'(chain), REG_CONTROL, CMD_STOP);
      wait_apply();
      wait_stopped(chain);
      ring_write(4'(chain), REG_CONTROL, CMD_RUN);
      wait_apply();
    end
    wait_publications(chain, pub_total[chain], chain_timeout(chain), "last block");
  endtask

  // u_west: STOP swept across the end of the basis phase, one core cycle a
  // block, while u_east stays uninitialized and must not publish. Then
  // u_east: STOP between the end of its basis phase and its update.
  task automatic run_stop();
    reset_both();
    check_register(1, REG_ID, 8'hD7, "ID");
    apply_register_list(0);
    apply_register_list(1);
    initialize(0);
    ring_write(4'd0, REG_CONTROL, CMD_RUN);
    wait_apply();
    wait_register(0, REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN");
    stop_blocks(0, STOP_RING_DELAY, 1);
    check_register(1, REG_STATUS, 8'h00, "STATUS of u_east after the blocks of u_west");
    expect_equal("chain 1 publications before its INIT", pub_count[1], 0);

    initialize(1);
    ring_write(4'd1, REG_CONTROL, CMD_RUN);
    wait_apply();
    wait_register(1, REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN");
    stop_blocks(1, PREFILL_RING_DELAY, PREFILL_STEP);
    ring_cycles(8);
    final_chain_checks(0, STATUS_INITIALIZED | STATUS_RUNNING);
    final_chain_checks(1, STATUS_INITIALIZED | STATUS_RUNNING);
    expect_equal("publication words that differ from the model", pub_mismatches, 0);
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($test$plusargs("test_mode=1"))
      test_mode = 1'b1;
    if (test_name == "ring")
      watchdog_ns = 150000.0;
    if (test_name == "dense" || test_name == "stop" || test_name == "limits")
      case_set = test_name;
    if (test_name == "dense" || test_name == "stop")
      watchdog_ns = 400000.0;
    fork
      core_clock_loop();
      ring_clock_loop();
    join_none
    $display("NOTE [%s] core period %0.5f ns, ring period %0.1f ns, test_mode %0b", test_name, core_period_ns,
             ring_period_ns, test_mode);
    ring_registers_default();
    for (int k = 0; k < 512; k++)
      core_registers[k] = ring_registers[k];
    load_chain(0);
    load_chain(1);
    case (test_name)
      "workload":   run_workload();
      "dense":      run_workload();
      "stop":       run_stop();
      "limits":     run_limits();
      "ring":       run_ring();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
