// ----------------------------------------------------------------------
// dscd_slice.sv
// Slice engine: front end, reconstruction and pixel port
// ----------------------------------------------------------------------
module dscd_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         beat_valid,
  input  logic         beat_pps,
  input  logic         beat_first,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  output logic         credit_return,
  output logic         frame_active,
  output logic         starved,
  output logic         pps_ok,
  output logic         err_unsupported,
  output logic         err_excess,
  output logic         frame_end,

  output logic [89:0]  px_data,
  output logic         px_valid,
  output logic         px_sof,
  output logic         px_eol,
  input  logic         px_ready
);

  // ----------------------------------------------------------------------
  // Reset and scan
  // ----------------------------------------------------------------------

  // The top's reset is registered once more here, so it reaches both
  // halves of the engine from a local driver.
  logic reset_n;

  always_ff @(posedge core_clk)
    reset_n <= rst_n;

  // Chains are stitched after placement
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, test_mode};

  // ----------------------------------------------------------------------
  // Rate buffer and PPS
  // ----------------------------------------------------------------------
  logic         beat_keep;
  logic         beat_excess;
  logic         flush;
  logic         flush_excess;
  logic         pps_valid;
  logic         pps_first;
  logic [127:0] pps_data;
  logic         pps_done;
  logic         pps_supported;
  logic [5:0][47:0] words;
  logic [2:0]   words_ready;
  logic [2:0]   words_taken;
  logic         stream_empty;

  dscd_rate_buffer u_rate_buffer (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_pps      (beat_pps),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .credit_return (credit_return),
    .err_excess    (err_excess),
    .beat_keep     (beat_keep),
    .beat_excess   (beat_excess),
    .flush         (flush),
    .flush_excess  (flush_excess),
    .pps_valid     (pps_valid),
    .pps_first     (pps_first),
    .pps_data      (pps_data),
    .words         (words),
    .words_ready   (words_ready),
    .words_taken   (words_taken),
    .stream_empty  (stream_empty)
  );

  logic             cfg_bpc10;
  logic [11:0]      cfg_slice_width;
  logic [10:0]      cfg_groups;
  logic [15:0]      cfg_slice_height;
  logic [15:0]      cfg_pic_height;
  logic [9:0]       cfg_bpp;
  logic [4:0]       cfg_first_line_offset;
  logic [15:0]      cfg_initial_offset;
  logic [4:0]       cfg_flat_min_qp;
  logic [4:0]       cfg_flat_max_qp;
  logic [15:0]      cfg_model_size;
  logic [4:0]       cfg_incr_limit0;
  logic [4:0]       cfg_incr_limit1;
  logic [3:0]       cfg_tgt_offset_hi;
  logic [3:0]       cfg_tgt_offset_lo;
  logic [13:0][7:0] cfg_thresh;
  logic [14:0][4:0] cfg_range_min_qp;
  logic [14:0][4:0] cfg_range_max_qp;
  logic [14:0][5:0] cfg_range_offset;

  dscd_pps_regs u_pps_regs (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .pps_valid             (pps_valid),
    .pps_first             (pps_first),
    .pps_data              (pps_data),
    .pps_done              (pps_done),
    .pps_supported         (pps_supported),
    .cfg_bpc10             (cfg_bpc10),
    .cfg_slice_width       (cfg_slice_width),
    .cfg_groups            (cfg_groups),
    .cfg_slice_height      (cfg_slice_height),
    .cfg_pic_height        (cfg_pic_height),
    .cfg_bpp               (cfg_bpp),
    .cfg_first_line_offset (cfg_first_line_offset),
    .cfg_initial_offset    (cfg_initial_offset),
    .cfg_flat_min_qp       (cfg_flat_min_qp),
    .cfg_flat_max_qp       (cfg_flat_max_qp),
    .cfg_model_size        (cfg_model_size),
    .cfg_incr_limit0       (cfg_incr_limit0),
    .cfg_incr_limit1       (cfg_incr_limit1),
    .cfg_tgt_offset_hi     (cfg_tgt_offset_hi),
    .cfg_tgt_offset_lo     (cfg_tgt_offset_lo),
    .cfg_thresh            (cfg_thresh),
    .cfg_range_min_qp      (cfg_range_min_qp),
    .cfg_range_max_qp      (cfg_range_max_qp),
    .cfg_range_offset      (cfg_range_offset)
  );

  // ----------------------------------------------------------------------
  // Engine control
  // ----------------------------------------------------------------------
  logic        adv;
  logic        back_go;
  logic        frame_last_out;
  logic        start;
  logic        decode;
  logic        first_line;
  logic        line_last;
  logic        slice_last;
  logic        frame_last;
  logic        has_flag;
  logic        supergroup_end;
  logic [2:0]  ready;
  logic        rc_ready;
  logic        demux_busy;

  logic         grp_valid;
  logic         grp_ich;
  logic [14:0]  grp_index;
  logic [2:0]   grp_mpp;
  logic [3:0]   grp_qlevel_y;
  logic [3:0]   grp_qlevel_c;
  logic         grp_qlevel_zero_y;
  logic         grp_qlevel_zero_c;
  logic [10:0]  grp_limit_y;
  logic [10:0]  grp_limit_c;
  logic [11:0]  grp_limit_mask_y;
  logic [11:0]  grp_limit_mask_c;
  logic [107:0] grp_residual;
  logic [10:0]  grp_pos;
  logic         grp_first_line;
  logic         grp_line_first;
  logic         grp_line_last;
  logic         grp_beyond;
  logic         grp_at_edge;
  logic         grp_frame_first;
  logic         grp_frame_last;

  dscd_slice_ctrl u_slice_ctrl (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .back_go          (back_go),
    .frame_last_out   (frame_last_out),
    .adv              (adv),
    .pps_valid        (pps_valid),
    .pps_first        (pps_first),
    .pps_done         (pps_done),
    .pps_supported    (pps_supported),
    .cfg_groups       (cfg_groups),
    .cfg_slice_height (cfg_slice_height),
    .cfg_pic_height   (cfg_pic_height),
    .ready_y          (ready[0]),
    .ready_co         (ready[1]),
    .ready_cg         (ready[2]),
    .rc_ready         (rc_ready),
    .demux_busy       (demux_busy),
    .stream_empty     (stream_empty),
    .start            (start),
    .decode           (decode),
    .first_line       (first_line),
    .line_last        (line_last),
    .slice_last       (slice_last),
    .frame_last       (frame_last),
    .has_flag         (has_flag),
    .supergroup_end   (supergroup_end),
    .beat_keep        (beat_keep),
    .beat_excess      (beat_excess),
    .flush            (flush),
    .flush_excess     (flush_excess),
    .frame_active     (frame_active),
    .starved          (starved),
    .pps_ok           (pps_ok),
    .err_unsupported  (err_unsupported),
    .frame_end        (frame_end),
    .grp_valid        (grp_valid),
    .grp_pos          (grp_pos),
    .grp_first_line   (grp_first_line),
    .grp_line_first   (grp_line_first),
    .grp_line_last    (grp_line_last),
    .grp_beyond       (grp_beyond),
    .grp_at_edge      (grp_at_edge),
    .grp_frame_first  (grp_frame_first),
    .grp_frame_last   (grp_frame_last)
  );

  // ----------------------------------------------------------------------
  // Substream demultiplexer and VLDs
  // ----------------------------------------------------------------------
  logic [2:0] request;
  logic [2:0] push;
  logic [2:0][47:0] push_word;

  logic [2:0] taken_plain;
  logic [2:0] taken_end;

  // The late decode picks the demultiplexer's count here, after its
  // routing logic
  assign words_taken = (decode & slice_last) ? taken_end : taken_plain;

  dscd_ssm_demux u_demux (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .start            (start),
    .decode           (decode),
    .slice_last       (slice_last),
    .frame_last       (frame_last),
    .request          (request),
    .words            (words),
    .words_ready      (words_ready),
    .taken_plain      (taken_plain),
    .taken_end        (taken_end),
    .push             (push),
    .push_word        (push_word),
    .busy             (demux_busy)
  );

  logic [4:0] qp;
  logic [5:0] used_y;
  logic [5:0] used_co;
  logic [5:0] used_cg;
  logic       ich_y;
  logic       flag_valid;
  logic       flag_flat;
  logic       flag_very;
  logic       unused_ich_co;
  logic       unused_ich_cg;
  logic [2:0] unused_flag_co;
  logic [2:0] unused_flag_cg;
  logic       unused_grp_ich_co;
  logic       unused_grp_ich_cg;

  dscd_vld #(.COMPONENT(0)) u_vld_y (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .adv              (adv),
    .start            (start),
    .decode           (decode),
    .slice_last       (slice_last),
    .has_flag         (has_flag),
    .qp               (qp),
    .bpc10            (cfg_bpc10),
    .ich_in           (1'b0),
    .push             (push[0]),
    .push_word        (push_word[0]),
    .ready            (ready[0]),
    .request          (request[0]),
    .used_bits        (used_y),
    .ich_out          (ich_y),
    .flag_valid       (flag_valid),
    .flag_flat        (flag_flat),
    .flag_very        (flag_very),
    .grp_ich          (grp_ich),
    .grp_mpp          (grp_mpp[0]),
    .grp_index        (grp_index[4:0]),
    .grp_residual     (grp_residual[35:0])
  );

  dscd_vld #(.COMPONENT(1)) u_vld_co (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .adv              (adv),
    .start            (start),
    .decode           (decode),
    .slice_last       (slice_last),
    .has_flag         (1'b0),
    .qp               (qp),
    .bpc10            (cfg_bpc10),
    .ich_in           (ich_y),
    .push             (push[1]),
    .push_word        (push_word[1]),
    .ready            (ready[1]),
    .request          (request[1]),
    .used_bits        (used_co),
    .ich_out          (unused_ich_co),
    .flag_valid       (unused_flag_co[0]),
    .flag_flat        (unused_flag_co[1]),
    .flag_very        (unused_flag_co[2]),
    .grp_ich          (unused_grp_ich_co),
    .grp_mpp          (grp_mpp[1]),
    .grp_index        (grp_index[9:5]),
    .grp_residual     (grp_residual[71:36])
  );

  dscd_vld #(.COMPONENT(2)) u_vld_cg (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .adv              (adv),
    .start            (start),
    .decode           (decode),
    .slice_last       (slice_last),
    .has_flag         (1'b0),
    .qp               (qp),
    .bpc10            (cfg_bpc10),
    .ich_in           (ich_y),
    .push             (push[2]),
    .push_word        (push_word[2]),
    .ready            (ready[2]),
    .request          (request[2]),
    .used_bits        (used_cg),
    .ich_out          (unused_ich_cg),
    .flag_valid       (unused_flag_cg[0]),
    .flag_flat        (unused_flag_cg[1]),
    .flag_very        (unused_flag_cg[2]),
    .grp_ich          (unused_grp_ich_cg),
    .grp_mpp          (grp_mpp[2]),
    .grp_index        (grp_index[14:10]),
    .grp_residual     (grp_residual[107:72])
  );

  // ----------------------------------------------------------------------
  // Rate control
  // ----------------------------------------------------------------------
  dscd_rate_control u_rate_control (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .adv                   (adv),
    .start                 (start),
    .decode                (decode),
    .slice_last            (slice_last),
    .first_line            (first_line),
    .line_last             (line_last),
    .supergroup_end        (supergroup_end),
    .used_y                (used_y),
    .used_co               (used_co),
    .used_cg               (used_cg),
    .flag_valid            (flag_valid),
    .flag_flat             (flag_flat),
    .flag_very             (flag_very),
    .rc_ready              (rc_ready),
    .cfg_bpp               (cfg_bpp),
    .cfg_first_line_offset (cfg_first_line_offset),
    .cfg_initial_offset    (cfg_initial_offset),
    .cfg_flat_min_qp       (cfg_flat_min_qp),
    .cfg_flat_max_qp       (cfg_flat_max_qp),
    .cfg_model_size        (cfg_model_size),
    .cfg_incr_limit0       (cfg_incr_limit0),
    .cfg_incr_limit1       (cfg_incr_limit1),
    .cfg_tgt_offset_hi     (cfg_tgt_offset_hi),
    .cfg_tgt_offset_lo     (cfg_tgt_offset_lo),
    .cfg_thresh            (cfg_thresh),
    .cfg_range_min_qp      (cfg_range_min_qp),
    .cfg_range_max_qp      (cfg_range_max_qp),
    .cfg_range_offset      (cfg_range_offset),
    .qp                    (qp),
    .grp_qlevel_y          (grp_qlevel_y),
    .grp_qlevel_c          (grp_qlevel_c),
    .grp_qlevel_zero_y     (grp_qlevel_zero_y),
    .grp_qlevel_zero_c     (grp_qlevel_zero_c),
    .grp_limit_y           (grp_limit_y),
    .grp_limit_c           (grp_limit_c),
    .grp_limit_mask_y      (grp_limit_mask_y),
    .grp_limit_mask_c      (grp_limit_mask_c)
  );

  // ----------------------------------------------------------------------
  // Line memory, reconstruction and color history
  // ----------------------------------------------------------------------
  logic [223:0] above_px;
  logic [143:0] above_delta;
  logic         lm_go;
  logic [95:0]  ich_px;
  logic         s1_valid;
  logic         s1_first_line;
  logic         s1_line_first;
  logic         rec_valid;
  logic [95:0]  rec_px;
  logic [10:0]  rec_pos;
  logic         rec_line_last;
  logic         rec_frame_first;
  logic         rec_frame_last;
  logic [89:0]  rec_rgb;

  dscd_line_mem u_line_mem (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .adv             (adv),
    .cfg_slice_width (cfg_slice_width),
    .cfg_groups      (cfg_groups),
    .grp_valid       (grp_valid),
    .grp_pos         (grp_pos),
    .grp_first_line  (grp_first_line),
    .grp_line_first  (grp_line_first),
    .grp_line_last   (grp_line_last),
    .grp_beyond      (grp_beyond),
    .grp_at_edge     (grp_at_edge),
    .rec_valid       (rec_valid),
    .rec_px          (rec_px),
    .rec_pos         (rec_pos),
    .rec_line_last   (rec_line_last),
    .above_px        (above_px),
    .above_delta     (above_delta),
    .lm_go           (lm_go)
  );

  dscd_recon u_recon (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .adv               (adv),
    .cfg_bpc10         (cfg_bpc10),
    .grp_valid         (grp_valid),
    .grp_ich           (grp_ich),
    .grp_mpp           (grp_mpp),
    .grp_qlevel_y      (grp_qlevel_y),
    .grp_qlevel_c      (grp_qlevel_c),
    .grp_qlevel_zero_y (grp_qlevel_zero_y),
    .grp_qlevel_zero_c (grp_qlevel_zero_c),
    .grp_limit_y       (grp_limit_y),
    .grp_limit_c       (grp_limit_c),
    .grp_limit_mask_y  (grp_limit_mask_y),
    .grp_limit_mask_c  (grp_limit_mask_c),
    .grp_residual      (grp_residual),
    .grp_pos           (grp_pos),
    .grp_first_line    (grp_first_line),
    .grp_line_first    (grp_line_first),
    .grp_line_last     (grp_line_last),
    .grp_frame_first   (grp_frame_first),
    .grp_frame_last    (grp_frame_last),
    .above_near        (above_px[159:32]),
    .above_delta       (above_delta),
    .ich_px            (ich_px),
    .s1_valid          (s1_valid),
    .s1_first_line     (s1_first_line),
    .s1_line_first     (s1_line_first),
    .rec_valid         (rec_valid),
    .rec_px            (rec_px),
    .rec_pos           (rec_pos),
    .rec_line_last     (rec_line_last),
    .rec_frame_first   (rec_frame_first),
    .rec_frame_last    (rec_frame_last)
  );

  dscd_ich u_ich (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .adv           (adv),
    .grp_valid     (grp_valid),
    .grp_index     (grp_index),
    .above_px      (above_px),
    .s1_valid      (s1_valid),
    .s1_first_line (s1_first_line),
    .s1_line_first (s1_line_first),
    .rec_px        (rec_px),
    .ich_px        (ich_px)
  );

  // ----------------------------------------------------------------------
  // Color conversion and pixel port
  // ----------------------------------------------------------------------
  dscd_csc u_csc (
    .cfg_bpc10       (cfg_bpc10),
    .cfg_slice_width (cfg_slice_width),
    .cfg_groups      (cfg_groups),
    .rec_px          (rec_px),
    .rec_line_last   (rec_line_last),
    .px_rgb          (rec_rgb)
  );

  dscd_out u_out (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .adv            (adv),
    .grp_valid      (grp_valid),
    .s1_valid       (s1_valid),
    .rec_valid      (rec_valid),
    .lm_go          (lm_go),
    .push_data      (rec_rgb),
    .push_sof       (rec_frame_first),
    .push_eol       (rec_line_last),
    .push_last      (rec_frame_last),
    .back_go        (back_go),
    .px_data        (px_data),
    .px_valid       (px_valid),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_ready       (px_ready),
    .frame_last_out (frame_last_out)
  );

endmodule
