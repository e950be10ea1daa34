// ----------------------------------------------------------------------
// back_top.sv
// Back-end units wired as in the slice engine
// ----------------------------------------------------------------------
module back_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adv,
  input  logic         cfg_bpc10,
  input  logic [11:0]  cfg_slice_width,
  input  logic [10:0]  cfg_groups,
  input  logic         grp_valid,
  input  logic         grp_ich,
  input  logic [14:0]  grp_index,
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
  input  logic         grp_beyond,
  input  logic         grp_at_edge,
  input  logic         grp_frame_first,
  input  logic         grp_frame_last,
  output logic         back_go,
  output logic         frame_last_out,
  output logic [89:0]  px_data,
  output logic         px_valid,
  output logic         px_sof,
  output logic         px_eol,
  input  logic         px_ready
);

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
    .clk             (clk),
    .rst_n           (rst_n),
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
    .clk               (clk),
    .rst_n             (rst_n),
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
    .clk           (clk),
    .rst_n         (rst_n),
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

  dscd_csc u_csc (
    .cfg_bpc10       (cfg_bpc10),
    .cfg_slice_width (cfg_slice_width),
    .cfg_groups      (cfg_groups),
    .rec_px          (rec_px),
    .rec_line_last   (rec_line_last),
    .px_rgb          (rec_rgb)
  );

  dscd_out u_out (
    .clk            (clk),
    .rst_n          (rst_n),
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
