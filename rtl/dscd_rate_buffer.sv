// ----------------------------------------------------------------------
// dscd_rate_buffer.sv
// Beat input register, rate buffer and stream window
// ----------------------------------------------------------------------
module dscd_rate_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_pps,
  input  logic         beat_first,
  input  logic [127:0] beat_data,
  output logic         beat_ready,
  output logic         credit_return,
  output logic         err_excess,

  input  logic         beat_keep,
  input  logic         beat_excess,
  input  logic         flush,
  input  logic         flush_excess,

  output logic         pps_valid,
  output logic         pps_first,
  output logic [127:0] pps_data,

  output logic [5:0][47:0] words,
  output logic [2:0]   words_ready,
  input  logic [2:0]   words_taken,
  output logic         stream_empty
);

  localparam int PREFETCH = 8;
  localparam int SHOWN    = 6;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------
  logic         take_beat;
  logic         hold_valid;
  logic         hold_pps;
  logic         hold_first;
  logic         hold_half;
  logic         hold_keep;
  logic [127:0] hold_data;
  logic         hold_clk;

  logic         data_first;
  logic         data_second;
  logic         write_upper;
  logic         write_lower;
  logic         drop_beat;

  assign take_beat   = beat_valid & beat_ready;
  assign data_first  = hold_valid & !hold_pps & !hold_half;
  assign data_second = hold_valid & !hold_pps & hold_half;
  assign write_upper = data_first & beat_keep;
  assign write_lower = data_second & hold_keep;
  assign drop_beat   = data_first & !beat_keep;

  dscd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take_beat | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data  <= beat_data;
    hold_pps   <= beat_pps;
    hold_first <= beat_first;
  end

  // A data beat holds the register for two cycles, a PPS beat for one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_half  <= 1'b0;
      hold_keep  <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      hold_valid <= take_beat | (data_first & !flush);
      hold_half  <= !take_beat;
      if (data_first)
        hold_keep <= beat_keep;
      beat_ready <= !take_beat | beat_pps;
    end
  end

  assign pps_valid = hold_valid & hold_pps;
  assign pps_first = hold_first;
  assign pps_data  = hold_data;

  // ----------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        write_enable;
  logic        read_enable;
  logic        read_pending;
  logic        read_upper;
  logic [63:0] read_data;
  logic [3:0]  prefetch_count;
  logic [2:0]  pops;
  logic [3:0]  push_slot;

  // A read is issued when its entry will find a free slot, counting the
  // head entries that the words taken in this cycle leave behind, so that
  // a burst of words at a slice start finds the queue full.
  assign write_enable = (write_upper | write_lower) & !flush;
  assign read_enable  = (read_pointer != write_pointer)
                      & ({1'b0, push_slot} + {4'd0, read_pending} < 5'(PREFETCH))
                      & !flush;

  dscd_sram_rb u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_pointer[6:0]),
    .write_data    (write_upper ? hold_data[127:64] : hold_data[63:0])
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      read_upper    <= 1'b0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 8'd1;
      if (read_enable)
        read_pointer <= read_pointer + 8'd1;
      read_pending <= read_enable;
      read_upper   <= !read_pointer[0];
    end
  end

  // ----------------------------------------------------------------------
  // Prefetch queue and stream window
  // ----------------------------------------------------------------------
  logic [63:0]  prefetch_data  [PREFETCH];
  logic         prefetch_upper [PREFETCH];
  logic [1:0]   phase;
  logic [383:0] window;
  logic [7:0]   offset;
  logic [1:0]   touches;

  // Head words left behind, by phase and words taken, as a table so that
  // the late count passes no adder
  typedef logic [31:0][2:0] pop_table_t;

  function automatic pop_table_t pop_table();
    pop_table_t table_out;
    for (int entry = 0; entry < 32; entry++)
      table_out[entry] = 3'((16 * (entry / 8) + 48 * (entry % 8)) / 64);
    return table_out;
  endfunction

  localparam pop_table_t POPS = pop_table();

  // Mux words start 48 bits apart, so the offset in the head word cycles
  // 0, 48, 32, 16, and each word taken steps the phase back by one.
  assign offset = {2'd0, phase, 4'd0};

  always_comb begin
    for (int slot = 0; slot < SHOWN; slot++)
      window[383 - 64 * slot -: 64] = prefetch_data[slot];
    for (int k = 0; k < SHOWN; k++)
      words[k] = window[9'd383 - {1'b0, offset} - 9'(48 * k) -: 48];
  end

  // Whole words held past the offset, at most the six the window shows
  always_comb begin
    int held_bits;
    held_bits   = 64 * int'(prefetch_count) - 16 * int'(phase);
    words_ready = 3'(SHOWN);
    if (held_bits < 48 * SHOWN)
      words_ready = (held_bits < 0) ? 3'd0 : 3'(held_bits / 48);
  end

  // Head words left behind by the words taken, and the beats whose first
  // bit is read for the first time
  always_comb begin
    logic [8:0] consumed;
    consumed = {1'b0, offset} + 9'(48 * int'(words_taken));
    pops     = POPS[{phase, words_taken}];
    touches  = '0;
    if (words_taken != 3'd0 && phase == 2'd0 && prefetch_upper[0])
      touches = touches + 2'd1;
    for (int slot = 1; slot < SHOWN; slot++)
      if (consumed > 9'(64 * slot) && prefetch_upper[slot])
        touches = touches + 2'd1;
  end

  assign push_slot = prefetch_count - {1'b0, pops};

  for (genvar slot = 0; slot < PREFETCH; slot++) begin : g_prefetch
    logic        load;
    logic        slot_clk;
    logic        fill;
    logic [63:0] data_q;
    logic        upper_q;
    logic [63:0] moved_data;
    logic        moved_upper;

    assign fill = read_pending & (push_slot == slot);
    assign load = (pops != 3'd0) | fill;

    // Shift by the head words left behind
    always_comb begin
      moved_data  = read_data;
      moved_upper = read_upper;
      for (int step = 1; step < SHOWN; step++) begin
        if (slot + step < PREFETCH && pops == 3'(step)) begin
          moved_data  = prefetch_data[(slot + step) % PREFETCH];
          moved_upper = prefetch_upper[(slot + step) % PREFETCH];
        end
      end
    end

    dscd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q  <= fill ? read_data : moved_data;
      upper_q <= fill ? read_upper : moved_upper;
    end

    assign prefetch_data[slot]  = data_q;
    assign prefetch_upper[slot] = upper_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      prefetch_count <= '0;
      phase          <= '0;
    end else begin
      prefetch_count <= push_slot + {3'd0, read_pending};
      phase          <= phase - 2'(words_taken);
    end
  end

  assign stream_empty = !(hold_valid & !hold_pps) & (read_pointer == write_pointer)
                      & !read_pending & (words_ready == 3'd0);

  // ----------------------------------------------------------------------
  // Credits and excess beats
  // ----------------------------------------------------------------------
  logic [6:0] held;
  logic [6:0] untouched;
  logic [1:0] touches_last;
  logic [7:0] credits_owed;
  logic [7:0] excess_owed;
  logic [6:0] held_sum;
  logic [6:0] untouched_sum;
  logic [7:0] credits_sum;
  logic [7:0] excess_sum;
  logic       credit_read;

  // A beat's credit returns in the cycle after its lower half is read, so
  // that the read decision stays out of the credit sums.
  assign credit_read   = read_pending & !read_upper;
  assign held_sum      = held + {6'd0, write_upper} - {6'd0, credit_read};
  // Touches count a cycle late, which keeps the words taken off the excess
  // sums. No word is taken in the cycle of a frame end's flush, since the
  // demultiplexer is then idle, so the count is exact there.
  assign untouched_sum = untouched + {6'd0, write_upper} - {5'd0, touches_last};
  assign credits_sum   = credits_owed + {7'd0, credit_read} + {7'd0, drop_beat}
                       + (flush ? {1'b0, held_sum} : 8'd0);
  assign excess_sum    = excess_owed + {7'd0, drop_beat & beat_excess}
                       + (flush & flush_excess ? {1'b0, untouched_sum} : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held          <= '0;
      untouched     <= '0;
      touches_last  <= '0;
      credits_owed  <= '0;
      excess_owed   <= '0;
      credit_return <= 1'b0;
      err_excess    <= 1'b0;
    end else begin
      held          <= flush ? 7'd0 : held_sum;
      untouched     <= flush ? 7'd0 : untouched_sum;
      touches_last  <= flush ? 2'd0 : touches;
      credits_owed  <= credits_sum - {7'd0, credits_sum != 8'd0};
      excess_owed   <= excess_sum - {7'd0, excess_sum != 8'd0};
      credit_return <= credits_sum != 8'd0;
      err_excess    <= excess_sum != 8'd0;
    end
  end

endmodule
