// ===========================================================================
// dpd_capture.sv  Capture windows and the two capture banks
// ===========================================================================

module dpd_capture (
  input  logic        clk,
  input  logic        rst,

  // South reference port
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        ref_valid,

  // West observation register
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        obs_valid,
  input  logic [2:0]  obs_tag,

  // Shadow registers
  input  logic [2:0]  cfg_chain,
  input  logic [9:0]  cfg_align_delay,

  // Sequencer
  input  logic        cap_enable,
  input  logic        cap_flush,
  input  logic        bank_release,
  output logic [1:0]  bank_full,
  output logic [1:0]  bank_mark,
  output logic        next_bank,
  output logic        discard,

  // Coefficient store
  input  logic        publish_active,
  input  logic        slot_cur,

  // Read port X (basis generator, reference half)
  input  logic        xr_en,
  input  logic        xr_bank,
  input  logic [6:0]  xr_addr,
  output logic [63:0] xr_data,

  // Read port Y (update engine, observation half)
  input  logic        yr_en,
  input  logic        yr_bank,
  input  logic [6:0]  yr_addr,
  output logic [63:0] yr_data
);

  // ---------------------------------------------------------------------------
  // Reference input register
  // ---------------------------------------------------------------------------

  // The south pins feed these flops directly, so the 65% input budget sees
  // no logic inside the block.
  logic [31:0] ref_sample;
  logic        ref_seen;

  always_ff @(posedge clk) begin
    ref_sample <= {ref_q, ref_i};
    ref_seen   <= ref_valid;
  end

  // Samples, the publication and the reset all seen one cycle late
  logic rst_late;
  logic publish_late;

  always_ff @(posedge clk) begin
    rst_late     <= rst;
    publish_late <= publish_active;
  end

  // A sample that was at a pin while the core was in reset is ignored
  logic ref_ok;
  logic obs_ok;

  assign ref_ok = ref_seen & ~rst_late;
  assign obs_ok = obs_valid & ~rst_late;

  // ---------------------------------------------------------------------------
  // Window control
  // ---------------------------------------------------------------------------

  logic       active;
  logic       ref_on;
  logic [7:0] ref_index;
  logic       wait_on;
  logic [9:0] wait_count;
  logic       obs_on;
  logic [7:0] obs_index;
  logic [2:0] chain;
  logic       write_bank;
  logic       read_bank;
  logic [1:0] full;
  logic       filled;
  logic       filled_bank;
  logic [1:0] mark;

  logic       open;
  logic       x_here;
  logic [7:0] x_index;
  logic       x_lost;
  logic       y_here;
  logic [7:0] y_index;
  logic [2:0] chain_now;
  logic       y_lost;
  logic       drop;
  logic       complete;

  // A bank counts as free in the cycle of its release. The release comes two
  // register stages after coef_last, and the window must be able to open on
  // the sample of the cycle after coef_last.
  logic write_free;

  assign write_free = ~full[write_bank] | (bank_release & read_bank == write_bank);

  // Open on the first valid reference sample of an armed bank
  assign open = ~active & cap_enable & write_free & ~publish_late & ref_ok;

  // Reference part
  assign x_here  = open | ref_on;
  assign x_index = open ? 8'd0 : ref_index;
  assign x_lost  = ref_on & ~ref_ok;

  // Observation part, which starts ALIGN_DELAY cycles after x(0)
  assign y_here    = (open & cfg_align_delay == 10'd0) | (wait_on & wait_count == 10'd0) | obs_on;
  assign y_index   = obs_on ? obs_index : 8'd0;
  assign chain_now = open ? cfg_chain : chain;
  assign y_lost    = y_here & ~(obs_ok & obs_tag == chain_now);

  // Lost sample or publication inside the window
  assign drop     = x_lost | y_lost | (active & publish_late);
  assign complete = obs_on & obs_index == 8'd255 & ~drop;

  always_ff @(posedge clk) begin
    if (rst | cap_flush) begin
      active     <= 1'b0;
      ref_on     <= 1'b0;
      wait_on    <= 1'b0;
      obs_on     <= 1'b0;
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
      full       <= 2'b00;
      filled     <= 1'b0;
      mark       <= 2'b00;
      discard    <= 1'b0;
    end else begin
      discard <= drop;
      filled  <= complete;

      if (drop) begin
        active  <= 1'b0;
        ref_on  <= 1'b0;
        wait_on <= 1'b0;
        obs_on  <= 1'b0;
      end else begin
        if (open) begin
          active           <= 1'b1;
          ref_on           <= 1'b1;
          chain            <= cfg_chain;
          mark[write_bank] <= slot_cur;
          if (cfg_align_delay == 10'd0) begin
            obs_on <= 1'b1;
          end else begin
            wait_on    <= 1'b1;
            wait_count <= cfg_align_delay - 10'd1;
          end
        end

        if (ref_on & ref_index == 8'd255) begin
          ref_on <= 1'b0;
        end

        if (wait_on) begin
          if (wait_count == 10'd0) begin
            wait_on <= 1'b0;
            obs_on  <= 1'b1;
          end else begin
            wait_count <= wait_count - 10'd1;
          end
        end

        if (complete) begin
          active      <= 1'b0;
          obs_on      <= 1'b0;
          filled_bank <= write_bank;
          write_bank  <= ~write_bank;
        end
      end

      // A bank is full once its last word is in, which can be one cycle
      // after y(255) when that word waited behind a reference word
      if (filled) begin
        full[filled_bank] <= 1'b1;
      end

      if (bank_release) begin
        full[read_bank] <= 1'b0;
        read_bank       <= ~read_bank;
      end
    end
  end

  // Sample counters follow the samples seen
  always_ff @(posedge clk) begin
    ref_index <= x_here ? x_index + 8'd1 : 8'd0;
    obs_index <= y_here ? y_index + 8'd1 : 8'd0;
  end

  assign bank_full = full;
  assign bank_mark = mark;
  assign next_bank = read_bank;

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  // Even samples wait in a holding register for their odd partner
  logic [31:0] x_hold;
  logic [31:0] y_hold;
  logic [31:0] obs_sample;

  assign obs_sample = {obs_q, obs_i};

  always_ff @(posedge clk) begin
    if (x_here & ~x_index[0]) begin
      x_hold <= ref_sample;
    end
    if (y_here & ~y_index[0]) begin
      y_hold <= obs_sample;
    end
  end

  logic x_word;
  logic y_word;

  assign x_word = x_here & x_index[0];
  assign y_word = y_here & y_index[0];

  // The reference word always goes first. An observation word that meets it
  // waits one cycle, and the next one is two cycles away.
  logic        pend;
  logic        pend_bank;
  logic [6:0]  pend_addr;
  logic [63:0] pend_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend <= 1'b0;
    end else begin
      pend <= x_word & y_word;
    end
  end

  always_ff @(posedge clk) begin
    if (x_word & y_word) begin
      pend_bank <= write_bank;
      pend_addr <= y_index[7:1];
      pend_data <= {obs_sample, y_hold};
    end
  end

  // Write request of this cycle
  logic        write_req;
  logic        write_to;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  always_comb begin
    write_req = x_word | pend | y_word;
    if (x_word) begin
      write_to   = write_bank;
      write_addr = {1'b0, x_index[7:1]};
      write_data = {ref_sample, x_hold};
    end else if (pend) begin
      write_to   = pend_bank;
      write_addr = {1'b1, pend_addr};
      write_data = pend_data;
    end else begin
      write_to   = write_bank;
      write_addr = {1'b1, y_index[7:1]};
      write_data = {obs_sample, y_hold};
    end
  end

  // ---------------------------------------------------------------------------
  // Capture banks
  // ---------------------------------------------------------------------------

  // Memory inputs, one register stage in front of each bank
  logic [1:0]       mem_ce;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [63:0]      mem_wdata;
  logic [1:0][63:0] mem_rdata;

  always_ff @(posedge clk) begin
    if (write_req) begin
      mem_wdata <= write_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic x_here_bank;
    logic y_here_bank;

    assign write_here  = write_req & write_to == 1'(b);
    assign x_here_bank = xr_en & xr_bank == 1'(b);
    assign y_here_bank = yr_en & yr_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        mem_ce[b] <= 1'b0;
        mem_we[b] <= 1'b0;
      end else begin
        mem_ce[b] <= write_here | x_here_bank | y_here_bank;
        mem_we[b] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        mem_addr[b] <= write_addr;
      end else if (x_here_bank) begin
        mem_addr[b] <= {1'b0, xr_addr};
      end else if (y_here_bank) begin
        mem_addr[b] <= {1'b1, yr_addr};
      end
    end
  end

  dpd_sram_256x64 u_cap_bank0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[0])
  );

  dpd_sram_256x64 u_cap_bank1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Each reader registers the word in the cycle it arrives, two cycles after
  // its request. Only the bank select sits between memory and that register.
  logic [1:0] x_bank_late;
  logic [1:0] y_bank_late;

  always_ff @(posedge clk) begin
    x_bank_late <= {x_bank_late[0], xr_bank};
    y_bank_late <= {y_bank_late[0], yr_bank};
  end

  assign xr_data = x_bank_late[1] ? mem_rdata[1] : mem_rdata[0];
  assign yr_data = y_bank_late[1] ? mem_rdata[1] : mem_rdata[0];

endmodule
