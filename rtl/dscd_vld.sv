// ----------------------------------------------------------------------
// dscd_vld.sv
// Variable-length decoder of one substream
// ----------------------------------------------------------------------
module dscd_vld #(
  parameter int COMPONENT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        adv,

  input  logic        start,
  input  logic        decode,
  input  logic        slice_last,
  input  logic        has_flag,
  input  logic [4:0]  qp,
  input  logic        bpc10,
  input  logic        ich_in,

  input  logic        push,
  input  logic [47:0] push_word,

  output logic        ready,
  output logic        request,
  output logic [5:0]  used_bits,
  output logic        ich_out,
  output logic        flag_valid,
  output logic        flag_flat,
  output logic        flag_very,

  output logic        grp_ich,
  output logic        grp_mpp,
  output logic [4:0]  grp_index,
  output logic [35:0] grp_residual
);

  localparam bit LUMA   = (COMPONENT == 0);
  localparam int WORDS  = 4;

  // ----------------------------------------------------------------------
  // Quantization levels of the group
  // ----------------------------------------------------------------------
  // Entry {bpc10, qp}: qlevel, largest size and both times three
  typedef logic [63:0][19:0] level_table_t;

  function automatic level_table_t level_table();
    level_table_t table_out;
    for (int index = 0; index < 64; index++) begin
      int q;
      int depth;
      int level;
      int largest;
      q       = index % 32;
      depth   = ((index >= 32) ? 10 : 8) + (LUMA ? 0 : 1);
      level   = LUMA ? q / 2 : (q == 0 ? 0 : q / 2 + 1);
      largest = (level > depth) ? 0 : depth - level;
      table_out[index] = {4'(level), 4'(largest), 6'(3 * level), 6'(3 * largest)};
    end
    return table_out;
  endfunction

  localparam level_table_t LEVELS = level_table();

  logic [3:0] qlevel;
  logic [3:0] max_size;
  logic [5:0] qlevel3;
  logic [5:0] max_size3;

  assign {qlevel, max_size, qlevel3, max_size3} = LEVELS[{bpc10, qp}];

  // ----------------------------------------------------------------------
  // Balance FIFO
  // ----------------------------------------------------------------------
  // A head word that a group finishes is dropped in the next cycle, by the
  // registered drop, so that the late pointer sum steers no FIFO data. The
  // window then starts in the second word, and a fourth word holds the
  // spent head meanwhile.
  logic [47:0] fifo_word [WORDS];
  logic [2:0]  count;
  logic        drop;
  logic [5:0]  pointer;
  logic [1:0]  pending;
  logic        pop;
  logic [2:0]  base_slot;
  logic [2:0]  fill_slot;
  logic        restart;

  // Words pushed in the cycle of a slice start are the new slice's first
  assign restart   = start | (decode & slice_last);
  assign base_slot = count - {2'd0, drop};
  assign fill_slot = restart ? 3'd0 : base_slot;

  // One word arrives a cycle at most. Each slot takes it or its upper
  // neighbour.
  for (genvar slot = 0; slot < WORDS; slot++) begin : g_word
    logic        fill;
    logic        word_clk;
    logic [47:0] word_q;
    logic [47:0] upper;

    assign fill = push & (fill_slot == slot);

    if (slot == WORDS - 1) begin : g_last
      assign upper = push_word;
    end else begin : g_inner
      assign upper = fifo_word[slot + 1];
    end

    dscd_clock_gate u_gate (
      .clk         (clk),
      .enable      (drop | fill | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= fill ? push_word : upper;

    assign fifo_word[slot] = word_q;
  end

  // ----------------------------------------------------------------------
  // Window and flatness flag
  // ----------------------------------------------------------------------
  logic [95:0] pair;
  logic [47:0] window;
  logic [1:0]  flag_bits;
  logic [46:0] unit;

  assign pair   = drop ? {fifo_word[1], fifo_word[2]} : {fifo_word[0], fifo_word[1]};
  assign window = pair[7'd95 - {1'b0, pointer} -: 48];

  if (LUMA) begin : g_flag_bits
    assign flag_bits = has_flag ? (window[47] ? 2'd2 : 2'd1) : 2'd0;
  end else begin : g_no_flag_bits
    assign flag_bits = 2'd0;
  end

  assign unit = 47'(window << flag_bits);

  // ----------------------------------------------------------------------
  // Prefix
  // ----------------------------------------------------------------------
  // A prefix is counted over its first 14 bits. Fourteen ones are taken
  // as a prefix of 14 with the next bit as its end, so that the longest
  // unit still fits the 48-bit window.
  logic [3:0] prefix;

  // Leading ones of 16 bits by a tree of halves; the two zeros appended
  // below the 14 counted bits end every count at 14 at most.
  function automatic logic [3:0] leading_ones(input logic [13:0] bits);
    logic [15:0]     field;
    logic [7:0]      all2;
    logic [7:0]      count2;
    logic [3:0]      all4;
    logic [3:0][1:0] count4;
    logic            all8;
    logic [1:0][2:0] count8;
    field = {bits, 2'b00};
    for (int g = 0; g < 8; g++) begin
      all2[g]   = field[15 - 2 * g] & field[14 - 2 * g];
      count2[g] = field[15 - 2 * g];
    end
    for (int g = 0; g < 4; g++) begin
      all4[g]   = all2[2 * g] & all2[2 * g + 1];
      count4[g] = all2[2 * g] ? {1'b1, count2[2 * g + 1]} : {1'b0, count2[2 * g]};
    end
    for (int g = 0; g < 2; g++)
      count8[g] = all4[2 * g] ? {1'b1, count4[2 * g + 1]} : {1'b0, count4[2 * g]};
    all8 = all4[0] & all4[1];
    return all8 ? {1'b1, count8[1]} : {1'b0, count8[0]};
  endfunction

  // The Y prefix is counted at all three flag lengths at once
  if (LUMA) begin : g_luma_prefix
    logic [3:0] after_none;
    logic [3:0] after_one;
    logic [3:0] after_two;
    assign after_none = leading_ones(window[47:34]);
    assign after_one  = leading_ones(window[46:33]);
    assign after_two  = leading_ones(window[45:32]);
    assign prefix     = !has_flag ? after_none : window[47] ? after_two : after_one;
  end else begin : g_chroma_prefix
    assign prefix = leading_ones(window[47:34]);
  end

  // ----------------------------------------------------------------------
  // Required size of the last unit
  // ----------------------------------------------------------------------
  // The unit decoded last still sits in the stage 1 registers, so its
  // required size is found there while the next window is counted. The
  // value is kept once the registers move on, and an ICH unit leaves it.
  localparam int SIZES = LUMA ? 11 : 12;

  logic [32:0]      body_q;
  logic [3:0]       size_q;
  logic [SIZES-1:0] size_hot_q;
  logic             ich_q;
  logic             fresh_q;
  logic [10:0]      folded_by_size  [SIZES];
  logic [SIZES-1:0] nonzero_by_size;
  logic [SIZES-1:0] unit_hot;
  logic [SIZES-1:0] last_hot_q;
  logic [SIZES-1:0] required_hot;

  // Residual bits that differ from their sign bit, at each size
  assign folded_by_size[0]  = '0;
  assign nonzero_by_size[0] = 1'b0;

  for (genvar width = 1; width < SIZES; width++) begin : g_fold
    logic [10:0] folded;
    logic [2:0]  sign;
    always_comb begin
      folded = '0;
      for (int i = 0; i < 3; i++) begin
        sign[i] = body_q[32 - i * width];
        for (int k = 0; k < width - 1; k++)
          folded[k] = folded[k] | (body_q[32 - i * width - (width - 1) + k] ^ sign[i]);
      end
    end
    assign folded_by_size[width]  = folded;
    assign nonzero_by_size[width] = (|sign) | (|folded);
  end

  // Thermometer of the required size, then one-hot
  always_comb begin
    logic [10:0]      folded;
    logic             nonzero;
    logic [SIZES-1:0] at_least;
    folded  = '0;
    nonzero = 1'b0;
    for (int width = 0; width < SIZES; width++) begin
      folded  = folded | ({11{size_hot_q[width]}} & folded_by_size[width]);
      nonzero = nonzero | (size_hot_q[width] & nonzero_by_size[width]);
    end
    at_least[0] = 1'b1;
    at_least[1] = nonzero;
    for (int k = 2; k < SIZES; k++)
      at_least[k] = |(folded >> (k - 2));
    for (int k = 0; k < SIZES - 1; k++)
      unit_hot[k] = at_least[k] & !at_least[k + 1];
    unit_hot[SIZES - 1] = at_least[SIZES - 1];
  end

  assign required_hot = fresh_q ? unit_hot : last_hot_q;

  // ----------------------------------------------------------------------
  // Predicted size
  // ----------------------------------------------------------------------
  // Found for every required size r from registers, then picked. The
  // clamp at M is reached when r + lastQlevel exceeds the sample depth, so
  // it needs no table. The pointer sum's start, pointer + 3P + 1, is
  // picked the same way.
  logic [3:0] last_qlevel_q;
  logic [5:0] last_qlevel3_q;
  logic [3:0] depth;
  logic [3:0] predicted;
  logic [3:0] room;
  logic [6:0] coded_start;
  logic [6:0] start_unclamped;

  assign depth           = 4'(8 + (bpc10 ? 2 : 0) + (LUMA ? 0 : 1));
  assign start_unclamped = {1'b0, pointer} + {1'b0, last_qlevel3_q} - {1'b0, qlevel3} + 7'd1;

  logic signed [4:0] level_step;
  logic signed [4:0] depth_left;
  logic [6:0]        start_low;
  logic [6:0]        start_high;

  assign level_step = $signed({1'b0, last_qlevel_q}) - $signed({1'b0, qlevel});
  assign depth_left = $signed({1'b0, depth}) - $signed({1'b0, last_qlevel_q});
  assign start_low  = {1'b0, pointer} + 7'd1;
  assign start_high = {1'b0, pointer} + 7'(max_size3) + 7'd1;

  always_comb begin
    predicted   = '0;
    room        = '0;
    coded_start = '0;
    for (int r = 0; r < SIZES; r++) begin
      logic       low;
      logic       high;
      logic [3:0] value;
      logic [3:0] room_value;
      logic [6:0] start_value;
      low         = level_step < -5'(r);
      high        = depth_left < 5'(r);
      value       = low ? 4'd0 : high ? max_size : 4'(level_step) + 4'(r);
      room_value  = low ? max_size : high ? 4'd0 : 4'(depth_left) - 4'(r);
      start_value = low ? start_low : high ? start_high : start_unclamped + 7'(3 * r);
      predicted   = predicted | ({4{required_hot[r]}} & value);
      room        = room | ({4{required_hot[r]}} & room_value);
      coded_start = coded_start | ({7{required_hot[r]}} & start_value);
    end
  end

  // ----------------------------------------------------------------------
  // Unit length and pointer sum
  // ----------------------------------------------------------------------
  logic       over;
  logic       ich;
  logic [6:0] pointer_sum;
  logic [5:0] length;
  logic [3:0] size;
  logic [6:0] coded_base;
  logic [6:0] over_base;
  logic [6:0] sum_coded;
  logic [6:0] sum_over;
  logic [5:0] length_coded;
  logic [5:0] length_over;

  assign over = prefix > room;

  // A coded unit takes 1 + 3P + 4n bits after its flag. The prefix count
  // arrives last, so it is added alone to bases formed beforehand.
  always_comb begin
    case (flag_bits)
      2'd1:    coded_base = coded_start + 7'd1;
      2'd2:    coded_base = coded_start + 7'd2;
      default: coded_base = coded_start;
    endcase
  end

  assign sum_coded    = {coded_base[6:2] + {1'b0, prefix}, coded_base[1:0]};
  assign length_coded = 6'(coded_base - {1'b0, pointer}) + {prefix, 2'b00};
  assign sum_over     = over_base + 7'(prefix);

  // Word and request tests are made on each candidate sum, so that only
  // one-bit results wait for the prefix comparison.
  logic pop_coded;
  logic pop_over;
  logic at_coded;
  logic at_over;
  logic pop_sum;
  logic at_sum;

  assign pop_coded = sum_coded >= 7'd48;
  assign pop_over  = sum_over >= 7'd48;
  assign at_coded  = sum_coded == 7'd48;
  assign at_over   = sum_over == 7'd48;

  if (LUMA) begin : g_luma_length
    // Escape: flag, prefix and a 5-bit index
    assign over_base   = {1'b0, pointer} + 7'(flag_bits) + 7'd6;
    assign length_over = 6'(flag_bits) + 6'(prefix) + 6'd6;
    assign ich         = over;
    assign ich_out     = over;
    assign pointer_sum = !decode ? {1'b0, pointer} : over ? sum_over : sum_coded;
    assign pop_sum     = decode & (over ? pop_over : pop_coded);
    assign at_sum      = decode & (over ? at_over : at_coded);
    assign length      = over ? length_over : length_coded;
  end else begin : g_chroma_length
    // Too long a prefix: largest size with the prefix as sent
    logic [6:0] sum_index;
    assign sum_index   = {1'b0, pointer} + 7'd5;
    assign over_base   = {1'b0, pointer} + 7'(max_size3) + 7'd1;
    assign length_over = max_size3 + 6'(prefix) + 6'd1;
    assign ich         = ich_in;
    assign ich_out     = 1'b0;
    assign pointer_sum = !decode ? {1'b0, pointer} : ich_in ? sum_index
                       : over ? sum_over : sum_coded;
    assign pop_sum     = decode & (ich_in ? sum_index >= 7'd48 : over ? pop_over : pop_coded);
    assign at_sum      = decode & (ich_in ? sum_index == 7'd48 : over ? at_over : at_coded);
    assign length      = ich_in ? 6'd5 : over ? length_over : length_coded;
  end

  assign size  = over ? max_size : predicted + prefix;

  // ----------------------------------------------------------------------
  // Pointer, FIFO level and word requests
  // ----------------------------------------------------------------------
  logic [2:0] level;
  logic       at_word;
  logic       request_next;
  logic [1:0] pending_next;

  assign pop     = pop_sum;
  assign at_word = at_sum;
  assign level = base_slot + {2'd0, push};

  // Fullness after the group is 48 x pending - pointer_sum, and a word is
  // requested when it falls below 96 bits. Every unit takes at least one
  // bit, so with two words pending a decode always requests, and with
  // three it requests past the first word.
  always_comb begin
    request_next = decode & !slice_last & ((pending != 2'd3) | (pop & !at_word));
    case (pending)
      2'd1:    pending_next = pop ? 2'd1 : 2'd2;
      2'd2:    pending_next = pop ? 2'd2 : 2'd3;
      default: pending_next = at_word ? 2'd2 : 2'd3;
    endcase
    if (!decode)
      pending_next = pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      count          <= {2'd0, rst_n & push};
      drop           <= 1'b0;
      pointer        <= '0;
      pending        <= 2'd2;
      ready          <= rst_n & push;
      request        <= 1'b0;
      last_qlevel_q  <= '0;
      last_qlevel3_q <= '0;
      last_hot_q     <= SIZES'(1);
      fresh_q        <= 1'b0;
    end else begin
      count   <= level;
      drop    <= pop;
      pointer <= pop ? 6'(pointer_sum - 7'd48) : pointer_sum[5:0];
      pending <= pending_next;
      // The next window is whole when 48 x level - pointer_sum >= 48
      ready   <= (level >= 3'd3)
               | ((level == 3'd2) & (!pop | at_word))
               | ((level == 3'd1) & !decode & (pointer == 6'd0));
      request <= request_next;
      if (fresh_q)
        last_hot_q <= unit_hot;
      if (decode)
        fresh_q <= !ich;
      if (decode && !ich) begin
        last_qlevel_q  <= qlevel;
        last_qlevel3_q <= qlevel3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      used_bits <= '0;
    else if (decode)
      used_bits <= length;
  end

  if (LUMA) begin : g_flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag_valid <= 1'b0;
        flag_flat  <= 1'b0;
        flag_very  <= 1'b0;
      end else if (decode) begin
        flag_valid <= has_flag;
        flag_flat  <= window[47];
        flag_very  <= window[46];
      end
    end
  end else begin : g_no_flag
    assign flag_valid = 1'b0;
    assign flag_flat  = 1'b0;
    assign flag_very  = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Stage 1: unit body
  // ----------------------------------------------------------------------
  logic [32:0] body;
  logic        mpp_q;
  logic        stage_clk;

  // Bits after the prefix and its closing zero
  always_comb begin
    body = 33'(unit >> (4'd14 - prefix));
    if (!LUMA && ich_in)
      body = window[47:15];
  end

  dscd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (decode | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    body_q     <= body;
    size_q     <= size;
    size_hot_q <= SIZES'(1) << size;
    ich_q      <= ich;
    mpp_q      <= !ich & (over | (prefix == room));
  end

  // ----------------------------------------------------------------------
  // Stage 2: residuals and index
  // ----------------------------------------------------------------------
  logic [35:0] residual;
  logic        record_clk;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [33:0]        padded;
      logic signed [11:0] value;
      padded = {body_q, 1'b0};
      value  = $signed(padded[6'd33 - 6'(i * size_q) -: 12]) >>> (4'd12 - size_q);
      residual[12 * i +: 12] = (ich_q || size_q == 4'd0) ? 12'd0 : value;
    end
  end

  dscd_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (adv | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    grp_mpp      <= mpp_q;
    grp_index    <= ich_q ? body_q[32:28] : 5'd0;
    grp_residual <= residual;
  end

  if (LUMA) begin : g_record_ich
    always_ff @(posedge record_clk)
      grp_ich <= ich_q;
  end else begin : g_no_record_ich
    assign grp_ich = 1'b0;
  end

endmodule
