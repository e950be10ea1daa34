// ----------------------------------------------------------------------
// dscd_rate_control.sv
// Buffer-model rate control, flatness QP and group QP
// ----------------------------------------------------------------------
module dscd_rate_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             adv,

  input  logic             start,
  input  logic             decode,
  input  logic             slice_last,
  input  logic             first_line,
  input  logic             line_last,
  input  logic             supergroup_end,
  input  logic [5:0]       used_y,
  input  logic [5:0]       used_co,
  input  logic [5:0]       used_cg,
  input  logic             flag_valid,
  input  logic             flag_flat,
  input  logic             flag_very,
  output logic             rc_ready,

  input  logic [9:0]       cfg_bpp,
  input  logic [4:0]       cfg_first_line_offset,
  input  logic [15:0]      cfg_initial_offset,
  input  logic [4:0]       cfg_flat_min_qp,
  input  logic [4:0]       cfg_flat_max_qp,
  input  logic [15:0]      cfg_model_size,
  input  logic [4:0]       cfg_incr_limit0,
  input  logic [4:0]       cfg_incr_limit1,
  input  logic [3:0]       cfg_tgt_offset_hi,
  input  logic [3:0]       cfg_tgt_offset_lo,
  input  logic [13:0][7:0] cfg_thresh,
  input  logic [14:0][4:0] cfg_range_min_qp,
  input  logic [14:0][4:0] cfg_range_max_qp,
  input  logic [14:0][5:0] cfg_range_offset,

  output logic [4:0]       qp,
  output logic [3:0]       grp_qlevel_y,
  output logic [3:0]       grp_qlevel_c,
  output logic             grp_qlevel_zero_y,
  output logic             grp_qlevel_zero_c,
  output logic [10:0]      grp_limit_y,
  output logic [10:0]      grp_limit_c,
  output logic [11:0]      grp_limit_mask_y,
  output logic [11:0]      grp_limit_mask_c
);

  localparam int RANGES     = 15;
  localparam int THRESHOLDS = 14;
  localparam int STEPS      = 4;

  // ----------------------------------------------------------------------
  // Frame constants
  // ----------------------------------------------------------------------
  // Registered from the PPS fields, which settle long before a frame starts
  logic        [11:0] budget;
  logic        [7:0]  target;
  logic        [8:0]  target_first;
  logic signed [18:0] offset_less_target;

  always_ff @(posedge clk) begin
    budget             <= {2'd0, cfg_bpp} + {1'd0, cfg_bpp, 1'b0};
    target             <= budget[11:4];
    target_first       <= {1'b0, budget[11:4]} + {4'd0, cfg_first_line_offset};
    offset_less_target <= $signed({3'd0, cfg_initial_offset}) - $signed({11'd0, budget[11:4]});
  end

  // Fullness less the budget at the start and at both saturation limits,
  // and the model base that goes with each
  logic               fraction;
  logic signed [21:0] budget_neg;
  logic signed [21:0] fullness_high;
  logic signed [21:0] fullness_low;
  logic signed [18:0] model_start;
  logic signed [18:0] model_high;
  logic signed [18:0] model_low;
  logic [4:0]         start_qp;

  assign fraction      = budget[3:0] != 4'd0;
  assign budget_neg    = -$signed({10'd0, budget});
  assign fullness_high = $signed({2'b00, ~{8'd0, budget}});
  assign fullness_low  = budget_neg - 22'sd1048576;
  assign model_start   = offset_less_target - $signed({18'd0, fraction});
  assign model_high    = offset_less_target + 19'sd65535;
  assign model_low     = model_start - 19'sd65536;
  assign start_qp      = cfg_range_max_qp[0];

  // ----------------------------------------------------------------------
  // Update control
  // ----------------------------------------------------------------------
  // An update runs in the cycle after its decode. After a slice start the
  // range candidates are stale until the next cycle without an update, and
  // an update that meets them waits while the next decode is held. A slice
  // start refills the balance FIFOs first, so this wait is not met in
  // practice.
  logic       update_pending;
  logic       update_skip;
  logic       update_first_line;
  logic       stale;
  logic       update;
  logic       restart;
  logic [7:0] bits;
  logic [1:0] priming;

  assign restart  = start | (decode & slice_last);
  assign update   = update_pending & !update_skip & !stale;
  assign rc_ready = !(update_pending & !update_skip & stale) & (priming == 2'd0);
  assign bits     = {2'd0, used_y} + {2'd0, used_co} + {2'd0, used_cg};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending    <= 1'b0;
      update_skip       <= 1'b0;
      update_first_line <= 1'b0;
      stale             <= 1'b1;
    end else begin
      if (decode) begin
        update_pending    <= 1'b1;
        update_skip       <= slice_last;
        update_first_line <= first_line;
      end else if (!(update_pending && !update_skip && stale)) begin
        update_pending <= 1'b0;
      end
      stale <= restart | (priming != 2'd0);
    end
  end

  // Two cycles after a frame start find the candidates of both saturated
  // model bases, which are frame constants. No group decodes that early,
  // although the start words can reach the VLDs in the first of them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      priming <= '0;
    else if (start)
      priming <= 2'd2;
    else if (priming != 2'd0)
      priming <= priming - 2'd1;
  end

  // ----------------------------------------------------------------------
  // Buffer fullness (step 1)
  // ----------------------------------------------------------------------
  // Kept less the budget, so that the model fullness of the next update is
  // model_base + bits.
  logic signed [21:0] fullness_less;
  logic signed [18:0] model_base;
  logic signed [22:0] fullness_sum;
  logic               over;
  logic               under;
  logic               borrow;
  logic signed [9:0]  model_low_sum;
  logic signed [3:0]  model_step;

  assign fullness_sum = $signed({fullness_less[21], fullness_less}) + $signed({11'd0, bits, 4'd0});
  assign over         = fullness_sum > 23'sd1048575;
  assign under        = fullness_sum < -23'sd1048576;
  assign borrow       = fullness_less[3:0] < budget[3:0];

  // Low six bits of the model base plus this group, and the carry into the
  // 64-bit steps, between -3 and 3
  assign model_low_sum = $signed({4'd0, model_base[5:0]}) + $signed({2'd0, bits})
                       - $signed({2'd0, target}) - $signed({9'd0, borrow});
  assign model_step    = update ? 4'(model_low_sum >>> 6) : 4'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fullness_less <= '0;
      model_base    <= '0;
    end else if (restart) begin
      fullness_less <= budget_neg;
      model_base    <= model_start;
    end else if (update) begin
      fullness_less <= over  ? fullness_high
                     : under ? fullness_low
                     : 22'(fullness_sum + $signed({1'b0, budget_neg}));
      model_base    <= over  ? model_high
                     : under ? model_low
                     : {model_base[18:6] + 13'(model_step), model_low_sum[5:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Range candidates (steps 3 and 4)
  // ----------------------------------------------------------------------
  // The thresholds are multiples of 64 bits and a group adds at most 144
  // bits, so the model fullness of an update lies in one of four 64-bit
  // steps above the model base. The range of each step is found one cycle
  // ahead from the upper bits of the model base and the step carry of the
  // update in flight.
  typedef struct packed {
    logic [STEPS-1:0][5:0] offset;
    logic [STEPS-1:0][4:0] min_qp;
    logic [STEPS-1:0][4:0] max_qp;
  } candidates_t;

  candidates_t        candidates;
  candidates_t        candidates_found;
  candidates_t        candidates_high;
  candidates_t        candidates_low;
  logic signed [12:0] step_high;
  logic signed [12:0] step_low;
  logic signed [12:0] base_step;

  always_ff @(posedge clk) begin
    step_high <= model_high[18:6];
    step_low  <= model_low[18:6];
  end

  assign base_step = (priming == 2'd2) ? step_high
                   : (priming == 2'd1) ? step_low
                   : model_base[18:6];

  always_comb begin
    logic signed [13:0]         distance;
    logic [THRESHOLDS-1:0][9:0] reached;
    logic [THRESHOLDS-1:0]      above;
    logic [RANGES-1:0]          hot;
    // Threshold k lies within j - 3 steps of the model base
    for (int k = 0; k < THRESHOLDS; k++) begin
      distance = $signed({6'd0, cfg_thresh[k]}) - base_step;
      for (int j = 0; j < 10; j++)
        reached[k][j] = (cfg_thresh[k] == 8'd0)
                      | ((cfg_model_size >= {2'd0, cfg_thresh[k], 6'd0}) & (distance <= 14'(j - 3)));
    end
    candidates_found = '0;
    for (int step = 0; step < STEPS; step++) begin
      for (int k = 0; k < THRESHOLDS; k++)
        above[k] = reached[k][4'(3 + step) + model_step];
      for (int r = 0; r < RANGES; r++) begin
        hot[r] = (r == 0 || above[r - 1]) && (r == RANGES - 1 || !above[r]);
        if (hot[r]) begin
          candidates_found.offset[step] = candidates_found.offset[step] | cfg_range_offset[r];
          candidates_found.min_qp[step] = candidates_found.min_qp[step] | cfg_range_min_qp[r];
          candidates_found.max_qp[step] = candidates_found.max_qp[step] | cfg_range_max_qp[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (priming == 2'd2)
      candidates_high <= candidates_found;
    if (priming == 2'd1)
      candidates_low <= candidates_found;
    candidates <= (update && over)  ? candidates_high
                : (update && under) ? candidates_low
                : candidates_found;
  end

  // ----------------------------------------------------------------------
  // QP steps (steps 2 and 5 to 7) and flatness
  // ----------------------------------------------------------------------
  // Every test compares bits with a value taken from registers. The raised
  // QP is (bits - target + 8 qrc + 8) >> 3, and the flatness rule of the
  // next group is applied to each value before the step is picked.
  logic [4:0]            qrc;
  logic [1:0]            flat_current;
  logic [1:0]            flat_pending;
  logic [1:0]            flat_next;
  logic [1:0]            step_hit;
  logic [8:0]            line_target;
  logic [4:0]            increment;
  logic [5:0]            qrc_inc;
  logic [STEPS-1:0][4:0] candidate_qrc;
  logic [STEPS-1:0][4:0] candidate_qp;

  assign flat_next   = line_last ? 2'b00 : supergroup_end ? flat_pending : flat_current;
  assign step_hit    = 2'(({2'd0, model_base[5:0]} + bits) >> 6);
  assign line_target = update_first_line ? target_first : {1'b0, target};
  assign increment   = update_first_line ? cfg_incr_limit1 : cfg_incr_limit0;
  assign qrc_inc     = {1'b0, qrc} + {1'b0, increment};

  function automatic logic [4:0] flat_qp(input logic [4:0] value, input logic [1:0] flat);
    if (!flat[1] || value > cfg_flat_max_qp)
      return value;
    if (flat[0] || value < cfg_flat_min_qp + 5'd4)
      return cfg_flat_min_qp;
    return value - 5'd4;
  endfunction

  always_comb begin
    for (int step = 0; step < STEPS; step++) begin
      logic signed [10:0] range_target;
      logic signed [10:0] raised_sum;
      logic signed [7:0]  raised;
      logic        [4:0]  min_qp;
      logic        [4:0]  max_qp;
      logic        [4:0]  ceiling;
      logic        [4:0]  low_q;
      logic        [4:0]  same_q;
      logic               high;
      logic               low;
      logic               at_ceiling;
      logic               at_floor;
      min_qp       = candidates.min_qp[step];
      max_qp       = candidates.max_qp[step];
      range_target = $signed({2'd0, line_target})
                   + $signed({{5{candidates.offset[step][5]}}, candidates.offset[step]});
      high         = $signed({3'd0, bits}) > range_target + $signed({7'd0, cfg_tgt_offset_hi});
      low          = $signed({3'd0, bits}) < range_target - $signed({7'd0, cfg_tgt_offset_lo});
      raised_sum   = $signed({3'd0, bits}) - range_target + $signed({3'd0, qrc, 3'd0}) + 11'sd8;
      raised       = 8'(raised_sum >>> 3);
      // max(min(qrc + increment, max_qp), min_qp)
      ceiling      = (qrc_inc < {1'b0, max_qp}) ? qrc_inc[4:0] : max_qp;
      ceiling      = (ceiling < min_qp) ? min_qp : ceiling;
      at_ceiling   = raised >= $signed({3'd0, ceiling});
      at_floor     = raised < $signed({3'd0, min_qp});
      low_q        = (qrc <= min_qp) ? min_qp : (qrc > max_qp) ? max_qp : qrc - 5'd1;
      same_q       = (qrc < min_qp) ? min_qp : (qrc > max_qp) ? max_qp : qrc;
      if (high) begin
        candidate_qrc[step] = at_ceiling ? ceiling : at_floor ? min_qp : raised[4:0];
        candidate_qp[step]  = at_ceiling ? flat_qp(ceiling, flat_next)
                            : at_floor ? flat_qp(min_qp, flat_next)
                            : flat_qp(raised[4:0], flat_next);
      end else begin
        candidate_qrc[step] = low ? low_q : same_q;
        candidate_qp[step]  = flat_qp(low ? low_q : same_q, flat_next);
      end
    end
  end

  // ----------------------------------------------------------------------
  // QP of the next group
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qrc          <= '0;
      flat_current <= '0;
      flat_pending <= '0;
      qp           <= '0;
    end else begin
      if (restart)
        qrc <= start_qp;
      else if (update)
        qrc <= candidate_qrc[step_hit];

      if (restart || (decode && (line_last || supergroup_end)))
        flat_pending <= 2'b00;
      else if (update && flag_valid)
        flat_pending <= {flag_flat, flag_very};

      if (restart) begin
        flat_current <= 2'b00;
        qp           <= start_qp;
      end else if (decode) begin
        flat_current <= flat_next;
        qp           <= update ? candidate_qp[step_hit] : flat_qp(qrc, flat_next);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Record stages
  // ----------------------------------------------------------------------
  // The blend limit h = (1 << qlevel) >> 1 and its mask are decoded here
  // from stage_qp, so that the reconstruction's blend tests start at
  // registers. The limit is 0 from qlevel 12 on, so bit 11 is never set.
  logic [4:0] stage_qp;
  logic [3:0] stage_qlevel_y;
  logic [3:0] stage_qlevel_c;

  function automatic logic [10:0] blend_limit(input logic [3:0] qlevel);
    return 11'((12'd1 << qlevel) >> 1);
  endfunction

  function automatic logic [11:0] blend_mask(input logic [3:0] qlevel);
    return (qlevel == 4'd0) ? 12'hfff : ~({1'b0, blend_limit(qlevel)} - 12'd1);
  endfunction

  assign stage_qlevel_y = 4'(stage_qp >> 1);
  assign stage_qlevel_c = (stage_qp == 5'd0) ? 4'd0 : 4'(stage_qp >> 1) + 4'd1;

  always_ff @(posedge clk) begin
    if (decode)
      stage_qp <= qp;
    if (adv) begin
      grp_qlevel_y      <= stage_qlevel_y;
      grp_qlevel_c      <= stage_qlevel_c;
      grp_qlevel_zero_y <= stage_qlevel_y == 4'd0;
      grp_qlevel_zero_c <= stage_qlevel_c == 4'd0;
      grp_limit_y       <= blend_limit(stage_qlevel_y);
      grp_limit_c       <= blend_limit(stage_qlevel_c);
      grp_limit_mask_y  <= blend_mask(stage_qlevel_y);
      grp_limit_mask_c  <= blend_mask(stage_qlevel_c);
    end
  end

endmodule
