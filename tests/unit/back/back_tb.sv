// ----------------------------------------------------------------------
// back_tb.sv
// Back-end testbench driven by reference-model group traces
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module back_tb;

  localparam int FIELDS = 38;
  localparam int FRAMES = 2;
  localparam int STORE  = 4;
  localparam int GAP    = 8;

  // ----------------------------------------------------------------------
  // Options
  // ----------------------------------------------------------------------
  string trace_file [FRAMES];
  string expect_file [FRAMES];
  string meta_file [FRAMES];
  int    frames;
  int    seed;
  int    bubble_pct;
  int    stall_pct;
  int    ready_pct;
  int    line_limit;
  int    reset_at;
  int    timeout;
  int    line_gap;
  int    extra_limit;
  bit    show_stalls;

  // ----------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------
  int          field [$];
  logic [95:0] expect_word [$];
  int          bits_per_component [FRAMES];
  int          slice_width [FRAMES];
  int          slice_height [FRAMES];
  int          groups_per_line [FRAMES];
  int          frame_start [FRAMES + 1];
  int          total;

  function automatic int get(int group, int index);
    return field[group * FIELDS + index];
  endfunction

  function automatic int frame_of(int group);
    return (frames > 1 && group >= frame_start[1]) ? 1 : 0;
  endfunction

  task automatic read_frame(int frame);
    int          handle;
    int          value;
    int          count;
    int          meta [$];
    int          values [$];
    logic [95:0] words [$];
    logic [95:0] word;

    handle = $fopen(meta_file[frame], "r");
    if (handle == 0) $fatal(1, "cannot open %s", meta_file[frame]);
    while ($fscanf(handle, "%h", value) == 1)
      meta.push_back(value);
    $fclose(handle);
    if (meta.size() < 8) $fatal(1, "%s: %0d values", meta_file[frame], meta.size());
    bits_per_component[frame] = meta[4];
    slice_width[frame]        = meta[5];
    slice_height[frame]       = meta[7];
    groups_per_line[frame]    = (meta[5] + 2) / 3;

    handle = $fopen(trace_file[frame], "r");
    if (handle == 0) $fatal(1, "cannot open %s", trace_file[frame]);
    while ($fscanf(handle, "%d", value) == 1)
      values.push_back(value);
    $fclose(handle);
    if (values.size() == 0 || values.size() % FIELDS != 0)
      $fatal(1, "%s: %0d values", trace_file[frame], values.size());

    handle = $fopen(expect_file[frame], "r");
    if (handle == 0) $fatal(1, "cannot open %s", expect_file[frame]);
    while ($fscanf(handle, "%h", word) == 1)
      words.push_back(word);
    $fclose(handle);

    count = values.size() / FIELDS;
    if (line_limit > 0 && line_limit * groups_per_line[frame] < count)
      count = line_limit * groups_per_line[frame];
    if (words.size() < count)
      $fatal(1, "%s: %0d groups, %0d expected", expect_file[frame], words.size(), count);
    for (int index = 0; index < count * FIELDS; index++)
      field.push_back(values[index]);
    for (int index = 0; index < count; index++)
      expect_word.push_back(words[index]);
    frame_start[frame + 1] = frame_start[frame] + count;
  endtask

  // ----------------------------------------------------------------------
  // Clock, reset and design
  // ----------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         adv;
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
  logic         back_go;
  logic         frame_last_out;
  logic [89:0]  px_data;
  logic         px_valid;
  logic         px_sof;
  logic         px_eol;
  logic         px_ready;
  int           cfg_frame;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  back_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .adv               (adv),
    .cfg_bpc10         (bits_per_component[cfg_frame] == 10),
    .cfg_slice_width   (12'(slice_width[cfg_frame])),
    .cfg_groups        (11'(groups_per_line[cfg_frame])),
    .grp_valid         (grp_valid),
    .grp_ich           (grp_ich),
    .grp_index         (grp_index),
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
    .grp_beyond        (grp_beyond),
    .grp_at_edge       (grp_at_edge),
    .grp_frame_first   (grp_frame_first),
    .grp_frame_last    (grp_frame_last),
    .back_go           (back_go),
    .frame_last_out    (frame_last_out),
    .px_data           (px_data),
    .px_valid          (px_valid),
    .px_sof            (px_sof),
    .px_eol            (px_eol),
    .px_ready          (px_ready)
  );

  // ----------------------------------------------------------------------
  // Front end model: record stage and registered adv
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic         ich;
    logic [14:0]  index;
    logic [2:0]   mpp;
    logic [3:0]   qlevel_y;
    logic [3:0]   qlevel_c;
    logic [107:0] residual;
    logic [10:0]  pos;
    logic         first_line;
    logic         line_first;
    logic         line_last;
    logic         beyond;
    logic         at_edge;
    logic         frame_first;
    logic         frame_last;
  } record_t;

  record_t record;
  int      next_group;
  int      ended;
  int      wait_cycles;
  int      gap_left;

  function automatic record_t make_record(int group);
    record_t value;
    int      frame;
    int      line;
    int      pos;

    frame             = frame_of(group);
    line              = get(group, 1);
    pos               = get(group, 2);
    value.ich         = 1'(get(group, 3));
    value.mpp         = {1'(get(group, 6)), 1'(get(group, 5)), 1'(get(group, 4))};
    value.qlevel_y    = 4'(get(group, 7));
    value.qlevel_c    = 4'(get(group, 8));
    value.index       = {5'(get(group, 11)), 5'(get(group, 10)), 5'(get(group, 9))};
    for (int comp = 0; comp < 3; comp++)
      for (int pixel = 0; pixel < 3; pixel++)
        value.residual[12 * (3 * comp + pixel) +: 12] = 12'(get(group, 12 + 3 * comp + pixel));
    value.pos         = 11'(pos);
    value.first_line  = (line % slice_height[frame]) == 0;
    value.line_first  = pos == 0;
    value.line_last   = pos == groups_per_line[frame] - 1;
    value.beyond      = pos == groups_per_line[frame] - 2;
    value.at_edge     = pos == groups_per_line[frame] - 3;
    value.frame_first = group == frame_start[frame];
    value.frame_last  = group == frame_start[frame + 1] - 1;
    return value;
  endfunction

  // Blend limit h and its mask, registered beside the qlevel in the
  // design's record stage
  function automatic logic [10:0] limit_of(input logic [3:0] qlevel);
    if (qlevel == 4'd0 || qlevel > 4'd11)
      return '0;
    return 11'd1 << (qlevel - 4'd1);
  endfunction

  function automatic logic [11:0] limit_mask_of(input logic [3:0] qlevel);
    if (qlevel <= 4'd1)
      return 12'hfff;
    if (qlevel > 4'd11)
      return '0;
    return 12'hfff << (qlevel - 4'd1);
  endfunction

  assign grp_ich           = record.ich;
  assign grp_index         = record.index;
  assign grp_mpp           = record.mpp;
  assign grp_qlevel_y      = record.qlevel_y;
  assign grp_qlevel_c      = record.qlevel_c;
  assign grp_qlevel_zero_y = record.qlevel_y == 4'd0;
  assign grp_qlevel_zero_c = record.qlevel_c == 4'd0;
  assign grp_limit_y       = limit_of(record.qlevel_y);
  assign grp_limit_c       = limit_of(record.qlevel_c);
  assign grp_limit_mask_y  = limit_mask_of(record.qlevel_y);
  assign grp_limit_mask_c  = limit_mask_of(record.qlevel_c);
  assign grp_residual      = record.residual;
  assign grp_pos           = record.pos;
  assign grp_first_line    = record.first_line;
  assign grp_line_first    = record.line_first;
  assign grp_line_last     = record.line_last;
  assign grp_beyond        = record.beyond;
  assign grp_at_edge       = record.at_edge;
  assign grp_frame_first   = record.frame_first;
  assign grp_frame_last    = record.frame_last;

  // The next frame starts after the engine has ended the last one. With
  // +line_gap=N the model loads N bubbles after each line's last group.
  always @(posedge clk) begin
    if (!rst_n) begin
      adv         <= 1'b0;
      grp_valid   <= 1'b0;
      next_group  <= 0;
      ended       <= 0;
      wait_cycles <= 0;
      cfg_frame   <= 0;
      gap_left    <= 0;
    end else begin
      adv <= back_go & ($urandom_range(99) >= stall_pct);
      if (frame_last_out) begin
        ended       <= ended + 1;
        wait_cycles <= 0;
      end else begin
        wait_cycles <= wait_cycles + 1;
      end
      if (ended > cfg_frame && cfg_frame + 1 < frames && wait_cycles == GAP / 2)
        cfg_frame <= cfg_frame + 1;
      if (adv) begin
        if (next_group < frame_start[cfg_frame + 1] && frame_of(next_group) == cfg_frame &&
            wait_cycles >= GAP && gap_left == 0 && $urandom_range(99) >= bubble_pct) begin
          record     <= make_record(next_group);
          grp_valid  <= 1'b1;
          next_group <= next_group + 1;
          gap_left   <= make_record(next_group).line_last ? line_gap : 0;
        end else begin
          grp_valid <= 1'b0;
          if (gap_left > 0)
            gap_left <= gap_left - 1;
        end
      end
    end
  end

  always @(posedge clk)
    px_ready <= $urandom_range(99) < ready_pct;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  int recon_count;
  int recon_errors;
  int port_count;
  int port_errors;
  int frame_pulses;
  int window_errors;
  int queue_errors;
  int cycles;
  int first_load;
  int last_load;
  int go_low;
  int idle;

  function automatic logic [95:0] expected_recon(int group);
    logic [95:0] value;
    for (int pixel = 0; pixel < 3; pixel++)
      value[32 * pixel +: 32] = {11'(get(group, 31 + 3 * pixel)),
                                 11'(get(group, 30 + 3 * pixel)),
                                 10'(get(group, 29 + 3 * pixel))};
    return value;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycles = cycles + 1;
      idle   = idle + 1;

      // Reconstructed samples as each group leaves the reconstructed stage
      if (adv && dut.rec_valid) begin
        if (recon_count >= total || dut.rec_px !== expected_recon(recon_count)) begin
          if (recon_errors < 5)
            $display("recon mismatch group %0d (line %0d pos %0d ich %0d): got %h expected %h",
                     recon_count, get(recon_count, 1), get(recon_count, 2), get(recon_count, 3),
                     dut.rec_px, expected_recon(recon_count));
          recon_errors = recon_errors + 1;
        end
        recon_count = recon_count + 1;
        idle        = 0;
      end

      // Pixel port
      if (px_valid && px_ready) begin
        if (port_count >= total || {px_sof, px_eol, 4'd0, px_data} !== expect_word[port_count]) begin
          if (port_errors < 5)
            $display("port mismatch group %0d: got %h expected %h", port_count,
                     {px_sof, px_eol, 4'd0, px_data}, expect_word[port_count]);
          port_errors = port_errors + 1;
        end
        port_count = port_count + 1;
        idle       = 0;
      end

      // Frame end pulse right after the transfer of each frame's last group
      if (frame_last_out) begin
        if (frame_pulses >= frames || port_count != frame_start[frame_pulses + 1]) begin
          $display("frame_last_out after %0d groups", port_count);
          port_errors = port_errors + 1;
        end
        frame_pulses = frame_pulses + 1;
      end

      // A group on a line below the first leaves the record stage with its window
      if (adv && grp_valid && !grp_first_line && !dut.u_line_mem.win_ok) begin
        if (window_errors < 5)
          $display("group at pos %0d left the record stage without its window", grp_pos);
        window_errors = window_errors + 1;
      end

      // Queue room for every group in flight
      if (dut.u_out.store_write && dut.u_out.stored == 3'(STORE)) begin
        $display("output queue overflow at cycle %0d", cycles);
        queue_errors = queue_errors + 1;
      end

      if (adv && grp_valid && first_load < 0)
        first_load = cycles;
      if (adv && grp_valid)
        last_load = cycles;
      if (!back_go && next_group < total && next_group > 0) begin
        go_low = go_low + 1;
        if (show_stalls)
          $display("back_go low at cycle %0d: record valid %0d line %0d pos %0d, window ok %0d",
                   cycles, grp_valid, get(next_group - 1, 1), grp_pos, dut.u_line_mem.win_ok);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------
  task automatic clear_counts();
    recon_count   = 0;
    recon_errors  = 0;
    port_count    = 0;
    port_errors   = 0;
    frame_pulses  = 0;
    window_errors = 0;
    queue_errors  = 0;
    cycles        = 0;
    first_load    = -1;
    last_load     = 0;
    go_low        = 0;
    idle          = 0;
  endtask

  initial begin
    int failed;

    if (!$value$plusargs("trace=%s", trace_file[0])) $fatal(1, "+trace= missing");
    if (!$value$plusargs("expect=%s", expect_file[0])) $fatal(1, "+expect= missing");
    if (!$value$plusargs("meta=%s", meta_file[0])) $fatal(1, "+meta= missing");
    frames = 1;
    if ($value$plusargs("trace2=%s", trace_file[1])) begin
      if (!$value$plusargs("expect2=%s", expect_file[1])) $fatal(1, "+expect2= missing");
      if (!$value$plusargs("meta2=%s", meta_file[1])) $fatal(1, "+meta2= missing");
      frames = 2;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bubble=%d", bubble_pct)) bubble_pct = 0;
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("lines=%d", line_limit)) line_limit = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 20000;
    if (!$value$plusargs("line_gap=%d", line_gap)) line_gap = 0;
    if (!$value$plusargs("max_extra=%d", extra_limit)) extra_limit = -1;
    show_stalls = $test$plusargs("stalls");
    void'($urandom(seed));
    frame_start[0] = 0;
    for (int frame = 0; frame < frames; frame++)
      read_frame(frame);
    total = frame_start[frames];

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    clear_counts();
    #0.1 rst_n = 1'b1;

    // One cycle of reset in the middle of the run, then the run again
    if (reset_at >= 0) begin
      repeat (reset_at) @(posedge clk);
      #0.1 rst_n = 1'b0;
      @(posedge clk);
      #0.1;
      if (px_valid !== 1'b0 || dut.rec_valid || dut.s1_valid || dut.u_out.stored != 0 ||
          frame_last_out || !back_go) begin
        $display("reset: state not cleared after one cycle");
        failed = 1;
      end else begin
        failed = 0;
      end
      clear_counts();
      queue_errors = failed;
      rst_n = 1'b1;
    end

    while (port_count < total && idle < timeout)
      @(posedge clk);
    repeat (20) @(posedge clk);

    failed = recon_errors + port_errors + window_errors + queue_errors;
    if (recon_count != total || port_count != total || frame_pulses != frames || idle >= timeout)
      failed = failed + 1;

    // With +max_extra=N the groups must load within N cycles over one a cycle
    if (extra_limit >= 0 && last_load - first_load + 1 - total > extra_limit) begin
      $display("load span %0d for %0d groups, more than %0d extra cycles", last_load - first_load + 1,
               total, extra_limit);
      failed = failed + 1;
    end
    $display("groups %0d recon %0d port %0d frame_last %0d cycles %0d load span %0d back_go low %0d",
             total, recon_count, port_count, frame_pulses, cycles, last_load - first_load + 1, go_low);
    $display("errors: recon %0d port %0d window %0d queue %0d%s", recon_errors, port_errors,
             window_errors, queue_errors, idle >= timeout ? " (timed out)" : "");
    if (failed == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
