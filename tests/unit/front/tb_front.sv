// ----------------------------------------------------------------------
// tb_front.sv
// Slice engine front end against the model traces
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_front;

  localparam int MAX_BEATS  = 65536;
  localparam int FIELDS     = 38;
  localparam int CREDITS    = 64;
  localparam int LAST_DELAY = 6;

  // ----------------------------------------------------------------------
  // Clock, reset and options
  // ----------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.588 clk = ~clk;

  int go_percent   = 100;
  int reset_at     = -1;
  bit go_hold      = 1'b0;
  bit aborted      = 1'b0;
  int beat_percent = 100;
  int seed         = 1;
  int max_cycles   = 4000000;
  int stall_limit  = -1;
  string manifest;

  // ----------------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------------
  logic         beat_valid;
  logic         beat_pps;
  logic         beat_first;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         credit_return;
  logic         err_excess;
  logic         frame_active;
  logic         starved;
  logic         pps_ok;
  logic         err_unsupported;
  logic         frame_end;
  logic         back_go;
  logic         frame_last_out;
  logic         adv;

  logic             beat_keep;
  logic             beat_excess;
  logic             flush;
  logic             flush_excess;
  logic             pps_valid;
  logic             pps_first;
  logic [127:0]     pps_data;
  logic             pps_done;
  logic             pps_supported;
  logic [5:0][47:0] words;
  logic [2:0]       words_ready;
  logic [2:0]       words_taken;
  logic [2:0]       taken_plain;
  logic [2:0]       taken_end;
  logic             stream_empty;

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

  logic        start;
  logic        decode;
  logic        first_line;
  logic        line_last;
  logic        slice_last;
  logic        frame_last;
  logic        has_flag;
  logic        supergroup_end;
  logic [2:0]  ready;
  logic [2:0]  request;
  logic [2:0]  push;
  logic [2:0][47:0] push_word;
  logic        demux_busy;
  logic [5:0]  used_bits [3];
  logic        ich_y;
  logic        flag_valid;
  logic        flag_flat;
  logic        flag_very;
  logic [4:0]  qp;
  logic        rc_ready;

  logic          grp_valid;
  logic          grp_ich;
  logic [14:0]   grp_index;
  logic [2:0]    grp_mpp;
  logic [3:0]    grp_qlevel_y;
  logic [3:0]    grp_qlevel_c;
  logic          grp_qlevel_zero_y;
  logic          grp_qlevel_zero_c;
  logic [10:0]   grp_limit_y;
  logic [10:0]   grp_limit_c;
  logic [11:0]   grp_limit_mask_y;
  logic [11:0]   grp_limit_mask_c;
  logic [107:0]  grp_residual;
  logic [10:0]   grp_pos;
  logic          grp_first_line;
  logic          grp_line_first;
  logic          grp_line_last;
  logic          grp_beyond;
  logic          grp_at_edge;
  logic          grp_frame_first;
  logic          grp_frame_last;

  dscd_rate_buffer u_rate_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  dscd_pps_regs u_pps_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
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

  dscd_slice_ctrl u_slice_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .back_go         (back_go),
    .frame_last_out  (frame_last_out),
    .adv             (adv),
    .pps_valid       (pps_valid),
    .pps_first       (pps_first),
    .pps_done        (pps_done),
    .pps_supported   (pps_supported),
    .cfg_groups      (cfg_groups),
    .cfg_slice_height(cfg_slice_height),
    .cfg_pic_height  (cfg_pic_height),
    .ready_y         (ready[0]),
    .ready_co        (ready[1]),
    .ready_cg        (ready[2]),
    .rc_ready        (rc_ready),
    .demux_busy      (demux_busy),
    .stream_empty    (stream_empty),
    .start           (start),
    .decode          (decode),
    .first_line      (first_line),
    .line_last       (line_last),
    .slice_last      (slice_last),
    .frame_last      (frame_last),
    .has_flag        (has_flag),
    .supergroup_end  (supergroup_end),
    .beat_keep       (beat_keep),
    .beat_excess     (beat_excess),
    .flush           (flush),
    .flush_excess    (flush_excess),
    .frame_active    (frame_active),
    .starved         (starved),
    .pps_ok          (pps_ok),
    .err_unsupported (err_unsupported),
    .frame_end       (frame_end),
    .grp_valid       (grp_valid),
    .grp_pos         (grp_pos),
    .grp_first_line  (grp_first_line),
    .grp_line_first  (grp_line_first),
    .grp_line_last   (grp_line_last),
    .grp_beyond      (grp_beyond),
    .grp_at_edge     (grp_at_edge),
    .grp_frame_first (grp_frame_first),
    .grp_frame_last  (grp_frame_last)
  );

  dscd_ssm_demux u_demux (
    .clk              (clk),
    .rst_n            (rst_n),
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

  logic unused_ich_co;
  logic unused_ich_cg;
  logic [2:0] unused_flag_co;
  logic [2:0] unused_flag_cg;
  logic unused_grp_ich_co;
  logic unused_grp_ich_cg;

  dscd_vld #(.COMPONENT(0)) u_vld_y (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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
    .used_bits        (used_bits[0]),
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
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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
    .used_bits        (used_bits[1]),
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
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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
    .used_bits        (used_bits[2]),
    .ich_out          (unused_ich_cg),
    .flag_valid       (unused_flag_cg[0]),
    .flag_flat        (unused_flag_cg[1]),
    .flag_very        (unused_flag_cg[2]),
    .grp_ich          (unused_grp_ich_cg),
    .grp_mpp          (grp_mpp[2]),
    .grp_index        (grp_index[14:10]),
    .grp_residual     (grp_residual[107:72])
  );

  dscd_rate_control u_rate_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .adv                   (adv),
    .start                 (start),
    .decode                (decode),
    .slice_last            (slice_last),
    .first_line            (first_line),
    .line_last             (line_last),
    .supergroup_end        (supergroup_end),
    .used_y                (used_bits[0]),
    .used_co               (used_bits[1]),
    .used_cg               (used_bits[2]),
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
  // Frame list
  // ----------------------------------------------------------------------
  typedef struct {
    string pps_file;
    string data_file;
    string trace_file;
    int    beats;
    int    groups;
    int    supported;
    int    slice_width;
    int    slice_height;
    int    extra;
    int    starving;
  } frame_t;

  frame_t frames [$];

  task automatic read_manifest();
    int     handle;
    frame_t frame;
    handle = $fopen(manifest, "r");
    if (handle == 0) begin
      $display("FAIL cannot open manifest %s", manifest);
      $finish;
    end
    while (!$feof(handle)) begin
      int found;
      found = $fscanf(handle, "%s %s %s %d %d %d %d %d %d %d\n", frame.pps_file, frame.data_file,
                      frame.trace_file, frame.beats, frame.groups, frame.supported,
                      frame.slice_width, frame.slice_height, frame.extra, frame.starving);
      if (found == 10)
        frames.push_back(frame);
      else if (found > 0) begin
        $display("FAIL manifest line with %0d fields", found);
        $finish;
      end
    end
    $fclose(handle);
  endtask

  // ----------------------------------------------------------------------
  // Expected records
  // ----------------------------------------------------------------------
  int expected [$][FIELDS];
  int record_count;
  int decode_count;
  int mismatches;
  int frame_groups;
  int frame_width_groups;
  int frame_slice_height;
  int frame_base;
  int frame_trace_start;

  task automatic read_trace(input string path, input int groups);
    int handle;
    int line [FIELDS];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open trace %s", path);
      $finish;
    end
    for (int g = 0; g < groups; g++) begin
      for (int f = 0; f < FIELDS; f++)
        if ($fscanf(handle, "%d", line[f]) != 1) begin
          $display("FAIL trace %s ends at group %0d", path, g);
          $finish;
        end
      expected.push_back(line);
    end
    $fclose(handle);
  endtask

  function automatic int field_of(input int group, input int index);
    return expected[group][index];
  endfunction

  // Blend limit h of a qlevel and the mask of the bits at and above it
  function automatic logic [10:0] limit_of(input int qlevel);
    if (qlevel == 0 || qlevel > 11)
      return '0;
    return 11'd1 << (qlevel - 1);
  endfunction

  function automatic logic [11:0] limit_mask_of(input int qlevel);
    if (qlevel <= 1)
      return 12'hfff;
    if (qlevel > 11)
      return '0;
    return 12'hfff << (qlevel - 1);
  endfunction

  // Record check when the back end takes a record
  always @(posedge clk) begin
    if (rst_n && adv && grp_valid) begin
      int g;
      int bad;
      g   = record_count;
      bad = 0;
      if (g >= expected.size()) begin
        $display("MISMATCH record %0d beyond the trace", g);
        mismatches++;
      end else begin
        int line;
        int pos;
        line = field_of(g, 1);
        pos  = field_of(g, 2);
        if (grp_ich !== 1'(field_of(g, 3))) bad++;
        for (int c = 0; c < 3; c++)
          if (grp_mpp[c] !== 1'(field_of(g, 4 + c))) bad++;
        if (grp_qlevel_y !== 4'(field_of(g, 7))) bad++;
        if (grp_qlevel_c !== 4'(field_of(g, 8))) bad++;
        if (grp_qlevel_zero_y !== (field_of(g, 7) == 0)) bad++;
        if (grp_qlevel_zero_c !== (field_of(g, 8) == 0)) bad++;
        if (grp_limit_y !== limit_of(field_of(g, 7))) bad++;
        if (grp_limit_c !== limit_of(field_of(g, 8))) bad++;
        if (grp_limit_mask_y !== limit_mask_of(field_of(g, 7))) bad++;
        if (grp_limit_mask_c !== limit_mask_of(field_of(g, 8))) bad++;
        for (int p = 0; p < 3; p++)
          if (grp_index[5 * p +: 5] !== 5'(field_of(g, 9 + p))) bad++;
        for (int c = 0; c < 3; c++)
          for (int p = 0; p < 3; p++)
            if ($signed(grp_residual[12 * (3 * c + p) +: 12]) !== 12'(field_of(g, 12 + 3 * c + p)))
              bad++;
        if (grp_pos !== 11'(pos)) bad++;
        if (grp_first_line !== ((line % frame_slice_height) == 0)) bad++;
        if (grp_line_first !== (pos == 0)) bad++;
        if (grp_line_last !== (pos == frame_width_groups - 1)) bad++;
        if (grp_beyond !== (pos == frame_width_groups - 2)) bad++;
        if (grp_at_edge !== (pos == frame_width_groups - 3)) bad++;
        if (grp_frame_first !== (g == frame_trace_start)) bad++;
        if (grp_frame_last !== (g == frame_trace_start + frame_groups - 1)) bad++;
        if (bad != 0) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH group %0d (line %0d, pos %0d): %0d fields differ", g - frame_trace_start,
                     line, pos, bad);
            $display("  got ich %0d mpp %b ql %0d/%0d idx %0d %0d %0d pos %0d flags %b%b%b%b%b",
                     grp_ich, grp_mpp, grp_qlevel_y, grp_qlevel_c, grp_index[4:0], grp_index[9:5],
                     grp_index[14:10], grp_pos, grp_first_line, grp_line_first, grp_line_last,
                     grp_frame_first, grp_frame_last);
            $write("  got residuals");
            for (int k = 0; k < 9; k++)
              $write(" %0d", $signed(grp_residual[12 * k +: 12]));
            $write("\n  expected");
            for (int f = 3; f < 21; f++)
              $write(" %0d", field_of(g, f));
            $write("\n");
          end
        end
      end
      record_count++;
    end
  end

  // Unit lengths and flags, read one cycle after each decode
  logic decoded;
  always @(posedge clk) begin
    if (rst_n && decoded) begin
      int g;
      g = decode_count;
      if (g < expected.size()) begin
        for (int c = 0; c < 3; c++)
          if (used_bits[c] !== 6'(field_of(g, 21 + c))) begin
            mismatches++;
            if (mismatches <= 10)
              $display("MISMATCH group %0d substream %0d: %0d bits, trace %0d",
                       g - frame_trace_start, c, used_bits[c], field_of(g, 21 + c));
          end
        if (field_of(g, 26) == 1 && (flag_valid !== 1'b1 || flag_flat !== 1'(field_of(g, 27))
            || (field_of(g, 27) == 1 && flag_very !== 1'(field_of(g, 28))))) begin
          mismatches++;
          if (mismatches <= 10)
            $display("MISMATCH group %0d flatness flag", g - frame_trace_start);
        end
      end
      decode_count++;
    end
    decoded <= rst_n && decode;
  end

  // ----------------------------------------------------------------------
  // Internal bounds
  // ----------------------------------------------------------------------
  int   bound_errors;
  int   demux_left;
  logic restart;
  int   fifo_top  [3];
  int   fifo_used [3];

  // A restart writes a balance FIFO from its first slot, so its level
  // counts only the words pushed in that cycle.
  assign restart = start | (decode & slice_last);

  // The slice picks the demultiplexer's count by the slice end
  assign words_taken = (decode & slice_last) ? taken_end : taken_plain;

  always_comb begin
    fifo_top[0]  = restart ? int'(push[0]) : int'(u_vld_y.level);
    fifo_top[1]  = restart ? int'(push[1]) : int'(u_vld_co.level);
    fifo_top[2]  = restart ? int'(push[2]) : int'(u_vld_cg.level);
    fifo_used[0] = fifo_top[0] - int'(!restart && u_vld_y.pop);
    fifo_used[1] = fifo_top[1] - int'(!restart && u_vld_co.pop);
    fifo_used[2] = fifo_top[2] - int'(!restart && u_vld_cg.pop);
  end

  // At a slice end the demultiplexer can hold two owed words per
  // substream and the next slice's six start words, twelve in all.
  always @(posedge clk) begin
    if (rst_n) begin
      demux_left = int'(u_demux.waiting) - int'(words_taken);
      if (demux_left > 12 || int'(u_demux.count) > 12) begin
        bound_errors++;
        $display("BOUND demux queue holds %0d words, %0d after this cycle", u_demux.count, demux_left);
      end
      if (fifo_used[0] > 3 || fifo_used[1] > 3 || fifo_used[2] > 3) begin
        bound_errors++;
        $display("BOUND balance FIFO above three words in use");
      end
      if (fifo_top[0] > 4 || fifo_top[1] > 4 || fifo_top[2] > 4) begin
        bound_errors++;
        $display("BOUND balance FIFO word written past its fourth slot");
      end
      if (decode && (u_vld_y.length > 6'd48 || u_vld_co.length > 6'd48 || u_vld_cg.length > 6'd48)) begin
        bound_errors++;
        $display("BOUND unit longer than the window");
      end
    end
  end

  // Each VLD is ready exactly when its next window is whole, and no rate
  // update meets range candidates formed before a slice start or while
  // the saturated candidates were found.
  logic       restart_seen;
  logic [1:0] priming_seen;
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_vld_y.ready !== window_whole(u_vld_y.count, u_vld_y.drop, u_vld_y.pointer)
          || u_vld_co.ready !== window_whole(u_vld_co.count, u_vld_co.drop, u_vld_co.pointer)
          || u_vld_cg.ready !== window_whole(u_vld_cg.count, u_vld_cg.drop, u_vld_cg.pointer)) begin
        bound_errors++;
        $display("BOUND VLD ready differs from its window");
      end
      if (u_rate_control.update && (restart_seen || priming_seen != 2'd0)) begin
        bound_errors++;
        $display("BOUND rate update on stale range candidates");
      end
    end
    restart_seen <= rst_n && u_rate_control.restart;
    priming_seen <= u_rate_control.priming;
  end

  // A record that ends a line of one or two groups is followed by an
  // empty one, so that the back end's next line can wait for it.
  bit bubble_due;
  int bubbles;
  always @(posedge clk) begin
    if (!rst_n) begin
      bubble_due <= 1'b0;
    end else if (adv) begin
      if (bubble_due && grp_valid) begin
        bound_errors++;
        $display("BOUND no empty record after a line of %0d groups", cfg_groups);
      end
      bubbles    += int'(bubble_due && !grp_valid);
      bubble_due <= grp_valid && grp_line_last && cfg_groups <= 11'd2;
    end
  end

  function automatic logic window_whole(input logic [2:0] count, input logic drop, input logic [5:0] pointer);
    return 48 * (int'(count) - int'(drop)) - int'(pointer) >= 48;
  endfunction

  // ----------------------------------------------------------------------
  // Back end stand-in
  // ----------------------------------------------------------------------
  logic [LAST_DELAY-1:0] last_delay;
  always @(posedge clk) begin
    if (!rst_n)
      last_delay <= '0;
    else
      last_delay <= {last_delay[LAST_DELAY-2:0], adv & grp_valid & grp_frame_last};
    back_go <= !go_hold && ($urandom_range(99) < go_percent);
  end
  assign frame_last_out = last_delay[LAST_DELAY-1];

  // ----------------------------------------------------------------------
  // Port counters
  // ----------------------------------------------------------------------
  int credits_out;
  bit pps_results [$];
  int credit_pulses;
  int excess_pulses;
  int unsupported_pulses;
  int frame_ends;
  int cycles;
  int decode_cycles;
  int starved_cycles;
  int rc_holds;
  int first_decode = -1;
  int last_decode;
  // Decode span per frame
  int frame_index = -1;
  int frame_first_decode [];
  int frame_last_decode [];
  int frame_decodes [];
  int queue_peak;
  always @(posedge clk) begin
    cycles++;
    if (rst_n) begin
      credit_pulses      += int'(credit_return);
      excess_pulses      += int'(err_excess);
      unsupported_pulses += int'(err_unsupported);
      frame_ends         += int'(frame_end);
      decode_cycles      += int'(decode);
      starved_cycles     += int'(starved);
      rc_holds += int'(!rc_ready);
      if (decode) begin
        if (first_decode < 0)
          first_decode = cycles;
        last_decode = cycles;
        if (frame_index >= 0 && frame_index < frame_decodes.size()) begin
          if (frame_first_decode[frame_index] < 0)
            frame_first_decode[frame_index] = cycles;
          frame_last_decode[frame_index] = cycles;
          frame_decodes[frame_index]++;
        end
      end
      if (int'(u_demux.count) > queue_peak)
        queue_peak = int'(u_demux.count);
      if (credit_return)
        credits_out--;
      if (pps_done)
        pps_results.push_back(pps_supported);
    end
  end

  // Mid-frame reset with the advance enable held low
  initial begin
    wait (reset_at >= 0 && rst_n && record_count >= reset_at);
    @(negedge clk);
    go_hold = 1'b1;
    repeat (4) @(negedge clk);
    if (adv !== 1'b0) begin
      $display("FAIL adv still high before the reset");
      mismatches++;
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n   = 1'b1;
    aborted = 1'b1;
    go_hold = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Beat driver
  // ----------------------------------------------------------------------
  logic [127:0] pps_beats  [8];
  logic [127:0] data_beats [MAX_BEATS];

  // The driver works on falling edges, where beat_ready already holds the
  // value that the next rising edge sees.
  task automatic offer(input logic [127:0] data, input logic pps, input logic first);
    while ($urandom_range(99) >= beat_percent || (!pps && credits_out >= CREDITS)) begin
      @(negedge clk);
      if (aborted)
        return;
    end
    beat_data  = data;
    beat_pps   = pps;
    beat_first = first;
    beat_valid = 1'b1;
    while (!beat_ready) begin
      @(negedge clk);
      if (aborted) begin
        beat_valid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    if (!pps)
      credits_out++;
    beat_valid = 1'b0;
  endtask

  initial begin
    int total_beats;
    int expected_excess;
    int expected_unsupported;
    int expected_ends;
    int stall_start;

    if (!$value$plusargs("manifest=%s", manifest)) begin
      $display("FAIL no +manifest");
      $finish;
    end
    void'($value$plusargs("go=%d", go_percent));
    void'($value$plusargs("beat=%d", beat_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", max_cycles));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($urandom(seed));
    read_manifest();
    frame_first_decode = new[frames.size()];
    frame_last_decode  = new[frames.size()];
    frame_decodes      = new[frames.size()];
    foreach (frames[f]) begin
      frame_first_decode[f] = -1;
      frame_last_decode[f]  = -1;
      frame_decodes[f]      = 0;
    end

    beat_valid = 1'b0;
    beat_pps   = 1'b0;
    beat_first = 1'b0;
    beat_data  = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    total_beats          = 0;
    expected_excess      = 0;
    expected_unsupported = 0;
    expected_ends        = 0;

    foreach (frames[f]) begin
      int ends_before;
      frame_index        = f;
      frame_groups       = frames[f].supported ? frames[f].groups : 0;
      frame_width_groups = (frames[f].slice_width + 2) / 3;
      frame_slice_height = frames[f].slice_height;
      frame_trace_start  = expected.size();
      if (frames[f].supported)
        read_trace(frames[f].trace_file, frames[f].groups);
      $readmemh(frames[f].pps_file, pps_beats);
      for (int b = 0; b < frames[f].beats; b++)
        data_beats[b] = 'x;
      $readmemh(frames[f].data_file, data_beats, 0, frames[f].beats - 1);
      for (int b = 0; b < frames[f].extra; b++)
        data_beats[frames[f].beats + b] = {$urandom, $urandom, $urandom, $urandom};

      ends_before = frame_ends;
      for (int b = 0; b < 8; b++)
        offer(pps_beats[b], 1'b1, b == 0);
      for (int b = 0; b < frames[f].beats + frames[f].extra && !aborted; b++)
        offer(data_beats[b], 1'b0, 1'b0);
      total_beats += frames[f].beats + frames[f].extra;

      if (f == 0 && reset_at >= 0) begin
        // A reset in the middle of the frame while adv is low, then on to
        // the next frame
        wait (aborted);
        aborted = 1'b0;
        $display("NOTE frame 0 reset after %0d records", record_count - frame_trace_start);
        credits_out   = 0;
        total_beats   = 0;
        credit_pulses = 0;
        record_count  = expected.size();
        decode_count  = record_count;
        pps_results.delete();
        pps_results.push_back(1'b1);
        continue;
      end

      if (frames[f].supported && frames[f].starving >= 0) begin
        // A short frame: the engine must report starved and then be reset,
        // as the top ends such a frame early.
        int starved_run;
        starved_run = 0;
        stall_start = cycles;
        while (starved_run < 64 && cycles - stall_start < max_cycles) begin
          @(negedge clk);
          starved_run = starved ? starved_run + 1 : 0;
        end
        if (starved_run < 64) begin
          $display("FAIL short frame %0d never starved", f);
          mismatches++;
        end
        if (decode_count - frame_trace_start > frames[f].starving) begin
          $display("FAIL short frame %0d decoded %0d groups, the dropped beat is read by group %0d",
                   f, decode_count - frame_trace_start, frames[f].starving);
          mismatches++;
        end
        $display("NOTE short frame %0d: %0d groups decoded, group %0d reads the dropped beat",
                 f, decode_count - frame_trace_start, frames[f].starving);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n       = 1'b1;
        credits_out = 0;
        total_beats = 0;
        credit_pulses = 0;
        record_count = expected.size();
        decode_count = record_count;
        @(negedge clk);
        continue;
      end
      if (frames[f].supported) begin
        expected_excess += frames[f].extra;
        expected_ends++;
        stall_start = cycles;
        while (frame_ends == ends_before && cycles - stall_start < max_cycles)
          @(negedge clk);
        if (frame_ends == ends_before) begin
          $display("FAIL frame %0d did not end (%0d of %0d records)", f,
                   record_count - frame_trace_start, frame_groups);
          mismatches++;
        end
        if (pps_ok !== 1'b1) begin
          $display("FAIL frame %0d ended without pps_ok", f);
          mismatches++;
        end
      end else begin
        expected_unsupported++;
      end
      if (record_count != expected.size()) begin
        $display("FAIL frame %0d gave %0d records, trace holds %0d", f,
                 record_count - frame_trace_start, frame_groups);
        mismatches++;
        record_count = expected.size();
      end
      decode_count = record_count;
    end

    // Let the credits and excess pulses drain
    repeat (200) @(negedge clk);

    if (credit_pulses != total_beats) begin
      $display("FAIL %0d credits returned for %0d data beats", credit_pulses, total_beats);
      mismatches++;
    end
    if (excess_pulses != expected_excess) begin
      $display("FAIL %0d excess pulses, expected %0d", excess_pulses, expected_excess);
      mismatches++;
    end
    if (unsupported_pulses != expected_unsupported) begin
      $display("FAIL %0d unsupported pulses, expected %0d", unsupported_pulses, expected_unsupported);
      mismatches++;
    end
    if (frame_ends != expected_ends) begin
      $display("FAIL %0d frame ends, expected %0d", frame_ends, expected_ends);
      mismatches++;
    end
    if (pps_results.size() != frames.size()) begin
      $display("FAIL %0d PPS checks finished for %0d frames", pps_results.size(), frames.size());
      mismatches++;
    end else begin
      foreach (frames[f])
        if (pps_results[f] != (frames[f].supported != 0)) begin
          $display("FAIL frame %0d PPS support %0d, expected %0d", f, pps_results[f], frames[f].supported);
          mismatches++;
        end
    end
    if (frame_active !== 1'b0) begin
      $display("FAIL frame still active at the end");
      mismatches++;
    end

    // Cycles lost within each frame at full rate. A frame of one or two
    // groups per line may lose one more cycle for each line but the last,
    // for the empty record after that line (specification, section 7.2).
    if (stall_limit >= 0)
      foreach (frames[f]) begin
        int width_groups;
        int lines;
        int allowed;
        int lost;
        if (!frames[f].supported || frames[f].starving >= 0)
          continue;
        width_groups = (frames[f].slice_width + 2) / 3;
        lines        = frames[f].groups / width_groups;
        allowed      = stall_limit + ((width_groups <= 2) ? lines - 1 : 0);
        if (frame_decodes[f] != frames[f].groups) begin
          $display("FAIL frame %0d: %0d decodes counted for %0d groups", f, frame_decodes[f],
                   frames[f].groups);
          mismatches++;
          continue;
        end
        lost = frame_last_decode[f] - frame_first_decode[f] + 1 - frame_decodes[f];
        $display("NOTE frame %0d: %0d groups per line, %0d lines, %0d cycles lost between decodes, at most %0d allowed",
                 f, width_groups, lines, lost, allowed);
        if (lost > allowed) begin
          $display("FAIL frame %0d: %0d cycles lost between decodes, at most %0d allowed", f, lost,
                   allowed);
          mismatches++;
        end
      end

    $display("RESULT frames %0d groups %0d compared %0d mismatches %0d bounds %0d cycles %0d decodes %0d starved %0d rc_holds %0d span %0d queue_peak %0d bubbles %0d",
             frames.size(), expected.size(), record_count, mismatches, bound_errors, cycles,
             decode_cycles, starved_cycles, rc_holds, last_decode - first_decode + 1, queue_peak,
             bubbles);
    if (mismatches == 0 && bound_errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
