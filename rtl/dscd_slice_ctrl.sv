// ----------------------------------------------------------------------
// dscd_slice_ctrl.sv
// Frame state machine, group positions and advance enable
// ----------------------------------------------------------------------
module dscd_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        back_go,
  input  logic        frame_last_out,
  output logic        adv,

  input  logic        pps_valid,
  input  logic        pps_first,
  input  logic        pps_done,
  input  logic        pps_supported,

  input  logic [10:0] cfg_groups,
  input  logic [15:0] cfg_slice_height,
  input  logic [15:0] cfg_pic_height,

  input  logic        ready_y,
  input  logic        ready_co,
  input  logic        ready_cg,
  input  logic        rc_ready,
  input  logic        demux_busy,
  input  logic        stream_empty,
  output logic        start,
  output logic        decode,
  output logic        first_line,
  output logic        line_last,
  output logic        slice_last,
  output logic        frame_last,
  output logic        has_flag,
  output logic        supergroup_end,

  output logic        beat_keep,
  output logic        beat_excess,
  output logic        flush,
  output logic        flush_excess,

  output logic        frame_active,
  output logic        starved,
  output logic        pps_ok,
  output logic        err_unsupported,
  output logic        frame_end,

  output logic        grp_valid,
  output logic [10:0] grp_pos,
  output logic        grp_first_line,
  output logic        grp_line_first,
  output logic        grp_line_last,
  output logic        grp_beyond,
  output logic        grp_at_edge,
  output logic        grp_frame_first,
  output logic        grp_frame_last
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    DECODE,
    DRAIN,
    DROP
  } state_t;

  state_t state;
  state_t state_next;
  logic   last_seen;
  logic   pps_start;
  logic   accepted;
  logic   rejected;
  logic   finished;

  // ----------------------------------------------------------------------
  // Frame state machine
  // ----------------------------------------------------------------------
  assign pps_start = pps_valid & pps_first & (state == IDLE || state == CAPTURE || state == DROP);
  assign accepted  = (state == CAPTURE) & pps_done & pps_supported & !pps_start;
  assign rejected  = (state == CAPTURE) & pps_done & !pps_supported & !pps_start;
  assign finished  = (state == DRAIN) & last_seen & !demux_busy;

  // A frame of no lines has no groups and ends at once
  assign start     = accepted & (cfg_pic_height != 16'd0);

  always_comb begin
    state_next = state;
    if (pps_start)
      state_next = CAPTURE;
    else if (accepted)
      state_next = start ? DECODE : DRAIN;
    else if (rejected)
      state_next = DROP;
    else if (decode && frame_last)
      state_next = DRAIN;
    else if (finished)
      state_next = IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      last_seen <= 1'b0;
    end else begin
      state     <= state_next;
      if (pps_start)
        last_seen <= 1'b0;
      else if (accepted && !start)
        last_seen <= 1'b1;
      else if (frame_last_out)
        last_seen <= 1'b1;
    end
  end

  // Beats of the frame are kept from its first PPS beat to its end
  assign beat_keep    = (state == CAPTURE) | (state == DECODE) | (state == DRAIN);
  assign beat_excess  = (state == IDLE);
  assign flush        = finished | rejected;
  assign flush_excess = finished;

  // ----------------------------------------------------------------------
  // Engine ports
  // ----------------------------------------------------------------------
  logic ready_all;
  logic narrow;
  logic bubble;

  assign ready_all = ready_y & ready_co & ready_cg;
  assign narrow    = cfg_groups <= 11'd2;
  assign decode    = adv & (state == DECODE) & ready_all & rc_ready & !bubble;

  // A line of one or two groups is followed by one empty record, because
  // the next line's first group needs a group that is still in the
  // reconstruction loop.
  always_ff @(posedge clk) begin
    if (!rst_n)
      bubble <= 1'b0;
    else if (decode)
      bubble <= line_last & narrow;
    else if (adv)
      bubble <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv             <= 1'b0;
      frame_active    <= 1'b0;
      starved         <= 1'b0;
      pps_ok          <= 1'b0;
      err_unsupported <= 1'b0;
      frame_end       <= 1'b0;
    end else begin
      adv             <= back_go;
      frame_active    <= (state_next == CAPTURE) | (state_next == DECODE) | (state_next == DRAIN);
      starved         <= (((state == DECODE) & !ready_all) | (state == DRAIN))
                       & stream_empty & demux_busy;
      err_unsupported <= rejected;
      frame_end       <= finished;
      if (pps_start)
        pps_ok <= 1'b0;
      else if (accepted)
        pps_ok <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Position of the next group
  // ----------------------------------------------------------------------
  logic [10:0] pos;
  logic [15:0] line_in_slice;
  logic [15:0] line_in_frame;
  logic        frame_first;
  logic [10:0] pos_next;
  logic [15:0] line_in_slice_next;
  logic [15:0] line_in_frame_next;
  logic        first_line_next;
  logic        line_last_next;
  logic [10:0] groups_last;
  logic [15:0] slice_height_last;
  logic [15:0] pic_height_last;

  assign groups_last       = cfg_groups - 11'd1;
  assign slice_height_last = cfg_slice_height - 16'd1;
  assign pic_height_last   = cfg_pic_height - 16'd1;

  always_comb begin
    if (start) begin
      pos_next           = '0;
      line_in_slice_next = '0;
      line_in_frame_next = '0;
      first_line_next    = 1'b1;
    end else if (line_last) begin
      pos_next           = '0;
      line_in_slice_next = slice_last ? 16'd0 : line_in_slice + 16'd1;
      line_in_frame_next = line_in_frame + 16'd1;
      first_line_next    = slice_last;
    end else begin
      pos_next           = pos + 11'd1;
      line_in_slice_next = line_in_slice;
      line_in_frame_next = line_in_frame;
      first_line_next    = first_line;
    end
    line_last_next = pos_next == groups_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos            <= '0;
      line_in_slice  <= '0;
      line_in_frame  <= '0;
      first_line     <= 1'b0;
      line_last      <= 1'b0;
      slice_last     <= 1'b0;
      frame_last     <= 1'b0;
      has_flag       <= 1'b0;
      supergroup_end <= 1'b0;
      frame_first    <= 1'b0;
    end else if (start || decode) begin
      pos            <= pos_next;
      line_in_slice  <= line_in_slice_next;
      line_in_frame  <= line_in_frame_next;
      first_line     <= first_line_next;
      line_last      <= line_last_next;
      slice_last     <= line_last_next & (line_in_slice_next == slice_height_last);
      frame_last     <= line_last_next & (line_in_frame_next == pic_height_last);
      has_flag       <= (pos_next[1:0] == 2'd0) & ({1'b0, pos_next} + 12'd4 < {1'b0, cfg_groups});
      supergroup_end <= pos_next[1:0] == 2'd3;
      frame_first    <= start;
    end
  end

  // ----------------------------------------------------------------------
  // Record stages
  // ----------------------------------------------------------------------
  logic        stage_valid;
  logic [10:0] stage_pos;
  logic        stage_first_line;
  logic        stage_line_last;
  logic        stage_frame_first;
  logic        stage_frame_last;
  logic [10:0] pos_beyond;
  logic [10:0] pos_edge;

  // The line memory's window steps at j = G - 2 and G - 3 are compared a
  // stage early, because its read request and window select have no time
  // left for an 11-bit compare.
  assign pos_beyond = cfg_groups - 11'd2;
  assign pos_edge   = cfg_groups - 11'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      grp_valid   <= 1'b0;
    end else if (adv) begin
      stage_valid <= decode;
      grp_valid   <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      stage_pos         <= pos;
      stage_first_line  <= first_line;
      stage_line_last   <= line_last;
      stage_frame_first <= frame_first;
      stage_frame_last  <= frame_last;
    end
    if (adv) begin
      grp_pos         <= stage_pos;
      grp_first_line  <= stage_first_line;
      grp_line_first  <= stage_pos == 11'd0;
      grp_line_last   <= stage_line_last;
      grp_beyond      <= stage_pos == pos_beyond;
      grp_at_edge     <= stage_pos == pos_edge;
      grp_frame_first <= stage_frame_first;
      grp_frame_last  <= stage_frame_last;
    end
  end

endmodule
