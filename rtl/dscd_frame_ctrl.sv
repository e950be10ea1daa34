// ----------------------------------------------------------------------
// dscd_frame_ctrl.sv
// Frame start hold, early end, engine resets and status
// ----------------------------------------------------------------------
module dscd_frame_ctrl
  import dscd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fifo_rst_n,

  // Frame timing
  input  logic              frm_vsync,
  input  logic              frm_enable,

  // Dispatcher
  input  logic              first_waiting,
  input  logic              first_sent,
  input  logic              pps_done,
  input  logic              beat_dropped,
  input  logic [SLICES-1:0] beat_valid,
  input  logic [SLICES-1:0] beat_first,
  output logic              first_allow,

  // Engines
  input  logic [SLICES-1:0] frame_active,
  input  logic [SLICES-1:0] starved,
  input  logic [SLICES-1:0] pps_ok,
  input  logic [SLICES-1:0] err_unsupported,
  input  logic [SLICES-1:0] err_excess,
  output logic [SLICES-1:0] slice_rst_n,

  // Status
  output logic              sts_pps_valid,
  output logic              sts_busy,
  output logic              sts_frame_done,
  output logic [3:0]        sts_error
);

  // Counted cycles before a starved engine with no beat on its way is
  // ended, less one. starved arrives two cycles late, while the slot is
  // seen at once. A beat in the slot restarts the count and has cleared
  // starved long before the count can end, so 14 counted cycles are
  // exactly the last 16 cycles of the engine's starved state.
  localparam logic [3:0] QUIET_CYCLES = 4'd13;

  // Cycles after the first PPS beat in which the engine raises frame_active
  localparam logic [2:0] START_CYCLES = 3'd7;

  // Cycles after the last PPS beat before pps_ok is read, so that a result
  // still left from the previous PPS is not taken for the new one
  localparam logic [2:0] CHECK_CYCLES = 3'd7;

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------
  logic              vsync_sample;
  logic              vsync_last;
  logic              enable_sample;
  logic [SLICES-1:0] active_sample;
  logic [SLICES-1:0] starved_sample;
  logic [SLICES-1:0] pps_ok_sample;
  logic [SLICES-1:0] unsupported_sample;
  logic [SLICES-1:0] excess_sample;
  logic              dropped_sample;
  logic              busy_last;
  logic              fifo_live;
  logic              fifo_reset_seen;
  logic              ctrl_rst_n;

  // A core reset reaches the FIFO side and the engines through the link
  // clock, and a short one can end at rst_n before it starts there. Frame
  // control therefore stays in reset after rst_n rises until it has seen
  // fifo_rst_n low, so that it acts on the FIFO side and the engines only
  // once they have taken the same reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_reset_seen <= 1'b0;
    end else begin
      fifo_reset_seen <= fifo_reset_seen || !fifo_rst_n;
    end
  end

  assign ctrl_rst_n = rst_n && (fifo_reset_seen || !fifo_rst_n);

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      vsync_sample       <= 1'b0;
      vsync_last         <= 1'b0;
      enable_sample      <= 1'b0;
      active_sample      <= '0;
      starved_sample     <= '0;
      pps_ok_sample      <= '0;
      unsupported_sample <= '0;
      excess_sample      <= '0;
      dropped_sample     <= 1'b0;
      busy_last          <= 1'b0;
      fifo_live          <= 1'b0;
    end else begin
      vsync_sample       <= frm_vsync;
      vsync_last         <= vsync_sample;
      enable_sample      <= frm_enable;
      active_sample      <= frame_active;
      starved_sample     <= starved;
      pps_ok_sample      <= pps_ok;
      unsupported_sample <= err_unsupported;
      excess_sample      <= err_excess;
      dropped_sample     <= beat_dropped;
      busy_last          <= sts_busy;
      fifo_live          <= fifo_rst_n;
    end
  end

  // ----------------------------------------------------------------------
  // Frames in progress
  // ----------------------------------------------------------------------
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] pending_next;

  for (genvar e = 0; e < SLICES; e++) begin : g_pending
    logic [2:0] start_wait;

    // Hold the start window open while the first beat waits in the
    // dispatcher's output register.
    always_ff @(posedge clk) begin
      if (!ctrl_rst_n) begin
        start_wait <= 3'd0;
      end else if (first_sent || (beat_valid[e] && beat_first[e])) begin
        start_wait <= START_CYCLES;
      end else if (start_wait != 3'd0) begin
        start_wait <= start_wait - 3'd1;
      end
    end

    always_comb begin
      if (first_sent) begin
        pending_next[e] = 1'b1;
      end else if ((start_wait == 3'd0) && !active_sample[e]) begin
        pending_next[e] = 1'b0;
      end else begin
        pending_next[e] = pending[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  assign first_allow = enable_sample && !(|pending) && !(|active_sample);

  // ----------------------------------------------------------------------
  // Early end of a starved engine
  // ----------------------------------------------------------------------
  logic [SLICES-1:0] abort;

  for (genvar e = 0; e < SLICES; e++) begin : g_abort
    logic [3:0] quiet;
    logic       quiet_now;

    assign quiet_now = active_sample[e] && starved_sample[e] && !beat_valid[e];
    assign abort[e]  = quiet_now && (quiet == QUIET_CYCLES) && first_waiting;

    always_ff @(posedge clk) begin
      if (!ctrl_rst_n) begin
        quiet <= 4'd0;
      end else if (!quiet_now || abort[e]) begin
        quiet <= 4'd0;
      end else if (quiet != QUIET_CYCLES) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Engine resets
  // ----------------------------------------------------------------------
  logic link_reset;

  // The FIFO side reset without the core reset is a link reset alone
  assign link_reset = fifo_live && !fifo_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{fifo_rst_n}} & ~abort;
  end

  // ----------------------------------------------------------------------
  // PPS state
  // ----------------------------------------------------------------------
  logic       pps_checked;
  logic [2:0] check_wait;

  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      pps_checked   <= 1'b0;
      check_wait    <= 3'd0;
      sts_pps_valid <= 1'b0;
    end else if (first_sent) begin
      pps_checked   <= 1'b0;
      check_wait    <= 3'd0;
      sts_pps_valid <= 1'b0;
    end else if (pps_done) begin
      pps_checked   <= 1'b1;
      check_wait    <= CHECK_CYCLES;
    end else if (check_wait != 3'd0) begin
      check_wait    <= check_wait - 3'd1;
    end else if (pps_checked && &pps_ok_sample) begin
      sts_pps_valid <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      sts_busy       <= 1'b0;
      sts_frame_done <= 1'b0;
      sts_error      <= 4'd0;
    end else begin
      sts_busy       <= |pending_next;
      sts_frame_done <= sts_busy && !(|pending_next);
      sts_error[0]   <= |unsupported_sample;
      sts_error[1]   <= |abort || (link_reset && |active_sample);
      sts_error[2]   <= |excess_sample || dropped_sample;
      sts_error[3]   <= vsync_sample && !vsync_last && busy_last;
    end
  end

endmodule
