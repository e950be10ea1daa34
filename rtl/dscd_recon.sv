// ----------------------------------------------------------------------
// dscd_recon.sv
// Dequantization, above blending and reconstruction loop
// ----------------------------------------------------------------------
module dscd_recon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adv,
  input  logic         cfg_bpc10,
  input  logic         grp_valid,
  input  logic         grp_ich,
  input  logic [2:0]   grp_mpp,
  input  logic [3:0]   grp_qlevel_y,
  input  logic [3:0]   grp_qlevel_c,
  input  logic         grp_qlevel_zero_y,
  input  logic         grp_qlevel_zero_c,
  input  logic [10:0]  grp_limit_y,
  input  logic [10:0]  grp_limit_c,
  input  logic [11:0]  grp_limit_mask_y,
  input  logic [11:0]  grp_limit_mask_c,
  input  logic [107:0] grp_residual,
  input  logic [10:0]  grp_pos,
  input  logic         grp_first_line,
  input  logic         grp_line_first,
  input  logic         grp_line_last,
  input  logic         grp_frame_first,
  input  logic         grp_frame_last,
  input  logic [127:0] above_near,
  input  logic [143:0] above_delta,
  input  logic [95:0]  ich_px,
  output logic         s1_valid,
  output logic         s1_first_line,
  output logic         s1_line_first,
  output logic         rec_valid,
  output logic [95:0]  rec_px,
  output logic [10:0]  rec_pos,
  output logic         rec_line_last,
  output logic         rec_frame_first,
  output logic         rec_frame_last
);

  // ----------------------------------------------------------------------
  // Clamp to the sample range
  // ----------------------------------------------------------------------
  function automatic logic [10:0] clip(input logic signed [13:0] value,
                                       input logic               wide,
                                       input logic               chroma,
                                       input logic [10:0]        top);
    logic over;
    case ({chroma, wide})
      2'b00:   over = |value[12:8];
      2'b01:   over = |value[12:10];
      2'b10:   over = |value[12:9];
      default: over = |value[12:11];
    endcase
    if (value[13])
      clip = '0;
    else if (over)
      clip = top;
    else
      clip = value[10:0];
  endfunction

  function automatic logic signed [13:0] widen(input logic [10:0] value);
    widen = signed'({3'b000, value});
  endfunction

  // ----------------------------------------------------------------------
  // Magnitude order {greater, less} as a tree of 16 bit pairs
  // ----------------------------------------------------------------------
  // Written as a tree because the loop compares its left neighbor with
  // eighteen values per component, and a ripple compare is too slow.
  function automatic logic [1:0] order(input logic [10:0] value, input logic [10:0] limit);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = {5'd0, value & ~limit};
    equal   = {5'h1f, ~(value ^ limit)};
    for (int span = 1; span < 16; span = span * 2)
      for (int index = 0; index < 16; index = index + 2 * span) begin
        greater[index] = greater[index + span] | (equal[index + span] & greater[index]);
        equal[index]   = equal[index + span] & equal[index];
      end
    order = {greater[0], ~greater[0] & ~equal[0]};
  endfunction

  // Order of a sample against a signed threshold
  function automatic logic [1:0] order_signed(input logic [10:0] value, input logic signed [13:0] limit);
    if (limit[13])
      order_signed = 2'b10;
    else if (|limit[12:11])
      order_signed = 2'b01;
    else
      order_signed = order(value, limit[10:0]);
  endfunction

  // ----------------------------------------------------------------------
  // Stage controls
  // ----------------------------------------------------------------------
  logic s1_load;
  logic rec_load;
  logic clk_s1;
  logic clk_rec;

  assign s1_load  = adv & grp_valid;
  assign rec_load = adv & s1_valid;

  dscd_clock_gate u_cg_s1 (
    .clk         (clk),
    .enable      (s1_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  dscd_clock_gate u_cg_rec (
    .clk         (clk),
    .enable      (rec_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rec)
  );

  logic        s1_ich;
  logic [2:0]  s1_mpp;
  logic [3:0]  s1_qlevel_y;
  logic [3:0]  s1_qlevel_c;
  logic [10:0] s1_pos;
  logic        s1_line_last;
  logic        s1_frame_first;
  logic        s1_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      rec_valid <= 1'b0;
    end else if (adv) begin
      s1_valid  <= grp_valid;
      rec_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_s1) begin
    s1_ich         <= grp_ich;
    s1_mpp         <= grp_mpp;
    s1_qlevel_y    <= grp_qlevel_y;
    s1_qlevel_c    <= grp_qlevel_c;
    s1_pos         <= grp_pos;
    s1_first_line  <= grp_first_line;
    s1_line_first  <= grp_line_first;
    s1_line_last   <= grp_line_last;
    s1_frame_first <= grp_frame_first;
    s1_frame_last  <= grp_frame_last;
  end

  // ----------------------------------------------------------------------
  // Per-component datapath
  // ----------------------------------------------------------------------
  logic [95:0] rec_next;

  for (genvar comp = 0; comp < 3; comp++) begin : g_comp
    localparam int LSB    = (comp == 0) ? 0 : (comp == 1) ? 10 : 21;
    localparam int BITS   = (comp == 0) ? 10 : 11;
    localparam bit CHROMA = (comp != 0);

    logic [10:0] half;
    logic [10:0] top;
    logic [3:0]  qlevel;
    logic        qlevel_zero;
    logic [10:0] limit;
    logic [11:0] limit_mask;

    assign half        = CHROMA ? (cfg_bpc10 ? 11'd1024 : 11'd256) : (cfg_bpc10 ? 11'd512 : 11'd128);
    assign top         = CHROMA ? (cfg_bpc10 ? 11'd2047 : 11'd511) : (cfg_bpc10 ? 11'd1023 : 11'd255);
    assign qlevel      = CHROMA ? grp_qlevel_c : grp_qlevel_y;
    assign qlevel_zero = CHROMA ? grp_qlevel_zero_c : grp_qlevel_zero_y;
    assign limit       = CHROMA ? grp_limit_c : grp_limit_y;
    assign limit_mask  = CHROMA ? grp_limit_mask_c : grp_limit_mask_y;

    // Dequantized residuals
    logic signed [13:0] dequant [3];

    for (genvar pixel = 0; pixel < 3; pixel++) begin : g_dequant
      logic [11:0] residual;

      assign residual       = grp_residual[12 * (3 * comp + pixel) +: 12];
      assign dequant[pixel] = signed'({{2{residual[11]}}, residual}) <<< qlevel;
    end

    // Blended above samples c', b', d', e'
    // The limit h is a power of two (or 0), so each offset is tested against
    // it with a bit mask instead of a comparator, and the three sums that
    // the clamp selects from are formed in parallel with the test. The
    // limit and its mask come registered from the rate control.
    logic signed [13:0] blend [4];

    for (genvar place = 0; place < 4; place++) begin : g_blend
      logic signed [13:0] value;
      logic signed [13:0] bound;
      logic [11:0]        delta;
      logic               above_limit;
      logic               below_limit;

      assign delta = above_delta[12 * (3 * place + comp) +: 12];
      assign value = widen(11'(above_near[32 * place + LSB +: BITS]));
      assign bound = signed'({3'b000, limit});

      // delta > h, and delta < -h as ~delta >= h
      assign above_limit = ~delta[11] & (|(delta & limit_mask)) & (delta != {1'b0, limit});
      assign below_limit = delta[11] & (qlevel_zero | (|(~delta & limit_mask)));

      always_comb begin
        if (above_limit)
          blend[place] = value + bound;
        else if (below_limit)
          blend[place] = value - bound;
        else
          blend[place] = value + signed'({{2{delta[11]}}, delta});
      end
    end

    // Values for the loop that do not depend on the left neighbor. Each
    // clamp test on a + Y becomes a comparison of a with a threshold here
    // (a + Y1 < b' is a < b' - Y1), so the loop holds no adder ahead of
    // its comparators.
    logic signed [13:0] above_c;
    logic signed [13:0] above_b;
    logic signed [13:0] above_d;
    logic signed [13:0] above_e;
    logic signed [13:0] dequant_01;

    assign above_c    = blend[0];
    assign above_b    = blend[1];
    assign above_d    = blend[2];
    assign above_e    = blend[3];
    assign dequant_01 = dequant[0] + dequant[1];

    logic [10:0]        s1_b;
    logic [10:0]        s1_c;
    logic [10:0]        s1_d;
    logic [10:0]        s1_e;
    logic signed [11:0] s1_q0;
    logic signed [11:0] s1_q1;
    logic signed [11:0] s1_q2;
    logic signed [13:0] s1_k1b;
    logic signed [13:0] s1_k1d;
    logic signed [13:0] s1_k2b;
    logic signed [13:0] s1_k2d;
    logic signed [13:0] s1_k2e;
    logic signed [13:0] s1_offset_v0;
    logic signed [13:0] s1_offset_y1;
    logic signed [13:0] s1_offset_y2;
    logic               s1_y1_neg;
    logic               s1_y1_pos;
    logic               s1_y2_neg;
    logic               s1_y2_pos;
    logic               s1_b_lt_c;
    logic               s1_b_gt_c;
    logic               s1_b_le_d;
    logic               s1_b_le_e;
    logic               s1_d_le_e;
    logic [10:0]        s1_left;

    // The left neighbor is registered beside the group, so the loop starts
    // at one flop and not at a select on s1_line_first. A group that
    // loads behind a group in s1 takes that group's pixel 2 from rec_next.
    logic [10:0] left_next;

    always_comb begin
      if (grp_line_first)
        left_next = grp_first_line ? half : 11'(above_near[32 + LSB +: BITS]);
      else if (s1_valid)
        left_next = 11'(rec_next[64 + LSB +: BITS]);
      else
        left_next = 11'(rec_px[64 + LSB +: BITS]);
    end

    always_ff @(posedge clk_s1) begin
      s1_b         <= above_b[10:0];
      s1_c         <= above_c[10:0];
      s1_d         <= above_d[10:0];
      s1_e         <= above_e[10:0];
      s1_q0        <= dequant[0][11:0];
      s1_q1        <= dequant[1][11:0];
      s1_q2        <= dequant[2][11:0];
      s1_k1b       <= above_b + above_c - above_d - dequant[0];
      s1_k1d       <= above_c - dequant[0];
      s1_k2b       <= above_b + above_c - above_e - dequant_01;
      s1_k2d       <= above_d + above_c - above_e - dequant_01;
      s1_k2e       <= above_c - dequant_01;
      s1_offset_v0 <= above_b - above_c + dequant[0];
      s1_offset_y1 <= above_d - above_c + dequant_01;
      s1_offset_y2 <= above_e - above_c + dequant_01 + dequant[2];
      s1_y1_neg    <= above_d + dequant[0] < above_c;
      s1_y1_pos    <= above_d + dequant[0] > above_c;
      s1_y2_neg    <= above_e + dequant_01 < above_c;
      s1_y2_pos    <= above_e + dequant_01 > above_c;
      s1_b_lt_c    <= above_b < above_c;
      s1_b_gt_c    <= above_b > above_c;
      s1_b_le_d    <= above_b <= above_d;
      s1_b_le_e    <= above_b <= above_e;
      s1_d_le_e    <= above_d <= above_e;
      s1_left      <= left_next;
    end

    // ----------------------------------------------------------------------
    // Reconstruction loop
    // ----------------------------------------------------------------------
    logic [10:0]        left;
    logic signed [13:0] left_s;

    assign left   = s1_left;
    assign left_s = widen(left);

    // Comparisons on the left neighbor
    logic lt_b;
    logic gt_b;
    logic lt_c;
    logic gt_c;
    logic lt_d;
    logic gt_d;
    logic lt_e;
    logic gt_e;
    logic lt_k1b;
    logic gt_k1b;
    logic lt_k1d;
    logic gt_k1d;
    logic lt_k2b;
    logic gt_k2b;
    logic lt_k2d;
    logic gt_k2d;
    logic lt_k2e;
    logic gt_k2e;

    assign {gt_b, lt_b}     = order(left, s1_b);
    assign {gt_c, lt_c}     = order(left, s1_c);
    assign {gt_d, lt_d}     = order(left, s1_d);
    assign {gt_e, lt_e}     = order(left, s1_e);
    assign {gt_k1b, lt_k1b} = order_signed(left, s1_k1b);
    assign {gt_k1d, lt_k1d} = order_signed(left, s1_k1d);
    assign {gt_k2b, lt_k2b} = order_signed(left, s1_k2b);
    assign {gt_k2d, lt_k2d} = order_signed(left, s1_k2d);
    assign {gt_k2e, lt_k2e} = order_signed(left, s1_k2e);

    // Candidates that follow the left neighbor
    logic signed [13:0] q0_s;
    logic signed [13:0] q1_s;
    logic signed [13:0] q2_s;
    logic [10:0]        from_a0;
    logic [10:0]        from_v0;
    logic [10:0]        from_a1;
    logic [10:0]        from_y1;
    logic [10:0]        from_a2;
    logic [10:0]        from_y2;

    assign q0_s    = signed'({{2{s1_q0[11]}}, s1_q0});
    assign q1_s    = signed'({{2{s1_q1[11]}}, s1_q1});
    assign q2_s    = signed'({{2{s1_q2[11]}}, s1_q2});
    assign from_a0 = clip(left_s + q0_s, cfg_bpc10, CHROMA, top);
    assign from_v0 = clip(left_s + s1_offset_v0, cfg_bpc10, CHROMA, top);
    assign from_a1 = clip(left_s + q1_s, cfg_bpc10, CHROMA, top);
    assign from_y1 = clip(left_s + s1_offset_y1, cfg_bpc10, CHROMA, top);
    assign from_a2 = clip(left_s + q2_s, cfg_bpc10, CHROMA, top);
    assign from_y2 = clip(left_s + s1_offset_y2, cfg_bpc10, CHROMA, top);

    // Candidates from the above samples alone
    logic [10:0] low_1;
    logic [10:0] high_1;
    logic [10:0] low_2;
    logic [10:0] high_2;
    logic [10:0] from_b0;
    logic [10:0] from_low1;
    logic [10:0] from_high1;
    logic [10:0] from_low2;
    logic [10:0] from_high2;

    assign low_1  = s1_b_le_d ? s1_b : s1_d;
    assign high_1 = s1_b_le_d ? s1_d : s1_b;

    always_comb begin
      if (s1_b_le_d && s1_b_le_e)
        low_2 = s1_b;
      else if (s1_d_le_e)
        low_2 = s1_d;
      else
        low_2 = s1_e;
      if (!s1_b_le_d && !s1_b_le_e)
        high_2 = s1_b;
      else if (!s1_d_le_e)
        high_2 = s1_d;
      else
        high_2 = s1_e;
    end

    assign from_b0    = clip(widen(s1_b) + q0_s, cfg_bpc10, CHROMA, top);
    assign from_low1  = clip(widen(low_1) + q1_s, cfg_bpc10, CHROMA, top);
    assign from_high1 = clip(widen(high_1) + q1_s, cfg_bpc10, CHROMA, top);
    assign from_low2  = clip(widen(low_2) + q2_s, cfg_bpc10, CHROMA, top);
    assign from_high2 = clip(widen(high_2) + q2_s, cfg_bpc10, CHROMA, top);

    // Pixel 0: median of a, b' and a + b' - c'
    logic take_a0;
    logic take_b0;

    assign take_a0 = s1_first_line | (~gt_b & s1_b_lt_c) | (gt_b & ~lt_c & s1_b_gt_c);
    assign take_b0 = ~s1_first_line & ((~gt_b & ~s1_b_lt_c & gt_c) | (gt_b & lt_c));

    // Pixel 1: a + d' - c' + q0 clamped by a, b', d'
    logic below_1;
    logic above_1;
    logic take_a1;
    logic take_low1;
    logic take_high1;

    assign below_1    = s1_y1_neg & lt_k1b & lt_k1d;
    assign above_1    = s1_y1_pos & gt_k1b & gt_k1d;
    assign take_a1    = s1_first_line | (below_1 & lt_b & lt_d) | (above_1 & gt_b & gt_d);
    assign take_low1  = ~s1_first_line & below_1 & ~(lt_b & lt_d);
    assign take_high1 = ~s1_first_line & above_1 & ~(gt_b & gt_d);

    // Pixel 2: a + e' - c' + q0 + q1 clamped by a, b', d', e'
    logic below_2;
    logic above_2;
    logic take_a2;
    logic take_low2;
    logic take_high2;

    assign below_2    = s1_y2_neg & lt_k2b & lt_k2d & lt_k2e;
    assign above_2    = s1_y2_pos & gt_k2b & gt_k2d & gt_k2e;
    assign take_a2    = s1_first_line | (below_2 & lt_b & lt_d & lt_e) | (above_2 & gt_b & gt_d & gt_e);
    assign take_low2  = ~s1_first_line & below_2 & ~(lt_b & lt_d & lt_e);
    assign take_high2 = ~s1_first_line & above_2 & ~(gt_b & gt_d & gt_e);

    // MMAP samples
    logic [10:0] mmap [3];

    always_comb begin
      if (take_a0)
        mmap[0] = from_a0;
      else if (take_b0)
        mmap[0] = from_b0;
      else
        mmap[0] = from_v0;

      if (take_a1)
        mmap[1] = from_a1;
      else if (take_low1)
        mmap[1] = from_low1;
      else if (take_high1)
        mmap[1] = from_high1;
      else
        mmap[1] = from_y1;

      if (take_a2)
        mmap[2] = from_a2;
      else if (take_low2)
        mmap[2] = from_low2;
      else if (take_high2)
        mmap[2] = from_high2;
      else
        mmap[2] = from_y2;
    end

    // Midpoint samples
    logic [3:0]  s1_qlevel;
    logic [10:0] keep_mask;
    logic [10:0] left_low;

    assign s1_qlevel = CHROMA ? s1_qlevel_c : s1_qlevel_y;
    assign keep_mask = 11'((12'd1 << s1_qlevel) - 12'd1);
    assign left_low  = left & keep_mask;

    for (genvar pixel = 0; pixel < 3; pixel++) begin : g_pixel
      logic signed [13:0] base;
      logic [10:0]        midpoint;
      // verilator lint_off UNUSEDSIGNAL
      logic [10:0]        sample;
      // verilator lint_on UNUSEDSIGNAL

      // The low qlevel bits of half + q are zero, so OR adds the left bits
      assign base     = widen(half) + (pixel == 0 ? q0_s : pixel == 1 ? q1_s : q2_s);
      assign midpoint = base[13] ? 11'd0 : clip(base, cfg_bpc10, CHROMA, top) | left_low;
      assign sample   = s1_mpp[comp] ? midpoint : mmap[pixel];

      assign rec_next[32 * pixel + LSB +: BITS] = s1_ich ? ich_px[32 * pixel + LSB +: BITS]
                                                         : sample[BITS-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Reconstructed group
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_rec) begin
    rec_px          <= rec_next;
    rec_pos         <= s1_pos;
    rec_line_last   <= s1_line_last;
    rec_frame_first <= s1_frame_first;
    rec_frame_last  <= s1_frame_last;
  end

endmodule
