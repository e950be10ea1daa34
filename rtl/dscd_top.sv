// ----------------------------------------------------------------------
// dscd_top.sv
// Datolite-DSCD top level
// ----------------------------------------------------------------------
module dscd_top
  import dscd_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   link_clk,
  input  logic                   core_rst_n,
  input  logic                   link_rst_n,

  // West, link input
  input  logic [BEAT_BITS-1:0]   in_data,
  input  logic                   in_valid,
  input  logic                   in_sof,
  input  logic [1:0]             in_slice,
  output logic [SLICES-1:0]      in_ready,

  // East, pixel streams
  output logic [GROUP_BITS-1:0]  px0_data,
  output logic                   px0_valid,
  output logic                   px0_sof,
  output logic                   px0_eol,
  input  logic                   px0_ready,
  output logic [GROUP_BITS-1:0]  px1_data,
  output logic                   px1_valid,
  output logic                   px1_sof,
  output logic                   px1_eol,
  input  logic                   px1_ready,

  // North, frame timing and status
  input  logic                   frm_vsync,
  input  logic                   frm_enable,
  output logic                   sts_pps_valid,
  output logic                   sts_busy,
  output logic                   sts_frame_done,
  output logic [3:0]             sts_error,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  logic either_rst_n;
  logic core_rst_n_sync;
  logic ready_rst_n;
  logic link_live;
  logic link_state_n;
  logic in_ready_rst_n;
  logic fifo_rst_n_link;
  logic fifo_rst_n;
  logic core_live;
  logic core_live_link;

  assign either_rst_n = core_rst_n && link_rst_n;

  dscd_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // in_ready enters reset first, from its own synchronizer
  dscd_reset_sync u_fifo_rst_sync_link (
    .clk       (link_clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ready_rst_n)
  );

  // Reset handshake. link_live falls on the edge at which in_ready falls
  // and takes the core side into reset. The input register, FIFO write
  // side and credit counts follow once the core side is seen in reset, so
  // the core never reads a write pointer that jumps back. link_live rises
  // again only after that, and in_ready stays low while it is low, so a
  // pulse that reaches link_live resets both sides, however short.
  always_ff @(posedge link_clk) begin
    link_live <= ready_rst_n && (link_live || !core_live_link);
  end

  assign link_state_n    = test_mode ? ready_rst_n : link_live;
  assign in_ready_rst_n  = ready_rst_n && link_state_n;
  assign fifo_rst_n_link = test_mode ? ready_rst_n : (link_live || core_live_link);

  // Core side: FIFO read side, credit returns, dispatcher and engines
  dscd_reset_sync u_fifo_rst_sync_core (
    .clk       (core_clk),
    .rst_n_in  (link_state_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_live <= fifo_rst_n;
  end

  dscd_sync u_core_live_sync (
    .clk (link_clk),
    .d   (core_live),
    .q   (core_live_link)
  );

  // ----------------------------------------------------------------------
  // Input FIFO and credits
  // ----------------------------------------------------------------------
  logic [SLICES-1:0]    link_take;
  logic                 link_room;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic                 head_sof;
  logic                 head_pps;
  logic [1:0]           head_slice;
  logic                 head_pop;
  logic [SLICES-1:0]    slice_rst_n;
  logic [SLICES-1:0]    credit_return;

  dscd_in_fifo u_fifo (
    .link_clk   (link_clk),
    .link_rst_n (fifo_rst_n_link),
    .scan_en    (scan_en),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_sof     (in_sof),
    .in_slice   (in_slice),
    .in_ready   (in_ready),
    .link_take  (link_take),
    .link_room  (link_room),
    .core_clk   (core_clk),
    .core_rst_n (fifo_rst_n),
    .head_pop   (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_sof   (head_sof),
    .head_pps   (head_pps),
    .head_slice (head_slice)
  );

  dscd_credit u_credit (
    .link_clk      (link_clk),
    .ready_rst_n   (in_ready_rst_n),
    .link_rst_n    (fifo_rst_n_link),
    .core_live     (core_live_link),
    .link_take     (link_take),
    .link_room     (link_room),
    .link_ready    (in_ready),
    .core_clk      (core_clk),
    .core_rst_n    (fifo_rst_n),
    .credit_return (credit_return)
  );

  // ----------------------------------------------------------------------
  // Dispatcher and frame control
  // ----------------------------------------------------------------------
  logic                 first_allow;
  logic                 first_waiting;
  logic                 first_sent;
  logic                 pps_done;
  logic                 beat_dropped;
  logic [SLICES-1:0]    beat_valid;
  logic [SLICES-1:0]    beat_pps;
  logic [SLICES-1:0]    beat_first;
  logic [BEAT_BITS-1:0] beat_data [SLICES];
  logic [SLICES-1:0]    beat_ready;
  logic [SLICES-1:0]    frame_active;
  logic [SLICES-1:0]    starved;
  logic [SLICES-1:0]    pps_ok;
  logic [SLICES-1:0]    err_unsupported;
  logic [SLICES-1:0]    err_excess;

  dscd_dispatch u_dispatch (
    .clk           (core_clk),
    .rst_n         (fifo_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_sof      (head_sof),
    .head_pps      (head_pps),
    .head_slice    (head_slice),
    .head_pop      (head_pop),
    .first_allow   (first_allow),
    .first_waiting (first_waiting),
    .first_sent    (first_sent),
    .pps_done      (pps_done),
    .beat_dropped  (beat_dropped),
    .beat_valid    (beat_valid),
    .beat_pps      (beat_pps),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready)
  );

  dscd_frame_ctrl u_frame_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .fifo_rst_n      (fifo_rst_n),
    .frm_vsync       (frm_vsync),
    .frm_enable      (frm_enable),
    .first_waiting   (first_waiting),
    .first_sent      (first_sent),
    .pps_done        (pps_done),
    .beat_dropped    (beat_dropped),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .first_allow     (first_allow),
    .frame_active    (frame_active),
    .starved         (starved),
    .pps_ok          (pps_ok),
    .err_unsupported (err_unsupported),
    .err_excess      (err_excess),
    .slice_rst_n     (slice_rst_n),
    .sts_pps_valid   (sts_pps_valid),
    .sts_busy        (sts_busy),
    .sts_frame_done  (sts_frame_done),
    .sts_error       (sts_error)
  );

  // ----------------------------------------------------------------------
  // Slice engines
  // ----------------------------------------------------------------------
  dscd_slice u_slice0 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS +: SLICE_CHAINS]),
    .beat_valid      (beat_valid[0]),
    .beat_pps        (beat_pps[0]),
    .beat_first      (beat_first[0]),
    .beat_data       (beat_data[0]),
    .beat_ready      (beat_ready[0]),
    .credit_return   (credit_return[0]),
    .frame_active    (frame_active[0]),
    .starved         (starved[0]),
    .pps_ok          (pps_ok[0]),
    .err_unsupported (err_unsupported[0]),
    .err_excess      (err_excess[0]),
    .frame_end       (),
    .px_data         (px0_data),
    .px_valid        (px0_valid),
    .px_sof          (px0_sof),
    .px_eol          (px0_eol),
    .px_ready        (px0_ready)
  );

  dscd_slice u_slice1 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_CHAINS + SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + SLICE_CHAINS +: SLICE_CHAINS]),
    .beat_valid      (beat_valid[1]),
    .beat_pps        (beat_pps[1]),
    .beat_first      (beat_first[1]),
    .beat_data       (beat_data[1]),
    .beat_ready      (beat_ready[1]),
    .credit_return   (credit_return[1]),
    .frame_active    (frame_active[1]),
    .starved         (starved[1]),
    .pps_ok          (pps_ok[1]),
    .err_unsupported (err_unsupported[1]),
    .err_excess      (err_excess[1]),
    .frame_end       (),
    .px_data         (px1_data),
    .px_valid        (px1_valid),
    .px_sof          (px1_sof),
    .px_eol          (px1_eol),
    .px_ready        (px1_ready)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------
  // Top-level chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
