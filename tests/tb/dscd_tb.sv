// ----------------------------------------------------------------------
// dscd_tb.sv
// Self-checking top-level testbench of dscd_top
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module dscd_tb;

  // ====================================================================
  // Constants
  // ====================================================================
  localparam int  ENGINES     = 2;
  localparam int  MAX_FRAMES  = 8;
  localparam int  PPS_BEATS   = 8;
  localparam int  META_FIELDS = 11;
  localparam real LINK_PERIOD = 1.6;
  localparam real LINK_PHASE  = 0.37;
  localparam real DRIVE_SKEW  = 0.1;
  localparam real PIN_PROBE   = 0.001;
  localparam int  BURST_BEATS = 48;

  // Reset timing of "Datolite-DSCD interface", section 6. The bench moves
  // the pins well clear of clock edges, so no edge is taken late.
  localparam int READY_LOW_EDGE     = 3;
  localparam int VALID_LOW_EDGE     = 16;
  localparam int READY_RELEASE_LINK = 5;
  localparam int READY_RELEASE_CORE = 3;

  // Cycles beyond G that a line of a 13- to 15-pixel slice may take after
  // the first line of its slice ("Datolite-DSCD design specification",
  // section 7.2). Narrower slices have no stated bound.
  localparam int NARROW_LINE_EXTRA  = 3;
  localparam int NARROW_LINE_GROUPS = 5;

  // Core clock edges from the transfer of the last group of a frame that
  // ends early to the edge that samples its sts_error[1] pulse
  // ("Datolite-DSCD interface", section 4)
  localparam int EARLY_END_EDGES = 12;

  // Data beats of an engine's rate buffer ("Datolite-DSCD interface",
  // section 2.2)
  localparam int BUFFER_BEATS = 64;

  // Core cycles between the last buffered beat of a steady frame and the
  // rise of its pixel ready, ample for the eight FIFO entries at one beat
  // per two cycles
  localparam int STEADY_SETTLE = 64;

  // Short core resets in the middle of a frame, from the two link cycles
  // of "Datolite-DSCD interface", section 6, to 4 ns. Their pin edges keep
  // CLEAR_NS from every rising edge of both clocks, so that no pin edge
  // races a clock edge in a simulation without delays.
  localparam int  SWEEP_PULSES = 20;
  localparam real SWEEP_LOW_MIN = 3.2;
  localparam real SWEEP_LOW_MAX = 4.0;
  localparam real CLEAR_NS      = 0.02;

  // Core resets while the block is idle, each falling in the two link
  // cycles before a frame's first beat transfers, so that the beat is taken
  // at link edge 1 or 2 of the reset and lost with it. The pulses step the
  // lead of the fall ahead of that edge, the phase of the fall against
  // core_clk and the low time. Each is followed by the first frame of the
  // narrow case in full.
  localparam int    FIRST_LEADS   = 32;
  localparam int    FIRST_PHASES  = 16;
  localparam int    FIRST_PULSES  = FIRST_LEADS * FIRST_PHASES;
  localparam real   FIRST_LOW_MIN = 3.2;
  localparam real   FIRST_LOW_MAX = 3.5;
  localparam string FIRST_CASE    = "narrow";

  // Frame meta fields
  localparam int M_BEATS0       = 0;
  localparam int M_GROUPS0      = 2;
  localparam int M_SLICE_WIDTH  = 5;
  localparam int M_SLICE_HEIGHT = 7;
  localparam int M_BPP          = 8;
  localparam int M_SUPPORTED    = 9;

  // Link modes
  localparam int LINK_FULL  = 0;
  localparam int LINK_PACED = 1;

  // Pixel ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

  // Offer kinds
  localparam int OFFER_NONE  = 0;
  localparam int OFFER_PPS   = 1;
  localparam int OFFER_DATA  = 2;
  localparam int OFFER_STRAY = 3;

  // ====================================================================
  // Design under test
  // ====================================================================
  logic         core_clk   = 1'b0;
  logic         link_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_rst_n = 1'b1;
  logic [127:0] in_data    = '0;
  logic         in_valid   = 1'b0;
  logic         in_sof     = 1'b0;
  logic [1:0]   in_slice   = '0;
  wire  [1:0]   in_ready;
  wire  [89:0]  px0_data;
  wire          px0_valid;
  wire          px0_sof;
  wire          px0_eol;
  wire  [89:0]  px1_data;
  wire          px1_valid;
  wire          px1_sof;
  wire          px1_eol;
  logic [1:0]   px_ready   = 2'b11;
  logic         frm_vsync  = 1'b0;
  logic         frm_enable = 1'b1;
  wire          sts_pps_valid;
  wire          sts_busy;
  wire          sts_frame_done;
  wire  [3:0]   sts_error;
  wire  [19:0]  scan_out;

  dscd_top dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .in_slice       (in_slice),
    .in_ready       (in_ready),
    .px0_data       (px0_data),
    .px0_valid      (px0_valid),
    .px0_sof        (px0_sof),
    .px0_eol        (px0_eol),
    .px0_ready      (px_ready[0]),
    .px1_data       (px1_data),
    .px1_valid      (px1_valid),
    .px1_sof        (px1_sof),
    .px1_eol        (px1_eol),
    .px1_ready      (px_ready[1]),
    .frm_vsync      (frm_vsync),
    .frm_enable     (frm_enable),
    .sts_pps_valid  (sts_pps_valid),
    .sts_busy       (sts_busy),
    .sts_frame_done (sts_frame_done),
    .sts_error      (sts_error),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  wire [1:0]  px_valid = {px1_valid, px0_valid};
  wire [95:0] px_word [ENGINES];

  assign px_word[0] = {px0_sof, px0_eol, 4'd0, px0_data};
  assign px_word[1] = {px1_sof, px1_eol, 4'd0, px1_data};

  // ====================================================================
  // Standalone slice
  // ====================================================================
  // A second engine whose own ports the core_reset run drives beside the
  // top. Its clock runs in that run alone, and its rst_n is low from
  // power-up.
  logic         slice_clk             = 1'b0;
  bit           slice_clock_on        = 1'b0;
  bit           slice_done            = 1'b0;
  logic         slice_rst_n           = 1'b0;
  logic         slice_beat_valid      = 1'b0;
  logic         slice_beat_pps        = 1'b0;
  logic         slice_beat_first      = 1'b0;
  logic [127:0] slice_beat_data       = '0;
  wire          slice_beat_ready;
  wire          slice_credit_return;
  wire          slice_frame_active;
  wire          slice_starved;
  wire          slice_pps_ok;
  wire          slice_err_unsupported;
  wire          slice_err_excess;
  wire          slice_frame_end;
  wire  [89:0]  slice_px_data;
  wire          slice_px_valid;
  wire          slice_px_sof;
  wire          slice_px_eol;
  logic         slice_px_ready        = 1'b1;
  wire  [7:0]   slice_scan_out;

  dscd_slice standalone_slice (
    .core_clk        (slice_clk),
    .rst_n           (slice_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (slice_scan_out),
    .beat_valid      (slice_beat_valid),
    .beat_pps        (slice_beat_pps),
    .beat_first      (slice_beat_first),
    .beat_data       (slice_beat_data),
    .beat_ready      (slice_beat_ready),
    .credit_return   (slice_credit_return),
    .frame_active    (slice_frame_active),
    .starved         (slice_starved),
    .pps_ok          (slice_pps_ok),
    .err_unsupported (slice_err_unsupported),
    .err_excess      (slice_err_excess),
    .frame_end       (slice_frame_end),
    .px_data         (slice_px_data),
    .px_valid        (slice_px_valid),
    .px_sof          (slice_px_sof),
    .px_eol          (slice_px_eol),
    .px_ready        (slice_px_ready)
  );

  wire [95:0] slice_px_word = {slice_px_sof, slice_px_eol, 4'd0, slice_px_data};

  // ====================================================================
  // Run settings
  // ====================================================================
  string test_name                      = "";
  string case_name                      = "";
  real   core_period                    = 1.176;
  int    link_mode                      = LINK_FULL;
  bit    link_gaps                      = 1'b0;
  bit    sof_behind                     = 1'b0;
  int    burst_beats                    = 0;
  int    ready_mode [ENGINES]           = '{READY_HIGH, READY_HIGH};
  int    expected_errors [4]            = '{0, 0, 0, 0};
  int    expected_frames_done           = 0;
  int    expected_busy_rises            = 0;
  int    steady_from                    = MAX_FRAMES;
  bit    prefix_ok [ENGINES][MAX_FRAMES];
  bit    failed                         = 1'b0;

  // ====================================================================
  // Case data
  // ====================================================================
  int           frame_count   = 0;
  int           loaded_frames = 0;
  int           meta [MAX_FRAMES][META_FIELDS];
  logic [127:0] pps_beat [MAX_FRAMES][PPS_BEATS];
  logic [127:0] column_beat [ENGINES][$];
  int           column_base [ENGINES][MAX_FRAMES];
  logic [95:0]  expect_word [ENGINES][$];
  int           expect_base [ENGINES][MAX_FRAMES];
  logic [127:0] scratch [$];

  // ====================================================================
  // Shared state
  // ====================================================================
  longint  core_cycle                    = 0;
  longint  link_edges                    = 0;
  realtime core_rise_time                = 0.0;
  realtime link_rise_time                = 0.0;
  realtime ready_change_time             = 0.0;
  bit      initial_reset_done            = 1'b0;

  // Reset windows, from a pin's fall until in_ready may rise again and
  // until the pixel valids must be low
  bit      ready_window                  = 1'b0;
  bit      valid_window                  = 1'b0;
  bit      core_window                   = 1'b0;
  int      fall_link_edges               = 0;
  int      fall_core_edges               = 0;
  int      release_link_edges            = 0;
  int      release_core_edges            = 0;

  // ====================================================================
  // Common tasks
  // ====================================================================
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns, core cycle %0d)", reason, test_name, $realtime, core_cycle);
    end
    $finish;

    // The caller must not go on in the time step that $finish ends
    wait (1'b0);
  endtask

  // Reads one word per line. Blank lines are skipped, and a line with more
  // digits than the field holds or with any other text fails the run.
  task automatic read_hex(input string path, input int digits);
    int           fd;
    int           line_number;
    string        line;
    string        text;
    logic [127:0] word;

    scratch.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      text = "";
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
          text = {text, string'(line[i])};
      if (text.len() == 0)
        continue;
      for (int i = 0; i < text.len(); i++)
        if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F")))
          fail($sformatf("%s line %0d is not hex: %s", path, line_number, text));
      if (text.len() > digits)
        fail($sformatf("%s line %0d has more than %0d digits", path, line_number, digits));
      if ($sscanf(text, "%h", word) != 1)
        fail($sformatf("%s line %0d could not be parsed", path, line_number));
      scratch.push_back(word);
    end
    $fclose(fd);
  endtask

  function automatic int frame_groups(input int engine, input int frame);
    if (meta[frame][M_SUPPORTED] == 0)
      return 0;
    return meta[frame][M_GROUPS0 + engine];
  endfunction

  function automatic int groups_per_line(input int frame);
    return (meta[frame][M_SLICE_WIDTH] + 2) / 3;
  endfunction

  // Core cycles per beat at the stream rate, 3 x bpp bits per group
  function automatic int pace_cycles(input int frame);
    int bits_per_group_16;

    bits_per_group_16 = 3 * meta[frame][M_BPP];
    if (bits_per_group_16 == 0)
      return 1;
    return (128 * 16 + bits_per_group_16 - 1) / bits_per_group_16;
  endfunction

  // Appends the frames of a case, no more than limit of them when limit is
  // above zero, behind the frames already loaded. The caller decides how
  // many of the loaded frames are in play (frame_count).
  task automatic load_case(input string name, input int limit);
    string root;
    string folder;
    int    count;
    int    frame;

    root = {"tests/cases/", name};
    read_hex({root, "/meta.hex"}, 8);
    if (scratch.size() < 1)
      fail({root, "/meta.hex is empty"});
    count = int'(scratch[0]);
    if (count < 1 || count > MAX_FRAMES)
      fail($sformatf("%s holds %0d frames, the bench takes 1 to %0d", name, count, MAX_FRAMES));
    if (limit > 0 && count > limit)
      count = limit;
    if (loaded_frames + count > MAX_FRAMES)
      fail($sformatf("%s brings the bench to %0d frames, it takes %0d", name, loaded_frames + count, MAX_FRAMES));

    for (int index = 0; index < count; index++) begin
      frame  = loaded_frames + index;
      folder = $sformatf("%s/f%0d", root, index);

      read_hex({folder, "/meta.hex"}, 8);
      if (scratch.size() != META_FIELDS)
        fail($sformatf("%s/meta.hex has %0d fields, %0d expected", folder, scratch.size(), META_FIELDS));
      for (int field = 0; field < META_FIELDS; field++)
        meta[frame][field] = int'(scratch[field]);

      read_hex({folder, "/pps.hex"}, 32);
      if (scratch.size() != PPS_BEATS)
        fail($sformatf("%s/pps.hex has %0d beats", folder, scratch.size()));
      for (int beat = 0; beat < PPS_BEATS; beat++)
        pps_beat[frame][beat] = scratch[beat];

      for (int engine = 0; engine < ENGINES; engine++) begin
        read_hex($sformatf("%s/col%0d.hex", folder, engine), 32);
        if (scratch.size() != meta[frame][M_BEATS0 + engine])
          fail($sformatf("%s/col%0d.hex has %0d beats, meta gives %0d", folder, engine, scratch.size(), meta[frame][M_BEATS0 + engine]));
        column_base[engine][frame] = column_beat[engine].size();
        foreach (scratch[i])
          column_beat[engine].push_back(scratch[i]);

        read_hex($sformatf("%s/expect%0d.hex", folder, engine), 24);
        if (scratch.size() != meta[frame][M_GROUPS0 + engine])
          fail($sformatf("%s/expect%0d.hex has %0d groups, meta gives %0d", folder, engine, scratch.size(), meta[frame][M_GROUPS0 + engine]));
        expect_base[engine][frame] = expect_word[engine].size();
        foreach (scratch[i])
          expect_word[engine].push_back(scratch[i][95:0]);
      end

      if (meta[frame][M_SUPPORTED] != 0 && groups_per_line(frame) < 1)
        fail($sformatf("%s gives slice width %0d", folder, meta[frame][M_SLICE_WIDTH]));
    end
    loaded_frames += count;
  endtask

  // The sign-off runs append +period_ns as the last plusarg
  task automatic read_period();
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      core_period = 1.176;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  // Waits for the given fraction of a period after a rising edge of one
  // clock, at an instant that also lies a fifth of a period or more from
  // the other clock's rising edges. Reset pins change only at such times.
  task automatic pin_instant(input bit link_reference, input real fraction);
    realtime other_phase;

    forever begin
      if (link_reference) begin
        @(posedge link_clk);
        #(fraction * LINK_PERIOD);
        other_phase = ($realtime - core_rise_time) / core_period;
      end
      else begin
        @(posedge core_clk);
        #(fraction * core_period);
        other_phase = ($realtime - link_rise_time) / LINK_PERIOD;
      end
      if (other_phase > 0.2 && other_phase < 0.8)
        break;
    end
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================
  initial begin
    read_period();
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(LINK_PHASE);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2);
    end
  end

  initial begin
    wait (slice_clock_on);
    forever begin
      #(core_period / 2);
      slice_clk = ~slice_clk;
    end
  end

  always @(posedge core_clk)
    core_rise_time = $realtime;

  // ====================================================================
  // Output edges and reset windows
  // ====================================================================
  // in_ready and the pixel valids change only on a rising edge of their
  // own clock. Written as event waits because Verilator takes a bare
  // @(signal) block for combinational logic and never gives it the time.
  always begin
    @(in_ready);
    ready_change_time = $realtime;
    if ($realtime > 0.0 && $realtime != link_rise_time)
      fail($sformatf("in_ready changed to %b at %0.3f ns, %0.3f ns after a link_clk rising edge",
                     in_ready, $realtime, $realtime - link_rise_time));
  end

  always begin
    @(px0_valid);
    if ($realtime > 0.0 && $realtime != core_rise_time)
      fail($sformatf("px0_valid changed to %b at %0.3f ns, %0.3f ns after a core_clk rising edge",
                     px0_valid, $realtime, $realtime - core_rise_time));
  end

  always begin
    @(px1_valid);
    if ($realtime > 0.0 && $realtime != core_rise_time)
      fail($sformatf("px1_valid changed to %b at %0.3f ns, %0.3f ns after a core_clk rising edge",
                     px1_valid, $realtime, $realtime - core_rise_time));
  end

  // Edges of both clocks are counted from the first rising edge after a
  // pin falls, and again from the first after the later pin rises.
  always begin
    @(negedge core_rst_n or negedge link_rst_n);
    ready_window       = 1'b1;
    valid_window       = 1'b1;
    fall_link_edges    = 0;
    fall_core_edges    = 0;
    release_link_edges = 0;
    release_core_edges = 0;
    if (!core_rst_n)
      core_window = 1'b1;
  end

  always begin
    @(posedge core_rst_n or posedge link_rst_n);
    release_link_edges = 0;
    release_core_edges = 0;
  end

  function automatic bit ready_released();
    return core_rst_n && link_rst_n &&
           release_link_edges >= READY_RELEASE_LINK && release_core_edges >= READY_RELEASE_CORE;
  endfunction

  // ====================================================================
  // Link driver
  // ====================================================================
  int      link_frame                    = 0;
  int      pps_sent                      = 0;
  int      column_sent [ENGINES]         = '{0, 0};
  bit      link_done                     = 1'b0;
  int      offer_kind                    = OFFER_NONE;
  int      offer_column                  = 0;
  int      round_robin                   = 0;
  int      gap_left                      = 0;
  bit      column_hold [ENGINES]         = '{1'b0, 1'b0};
  realtime data_start_time               = 0.0;
  bit      credit_waiting [ENGINES]      = '{1'b0, 1'b0};
  realtime credit_wait_start [ENGINES]   = '{0.0, 0.0};
  realtime credit_wait_max               = 0.0;
  bit      restart_request               = 1'b0;
  int      restart_frame                 = 0;
  int      sof_frames [$];
  bit      supported_sof_seen            = 1'b0;
  int      sof_transfers                 = 0;
  bit      ready_low_seen [ENGINES]      = '{1'b0, 1'b0};
  int      stray_slices [$];
  int      stray_sent                    = 0;
  bit      restart_pending               = 1'b0;
  int      stale_frame                   = -1;
  bit      stale_open                    = 1'b0;
  int      stale_beats                   = 0;
  longint  last_data_edge                = -1;
  longint  sof_wait_max                  = 0;
  int      bursts_done                   = 0;
  int      burst_room_waits              = 0;
  int      window_offers                 = 0;
  longint  sof_cycle [MAX_FRAMES]        = '{default: -1};

  function automatic int beats_left(input int column);
    return meta[link_frame][M_BEATS0 + column] - column_sent[column];
  endfunction

  // A burst sends the first beats of one column, alternating by frame,
  // before any beat of the other
  function automatic bit in_burst();
    int column;

    column = link_frame % ENGINES;
    return burst_beats > 0 && !link_done && pps_sent == PPS_BEATS &&
           column_sent[column] < burst_beats && beats_left(column) > 0;
  endfunction

  function automatic bit column_due(input int column);
    realtime due;

    if (link_done || pps_sent < PPS_BEATS || column_hold[column])
      return 1'b0;
    if (beats_left(column) <= 0)
      return 1'b0;
    if (in_burst() && column != link_frame % ENGINES)
      return 1'b0;

    // Each column's last beat waits for the other's, so that both go out
    // together right ahead of the next frame's first beat
    if (sof_behind && beats_left(column) == 1 && beats_left(1 - column) > 1)
      return 1'b0;
    if (link_mode == LINK_PACED) begin
      due = data_start_time + column_sent[column] * pace_cycles(link_frame) * core_period;
      if ($realtime < due)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic offer_idle();
    in_valid   = 1'b0;
    offer_kind = OFFER_NONE;
    in_data    = {$urandom, $urandom, $urandom, $urandom};
    in_sof     = 1'($urandom);
    in_slice   = 2'($urandom);
  endtask

  task automatic link_accept();
    if (offer_kind == OFFER_STRAY) begin
      stray_sent++;
      offer_kind = OFFER_NONE;
      return;
    end
    if (offer_kind == OFFER_PPS) begin
      if (pps_sent == 0) begin
        if (sof_behind && last_data_edge >= 0) begin
          $display("frame %0d first beat taken %0d link cycles after the last data beat",
                   link_frame, link_edges - last_data_edge);
          if (link_edges - last_data_edge > sof_wait_max)
            sof_wait_max = link_edges - last_data_edge;
        end
        sof_transfers++;
        sof_cycle[link_frame] = core_cycle;
        sof_frames.push_back(link_frame);
        if (meta[link_frame][M_SUPPORTED] != 0)
          supported_sof_seen = 1'b1;
      end
      pps_sent++;
      if (pps_sent == PPS_BEATS)
        data_start_time = $realtime;
    end
    else begin
      column_sent[offer_column]++;
      last_data_edge = link_edges;
      if (burst_beats > 0 && offer_column == link_frame % ENGINES && column_sent[offer_column] == burst_beats)
        bursts_done++;

      // Beats of a frame that a reset cut short are dropped, one pulse each
      if (stale_open && link_frame == stale_frame) begin
        stale_beats++;
        expected_errors[2]++;
      end
    end

    if (pps_sent == PPS_BEATS &&
        column_sent[0] == meta[link_frame][M_BEATS0] &&
        column_sent[1] == meta[link_frame][M_BEATS0 + 1]) begin
      link_frame++;
      pps_sent       = 0;
      column_sent[0] = 0;
      column_sent[1] = 0;
      stale_open     = 1'b0;
      if (link_frame >= frame_count)
        link_done = 1'b1;
    end
    offer_kind = OFFER_NONE;
  endtask

  task automatic link_offer();
    bit   due [ENGINES];
    int   pick;
    int   column;

    if (restart_request) begin
      restart_request = 1'b0;
      link_frame      = restart_frame;
      link_done       = 1'b0;
      pps_sent        = 0;
      column_sent[0]  = 0;
      column_sent[1]  = 0;
      offer_kind      = OFFER_NONE;
      gap_left        = 0;
    end

    // Credit wait of every due beat, gaps included
    for (int c = 0; c < ENGINES; c++) begin
      due[c] = column_due(c);
      if (due[c] && !in_ready[c]) begin
        if (!credit_waiting[c]) begin
          credit_waiting[c]    = 1'b1;
          credit_wait_start[c] = $realtime;
        end
      end
      else if (credit_waiting[c]) begin
        credit_waiting[c] = 1'b0;
        if ($realtime - credit_wait_start[c] > credit_wait_max)
          credit_wait_max = $realtime - credit_wait_start[c];
      end
    end
    if (in_burst() && due[link_frame % ENGINES] && !in_ready[link_frame % ENGINES])
      burst_room_waits++;

    // A beat that has not transferred stays on the pins
    if (offer_kind != OFFER_NONE)
      return;

    // Stray beats go out only after the last frame
    if (link_done && stray_slices.size() > 0) begin
      in_valid   = 1'b1;
      offer_kind = OFFER_STRAY;
      in_data    = {$urandom, $urandom, $urandom, $urandom};
      in_sof     = 1'b0;
      in_slice   = 2'(stray_slices.pop_front());
      return;
    end
    if (link_done) begin
      offer_idle();
      return;
    end

    if (gap_left > 0) begin
      gap_left--;
      offer_idle();
      return;
    end
    if (link_gaps && !(sof_behind && link_frame > 0 && pps_sent < PPS_BEATS) && $urandom_range(0, 5) == 0) begin
      gap_left = $urandom_range(0, 11);
      offer_idle();
      return;
    end

    // PPS beats wait on the pins for every credit bit
    if (pps_sent < PPS_BEATS) begin
      if (pps_sent == 0 && !ready_window)
        status_quiet = 1'b0;
      in_valid   = 1'b1;
      offer_kind = OFFER_PPS;
      in_data    = pps_beat[link_frame][pps_sent];
      in_sof     = (pps_sent == 0);
      in_slice   = 2'($urandom);
      return;
    end

    // Data beats go only to a column whose credit is up, round robin. The
    // column whose last beat goes first alternates by frame. In a reset
    // window a due beat waits on the pins, so that one taken while
    // in_ready is low would arrive twice.
    if (sof_behind && beats_left(0) == 1 && beats_left(1) == 1)
      round_robin = link_frame % ENGINES;
    pick = -1;
    for (int step = 0; step < ENGINES; step++) begin
      column = (round_robin + step) % ENGINES;
      if (pick < 0 && due[column] && (in_ready[column] || ready_window))
        pick = column;
    end
    if (pick < 0) begin
      offer_idle();
      return;
    end
    round_robin  = (pick + 1) % ENGINES;
    in_valid     = 1'b1;
    offer_kind   = OFFER_DATA;
    offer_column = pick;
    in_data      = column_beat[pick][column_base[pick][link_frame] + column_sent[pick]];
    in_sof       = 1'b0;
    in_slice     = 2'(pick);
  endtask

  always @(posedge link_clk) begin
    bit accepted;

    link_edges++;
    link_rise_time = $realtime;

    // Transfer on this edge
    if (offer_kind == OFFER_PPS || (offer_kind == OFFER_STRAY && in_slice >= 2'(ENGINES)))
      accepted = in_valid && (&in_ready);
    else if (offer_kind == OFFER_STRAY)
      accepted = in_valid && in_ready[in_slice[0]];
    else
      accepted = in_valid && in_ready[offer_column];
    if (accepted)
      link_accept();
    if (ready_window) begin
      fall_link_edges++;
      if (core_rst_n && link_rst_n)
        release_link_edges++;
    end
    for (int c = 0; c < ENGINES; c++)
      if (!in_ready[c])
        ready_low_seen[c] = 1'b1;

    // in_ready is low from the third edge after a pin falls until both
    // domains have left reset
    #(DRIVE_SKEW);
    if (ready_window) begin
      if (ready_released())
        end_ready_window();
      else if (fall_link_edges >= READY_LOW_EDGE && in_ready != 2'b00)
        fail($sformatf("in_ready is %b after link edge %0d of a reset (pins core %b link %b, %0d link and %0d core edges since the release)",
                       in_ready, fall_link_edges, core_rst_n, link_rst_n, release_link_edges, release_core_edges));
    end

    // The link stays idle until the power-up reset has brought in_ready low
    if (initial_reset_done)
      link_offer();
    else
      offer_idle();
    if (ready_window && offer_kind == OFFER_DATA)
      window_offers++;
  end

  // No beat transfers after the third edge of the window, so the link may
  // start again or go on with a frame that the reset cut short.
  task automatic end_ready_window();
    ready_window = 1'b0;
    sof_frames.delete();
    if (core_window) begin
      if (sts_busy || sts_pps_valid)
        fail($sformatf("status after the core reset: busy %b pps_valid %b", sts_busy, sts_pps_valid));
      supported_sof_seen = 1'b0;
      if (!valid_window)
        core_window = 1'b0;
    end
    if (restart_pending) begin
      restart_pending = 1'b0;
      restart_request = 1'b1;
    end
    stale_open = (stale_frame >= 0 && link_frame == stale_frame);
  endtask

  // ====================================================================
  // Pixel ready drivers
  // ====================================================================
  int     ready_run [ENGINES]     = '{0, 0};
  int     steady_open [ENGINES]   = '{-1, -1};
  longint steady_rise [ENGINES]   = '{-1, -1};

  function automatic int beats_sent(input int engine, input int frame);
    if (link_frame > frame || link_done)
      return meta[frame][M_BEATS0 + engine];
    if (link_frame == frame)
      return column_sent[engine];
    return 0;
  endfunction

  function automatic bit steady_frame(input int frame);
    return frame >= steady_from && frame < frame_count && meta[frame][M_SUPPORTED] != 0;
  endfunction

  // A steady frame's groups are held back until the engine has its whole
  // column, or a full rate buffer of it, and are then taken in every cycle
  task automatic steady_hold(input int engine);
    int frame;
    int target;

    frame = check_frame[engine];
    if (!steady_frame(frame) || steady_open[engine] == frame)
      return;
    target = meta[frame][M_BEATS0 + engine];
    if (target > BUFFER_BEATS)
      target = BUFFER_BEATS;
    if (steady_rise[engine] < 0 && beats_sent(engine, frame) >= target)
      steady_rise[engine] = core_cycle + STEADY_SETTLE;
    if (steady_rise[engine] >= 0 && core_cycle >= steady_rise[engine]) begin
      $display("engine %0d frame %0d: px%0d_ready rises with %0d of %0d beats sent",
               engine, frame, engine, beats_sent(engine, frame), meta[frame][M_BEATS0 + engine]);
      steady_open[engine] = frame;
      steady_rise[engine] = -1;
    end
    else
      px_ready[engine] = 1'b0;
  endtask

  always @(posedge core_clk) begin
    #(DRIVE_SKEW);
    for (int e = 0; e < ENGINES; e++) begin
      case (ready_mode[e])
        READY_RANDOM: begin
          if (ready_run[e] == 0) begin
            px_ready[e]  = ~px_ready[e];
            ready_run[e] = $urandom_range(1, 16);
          end
          ready_run[e]--;
        end
        READY_HELD:
          px_ready[e] = 1'b0;
        default:
          px_ready[e] = 1'b1;
      endcase
      steady_hold(e);
    end
  end

  // ====================================================================
  // Pixel checkers and status monitor
  // ====================================================================
  int      check_frame [ENGINES]   = '{0, 0};
  int      check_group [ENGINES]   = '{0, 0};
  longint  groups_seen [ENGINES]   = '{0, 0};
  longint  first_cycle [ENGINES]   = '{-1, -1};
  longint  last_cycle [ENGINES]    = '{-1, -1};
  longint  pixels_out              = 0;
  longint  idle_run [ENGINES]      = '{0, 0};
  bit      hold_pending [ENGINES]  = '{1'b0, 1'b0};
  logic [95:0] held_word [ENGINES];
  longint  last_eol_cycle          = -1;
  longint  line_cycles_sum         = 0;
  longint  line_intervals          = 0;
  int      error_count [4]         = '{0, 0, 0, 0};
  int      frames_done             = 0;
  int      busy_rises              = 0;
  bit      busy_prev               = 1'b0;
  int      busy_frame              = -1;
  int      fall_check_frame        = -1;
  int      fall_check_wait         = 0;
  bit      enable_gate             = 1'b0;
  int      early_end_wait          = -1;
  int      drop_wait [ENGINES]     = '{-1, -1};
  int      drop_frame [ENGINES]    = '{0, 0};
  longint  eol_cycle [ENGINES]     = '{-1, -1};
  int      line_extra [ENGINES]    = '{0, 0};
  int      lines_timed [ENGINES]   = '{0, 0};
  int      short_extra [ENGINES]   = '{0, 0};
  int      short_timed [ENGINES]   = '{0, 0};
  longint  wait_cycles [ENGINES]   = '{0, 0};
  longint  ready_low_cycle [ENGINES] = '{-1, -1};
  int      early_ends_timed        = 0;
  int      rewind_frame            = -1;
  int      sweep_pulse             = -1;
  longint  sweep_rise_cycle        = 0;
  string   sweep_note              = "";
  string   sweep_name              = "";
  bit      status_quiet            = 1'b0;
  longint  quiet_fall_cycle        = 0;
  longint  line_start [ENGINES]    = '{-1, -1};
  longint  steady_last [ENGINES]   = '{-1, -1};
  string   steady_gap [ENGINES]    = '{"", ""};
  int      steady_lines [ENGINES]  = '{0, 0};

  // Times the pulse of an engine that ends its frame early, where the
  // interface gives the count: pxN_ready high since the engine's last group
  // and the next frame's first beat sent before that group
  task automatic time_early_end();
    int frame;

    for (int e = 0; e < ENGINES; e++) begin
      frame = check_frame[e];
      if (!may_end_early(e) || check_group[e] == 0 || frame + 1 >= frame_count || valid_window)
        continue;
      if (ready_low_cycle[e] >= last_cycle[e] || sof_cycle[frame + 1] < 0 || sof_cycle[frame + 1] >= last_cycle[e]) begin
        $display("engine %0d early end not timed: px%0d_ready last low at core cycle %0d, next first beat at %0d, last group at %0d",
                 e, e, ready_low_cycle[e], sof_cycle[frame + 1], last_cycle[e]);
        continue;
      end
      $display("engine %0d early end pulse %0d core edges after its last group", e, core_cycle - last_cycle[e]);
      if (core_cycle - last_cycle[e] != EARLY_END_EDGES)
        fail($sformatf("engine %0d: sts_error[1] pulse %0d core edges after the last group of frame %0d, %0d expected",
                       e, core_cycle - last_cycle[e], frame, EARLY_END_EDGES));
      early_ends_timed++;
    end
  endtask

  task automatic time_steady_line(input int engine, input int frame, input int line, input longint cycles);
    steady_lines[engine]++;
    if (cycles != longint'(groups_per_line(frame)))
      fail($sformatf("engine %0d frame %0d line %0d took %0d cycles for %0d groups with px%0d_ready high%s",
                     engine, frame, line, cycles, groups_per_line(frame), engine, steady_gap[engine]));
    steady_gap[engine] = "";
  endtask

  // Skips frames whose PPS is unsupported, as they give no groups
  task automatic skip_empty_frames(input int engine);
    while (check_frame[engine] < frame_count && frame_groups(engine, check_frame[engine]) == 0)
      check_frame[engine]++;
  endtask

  function automatic bit may_end_early(input int engine);
    return check_frame[engine] < frame_count && prefix_ok[engine][check_frame[engine]];
  endfunction

  task automatic end_frame_early(input int engine);
    $display("engine %0d frame %0d ended after %0d of %0d groups at core cycle %0d",
             engine, check_frame[engine], check_group[engine],
             frame_groups(engine, check_frame[engine]), core_cycle);
    check_frame[engine]++;
    check_group[engine]  = 0;
    hold_pending[engine] = 1'b0;
    eol_cycle[engine]    = -1;
    skip_empty_frames(engine);
  endtask

  task automatic end_frames_early();
    for (int e = 0; e < ENGINES; e++)
      if (may_end_early(e))
        end_frame_early(e);
  endtask

  task automatic check_transfer(input int engine);
    int          frame;
    int          index;
    int          width;
    int          line;
    int          extra;
    logic [95:0] word;
    logic [95:0] expected;

    frame = check_frame[engine];
    word  = px_word[engine];
    if (frame >= frame_count)
      fail($sformatf("engine %0d gave a group after its last frame: %h", engine, word));
    index = check_group[engine];
    if (word[95] && index != 0 && may_end_early(engine) && early_end_wait >= 0) begin
      end_frame_early(engine);
      frame = check_frame[engine];
      index = check_group[engine];
      if (frame >= frame_count)
        fail($sformatf("engine %0d gave a group after its last frame: %h", engine, word));
    end
    if (word[95] && index != 0)
      fail($sformatf("engine %0d started a new frame after %0d of %0d groups of frame %0d",
                     engine, index, frame_groups(engine, frame), frame));
    if (!frm_enable && frame > 0)
      fail($sformatf("engine %0d gave a group of frame %0d while frm_enable was low", engine, frame));
    if (!sts_pps_valid && !core_window)
      fail($sformatf("engine %0d gave a group while sts_pps_valid was low", engine));

    expected = expect_word[engine][expect_base[engine][frame] + index];
    if (word[95:94] != expected[95:94] || word[89:0] != expected[89:0])
      fail($sformatf("engine %0d frame %0d group %0d: got sof %b eol %b data %h, expected sof %b eol %b data %h",
                     engine, frame, index, word[95], word[94], word[89:0],
                     expected[95], expected[94], expected[89:0]));

    // Pixels of the group that lie inside the line
    width = 3;
    if (word[94])
      width = meta[frame][M_SLICE_WIDTH] - 3 * (groups_per_line(frame) - 1);
    pixels_out += longint'(width);

    if (first_cycle[engine] < 0)
      first_cycle[engine] = core_cycle;
    last_cycle[engine] = core_cycle;
    groups_seen[engine]++;

    if (engine == 0 && frame == 0 && word[94]) begin
      if (last_eol_cycle >= 0) begin
        line_cycles_sum += core_cycle - last_eol_cycle;
        line_intervals++;
      end
      last_eol_cycle = core_cycle;
    end

    // Cycles of each line after a slice's first line, per engine, in
    // slices of five groups and in narrower ones
    if (word[94]) begin
      line = index / groups_per_line(frame);
      if (eol_cycle[engine] >= 0 && line % meta[frame][M_SLICE_HEIGHT] != 0) begin
        extra = int'(core_cycle - eol_cycle[engine]) - groups_per_line(frame);
        if (groups_per_line(frame) == NARROW_LINE_GROUPS) begin
          if (extra > line_extra[engine])
            line_extra[engine] = extra;
          lines_timed[engine]++;
        end
        else if (groups_per_line(frame) < NARROW_LINE_GROUPS) begin
          if (extra > short_extra[engine])
            short_extra[engine] = extra;
          short_timed[engine]++;
        end
      end
      eol_cycle[engine] = core_cycle;
    end

    // Steady frames, G cycles for every line from its first group's
    // transfer to the transfer after its last
    if (steady_frame(frame)) begin
      if (index > 0 && core_cycle != steady_last[engine] + 1 && steady_gap[engine] == "")
        steady_gap[engine] = $sformatf(", idle cycles %0d before group %0d of line %0d",
                                       core_cycle - steady_last[engine] - 1,
                                       index % groups_per_line(frame), index / groups_per_line(frame));
      if (index % groups_per_line(frame) == 0) begin
        if (index > 0)
          time_steady_line(engine, frame, index / groups_per_line(frame) - 1, core_cycle - line_start[engine]);
        line_start[engine] = core_cycle;
      end
      if (index + 1 == frame_groups(engine, frame))
        time_steady_line(engine, frame, index / groups_per_line(frame), core_cycle + 1 - line_start[engine]);
      steady_last[engine] = core_cycle;
    end

    check_group[engine]++;
    if (check_group[engine] == frame_groups(engine, frame)) begin
      check_frame[engine]++;
      check_group[engine] = 0;
      eol_cycle[engine]   = -1;
      if (engine == 0)
        last_eol_cycle = -1;
      skip_empty_frames(engine);
    end
  endtask

  // Ends the frames that a reset cut short, once no engine may offer a group,
  // or goes back to the start of the frame that the link sends again
  task automatic engines_in_reset();
    if (rewind_frame >= 0)
      for (int e = 0; e < ENGINES; e++) begin
        $display("engine %0d frame %0d cut after %0d of %0d groups at core cycle %0d, to be sent again",
                 e, check_frame[e], check_group[e], frame_groups(e, check_frame[e]), core_cycle);
        check_frame[e] = rewind_frame;
        check_group[e] = 0;
        eol_cycle[e]   = -1;
      end
    else if (initial_reset_done)
      end_frames_early();
    hold_pending = '{1'b0, 1'b0};
    drop_wait    = '{-1, -1};
  endtask

  always @(posedge core_clk) begin
    core_cycle++;

    if (ready_window && core_rst_n && link_rst_n)
      release_core_edges++;

    // Pixel valids are low from the sixteenth edge after a pin falls, and
    // stay low while in_ready is held low. Sampled values at edge 17 are
    // those after edge 16.
    if (valid_window) begin
      fall_core_edges++;
      if (fall_core_edges > VALID_LOW_EDGE) begin
        if (px_valid != 2'b00)
          fail($sformatf("pixel valids are %b after core edge %0d of a reset", px_valid, fall_core_edges - 1));
        if (fall_core_edges == VALID_LOW_EDGE + 1)
          engines_in_reset();
        if (!ready_window) begin
          valid_window = 1'b0;
          core_window  = 1'b0;
        end
      end
    end

    // A core reset clears the status at a time that the interface leaves
    // open within the window, so the status checks below that relate
    // outputs to each other wait for the window's end.
    if (initial_reset_done) begin
      // A core reset that takes a frame's first beat with it starts no frame
      if (status_quiet && (sts_busy || sts_frame_done))
        fail($sformatf("sts_busy %b sts_frame_done %b at core edge %0d after core_rst_n fell in %s (%s), with no frame sent since",
                       sts_busy, sts_frame_done, core_cycle - quiet_fall_cycle, sweep_name, sweep_note));

      // Error pulses
      for (int b = 0; b < 4; b++)
        if (sts_error[b]) begin
          error_count[b]++;
          $display("sts_error[%0d] pulse at core cycle %0d", b, core_cycle);
          if (b == 1 && sweep_pulse >= 0)
            fail($sformatf("sts_error[1] pulsed at core cycle %0d, %0d core cycles after core_rst_n rose from %s (%s)",
                           core_cycle, core_cycle - sweep_rise_cycle, sweep_name, sweep_note));
          if (error_count[b] > expected_errors[b])
            fail($sformatf("sts_error[%0d] pulsed %0d times, %0d expected", b, error_count[b], expected_errors[b]));
        end
      if (sts_error[1] && early_end_wait < 0) begin
        time_early_end();
        early_end_wait = 2;
      end

      // Pixel streams
      for (int e = 0; e < ENGINES; e++) begin
        if (!px_ready[e])
          ready_low_cycle[e] = core_cycle;
        if (px_valid[e] && !sts_busy && !core_window)
          fail($sformatf("px%0d_valid is high while sts_busy is low", e));
        if (!px_valid[e] && px_ready[e] && check_group[e] > 0)
          wait_cycles[e]++;
        // A group stays until it transfers, unless its frame ends early
        if (hold_pending[e] && !px_valid[e]) begin
          if (!may_end_early(e))
            fail($sformatf("px%0d_valid fell before its group transferred", e));
          if (drop_wait[e] < 0 && !valid_window) begin
            drop_wait[e]  = 4;
            drop_frame[e] = check_frame[e];
          end
        end
        if (hold_pending[e] && px_valid[e] && px_word[e] != held_word[e])
          fail($sformatf("px%0d group changed before it transferred: %h then %h", e, held_word[e], px_word[e]));
        if (px_valid[e] && px_ready[e]) begin
          check_transfer(e);
          idle_run[e] = 0;
        end
        else
          idle_run[e]++;
        hold_pending[e] = px_valid[e] && !px_ready[e];
        held_word[e]    = px_word[e];
      end

      // Groups of the old frame may still leave shortly after sts_error[1]
      if (early_end_wait == 0)
        end_frames_early();
      if (early_end_wait >= 0)
        early_end_wait--;
      for (int e = 0; e < ENGINES; e++) begin
        if (drop_wait[e] == 0 && check_frame[e] == drop_frame[e])
          fail($sformatf("px%0d_valid fell before its group transferred and the frame went on", e));
        if (drop_wait[e] >= 0)
          drop_wait[e]--;
      end

      // Busy and frame done
      if (sts_busy && !busy_prev) begin
        busy_rises++;
        if (sof_frames.size() == 0)
          fail("sts_busy rose with no frame's first beat sent");
        busy_frame = sof_frames.pop_front();
      end
      if (sts_frame_done && !(busy_prev && !sts_busy))
        fail("sts_frame_done is high in a cycle where sts_busy did not fall");
      if (sts_frame_done) begin
        frames_done++;
        $display("sts_frame_done at core cycle %0d", core_cycle);
      end
      if (!sts_busy && busy_prev && !core_window) begin
        if (!sts_frame_done)
          fail("sts_busy fell with no sts_frame_done");
        fall_check_frame = busy_frame;
        fall_check_wait  = 4;
      end
      busy_prev = sts_busy;

      // An early end may be flagged shortly after busy falls
      if (fall_check_frame >= 0) begin
        if (fall_check_wait == 0) begin
          for (int e = 0; e < ENGINES; e++)
            if (check_frame[e] <= fall_check_frame)
              fail($sformatf("sts_busy fell with engine %0d at group %0d of %0d of frame %0d",
                             e, check_group[e], frame_groups(e, check_frame[e]), check_frame[e]));
          fall_check_frame = -1;
        end
        else
          fall_check_wait--;
      end

      // PPS valid needs a supported PPS since the last core reset
      if (sts_pps_valid && !supported_sof_seen && !core_window)
        fail("sts_pps_valid is high with no supported PPS sent");

      // Frame start held off by frm_enable
      if (enable_gate) begin
        if (sts_busy)
          fail("sts_busy is high while frm_enable holds the next frame");
        if (!sts_pps_valid)
          fail("sts_pps_valid fell while frm_enable held the next frame");
      end
    end
  end

  // ====================================================================
  // Standalone slice driver and checker
  // ====================================================================
  localparam int SLICE_CREDITS = 64;
  localparam int SLICE_QUIET   = 24;

  // Beats wait here as {first, pps, data} and stay on the pins until they
  // transfer
  logic [129:0] slice_queue [$];

  bit     slice_rst_last       = 1'b1;
  bit     slice_rst_before     = 1'b1;
  bit     slice_started        = 1'b0;
  longint slice_cycle          = 0;
  int     slice_fall_edges     = 0;
  bit     slice_held           = 1'b0;
  int     slice_quiet          = 0;

  // Counts since the engine last left reset
  int     slice_data_taken     = 0;
  int     slice_pps_taken      = 0;
  int     slice_outstanding    = 0;
  int     slice_credits        = 0;
  int     slice_excess         = 0;
  int     slice_unsupported    = 0;
  int     slice_frame_ends     = 0;

  // Counts of the whole run
  int     slice_window_edges   = 0;
  int     slice_window_offers  = 0;
  int     slice_release_offers = 0;
  int     slice_entry_taken    = 0;

  // Groups of the frame in progress
  bit     slice_frame_open     = 1'b0;
  int     slice_group          = 0;

  // The engine registers rst_n once more before use, so its registers take
  // the reset from the second edge after rst_n falls up to the first edge
  // after rst_n rises. Outputs sampled at an edge were set at the edge
  // before, so they are checked while rst_n two edges back was low.
  // "Datolite-DSCD design specification", section 4, gives this clearing
  // for px_valid and the pulse outputs. beat_ready is held to the same rule,
  // so that no beat transfers into an engine in reset.
  always @(posedge slice_clk) begin
    bit          cleared;
    bit          live;
    bit          taken;
    logic [95:0] expected;

    slice_cycle++;
    if (!slice_rst_n && slice_rst_last)
      slice_fall_edges = 1;
    else
      slice_fall_edges++;
    cleared = !slice_rst_before;
    live    = slice_rst_last && slice_rst_n;
    taken   = slice_beat_valid && slice_beat_ready;

    // First cycle after rst_n rises. The engine's own reset register is
    // still low in it ("Datolite-DSCD design specification", section 2.3,
    // Reset synchronizers: "The engine registers it once more before use,
    // and an engine therefore leaves or enters reset two cycles after the
    // top decides it"), so an offered beat must stay on the pins.
    if (slice_rst_n && !slice_rst_last && !slice_rst_before && slice_beat_valid) begin
      slice_release_offers++;
      if (slice_beat_ready)
        fail($sformatf("standalone slice took a beat (pps %b) in the first cycle after rst_n rose, while its engine was still in reset",
                       slice_beat_pps));
    end

    // Engine in reset
    if (cleared) begin
      slice_window_edges++;
      if (slice_beat_valid)
        slice_window_offers++;
      if (slice_beat_ready)
        fail($sformatf("standalone slice: beat_ready is high at core edge %0d after rst_n fell (rst_n now %b, beat_valid %b), while the engine is in reset",
                       slice_fall_edges, slice_rst_n, slice_beat_valid));
      if (slice_px_valid)
        fail($sformatf("standalone slice: px_valid is high at core edge %0d after rst_n fell", slice_fall_edges));
      if (slice_credit_return || slice_err_unsupported || slice_err_excess || slice_frame_end)
        fail($sformatf("standalone slice: pulse outputs credit_return %b err_unsupported %b err_excess %b frame_end %b at core edge %0d after rst_n fell",
                       slice_credit_return, slice_err_unsupported, slice_err_excess, slice_frame_end, slice_fall_edges));
      slice_frame_open = 1'b0;
    end

    // Transfers and pulses once the power-up reset has acted. A beat that
    // transfers while rst_n is low, or at the edge where the engine enters
    // reset, is lost with the reset.
    if (slice_started) begin
      if (taken && !live)
        slice_entry_taken++;
      if (taken && live) begin
        if (slice_beat_pps)
          slice_pps_taken++;
        else begin
          slice_data_taken++;
          slice_outstanding++;
        end
      end
      if (!cleared) begin
        if (slice_credit_return) begin
          if (slice_outstanding == 0)
            fail("standalone slice: credit_return pulsed with no data beat outstanding since the engine left reset");
          slice_outstanding--;
          slice_credits++;
        end
        if (slice_err_excess)
          slice_excess++;
        if (slice_err_unsupported)
          slice_unsupported++;
        if (slice_frame_end)
          slice_frame_ends++;
      end

      if (slice_px_valid && slice_px_ready) begin
        if (!slice_frame_open)
          fail($sformatf("standalone slice gave a group with no frame in progress: sof %b eol %b data %h",
                         slice_px_sof, slice_px_eol, slice_px_data));
        if (slice_group == 0 && !slice_pps_ok)
          fail("standalone slice gave its first group with pps_ok low");
        expected = expect_word[0][expect_base[0][0] + slice_group];
        if (slice_px_word[95:94] != expected[95:94] || slice_px_word[89:0] != expected[89:0])
          fail($sformatf("standalone slice group %0d: got sof %b eol %b data %h, expected sof %b eol %b data %h",
                         slice_group, slice_px_sof, slice_px_eol, slice_px_data,
                         expected[95], expected[94], expected[89:0]));
        slice_group++;
        if (slice_group == frame_groups(0, 0))
          slice_frame_open = 1'b0;
      end
    end

    // Counts restart as the engine leaves reset
    if (slice_rst_n && !slice_rst_last) begin
      slice_started     = 1'b1;
      slice_data_taken  = 0;
      slice_pps_taken   = 0;
      slice_outstanding = 0;
      slice_credits     = 0;
      slice_excess      = 0;
      slice_unsupported = 0;
      slice_frame_ends  = 0;
    end

    if (taken || slice_queue.size() > 0 || slice_px_valid || slice_credit_return ||
        slice_err_excess || slice_err_unsupported || slice_frame_end)
      slice_quiet = 0;
    else
      slice_quiet++;
    slice_held       = slice_beat_valid && !slice_beat_ready && !slice_beat_pps && slice_rst_n;
    slice_rst_before = slice_rst_last;
    slice_rst_last   = slice_rst_n;
    if (taken)
      void'(slice_queue.pop_front());

    // Next offer, data beats under the engine's credits
    #(DRIVE_SKEW);
    if (slice_queue.size() > 0 && (slice_queue[0][128] || slice_outstanding < SLICE_CREDITS)) begin
      slice_beat_valid = 1'b1;
      {slice_beat_first, slice_beat_pps, slice_beat_data} = slice_queue[0];
    end
    else begin
      slice_beat_valid = 1'b0;
      slice_beat_pps   = 1'($urandom);
      slice_beat_first = 1'($urandom);
      slice_beat_data  = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ====================================================================
  // Reset pulses during a run
  // ====================================================================
  // Drops a reset pin 0.3 of a link period after a link edge and raises it
  // 0.7 of a link period after one. The reset windows above check
  // in_ready and the pixel valids. With restart at 0 or more the link
  // starts again at that frame, like a link layer reset with the block,
  // else it goes on with the frame that the reset cut short.
  task automatic pulse_reset(input bit core_pin, input int restart, input int low_cycles);
    realtime pin_time;

    // The pin falls while a credit bit, and for a core reset a pixel valid, is high
    for (int attempt = 0; ; attempt++) begin
      if (attempt == 400)
        fail("no credit bit or pixel valid was high in 400 link cycles before the reset");
      pin_instant(1'b1, 0.3);
      if (in_ready != 2'b00 && (!core_pin || px_valid != 2'b00))
        break;
    end

    pin_time = $realtime;
    if (core_pin)
      core_rst_n = 1'b0;
    else
      link_rst_n = 1'b0;
    if (restart >= 0) begin
      restart_pending = 1'b1;
      restart_frame   = restart;
    end
    else
      stale_frame = link_frame;
    $display("%s reset pin fell at %0.3f ns, core cycle %0d, in_ready %b, valid %b",
             core_pin ? "core" : "link", pin_time, core_cycle, in_ready, px_valid);

    // Low for low_cycles core cycles and no less than the interface's
    // minimum of two link cycles
    repeat (low_cycles) @(posedge core_clk);
    pin_instant(1'b1, 0.7);
    while ($realtime - pin_time < 2 * LINK_PERIOD)
      pin_instant(1'b1, 0.7);
    pin_time = $realtime;
    if (core_pin)
      core_rst_n = 1'b1;
    else
      link_rst_n = 1'b1;

    for (int cycles = 0; ready_window || in_ready != 2'b11; cycles++) begin
      if (cycles == 200)
        fail("in_ready did not rise within 200 link cycles of the reset release");
      @(posedge link_clk);
      #(PIN_PROBE);
    end
    $display("%s reset pin rose at %0.3f ns, in_ready rose %0.3f ns later",
             core_pin ? "core" : "link", pin_time, ready_change_time - pin_time);
  endtask

  // ====================================================================
  // Runs
  // ====================================================================
  longint watchdog_limit = 0;

  initial begin
    read_period();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    foreach (prefix_ok[e, f])
      prefix_ok[e][f] = 1'b0;

    case (test_name)
      // Sustained pixel rate, link at full rate (R2)
      "workload":
        case_name = "workload";
      // Back-pressure on px1 only, px0 keeps its rate (R11)
      "ten_bit": begin
        case_name     = "ten_bit";
        ready_mode[1] = READY_RANDOM;
      end
      // Odd group count, clocks per line (R7, R2), then columns of several
      // slices whose every line takes G cycles
      "odd_groups": begin
        case_name   = "odd_groups";
        steady_from = 1;
      end
      // Narrow slice of five groups, cycles per line (R7)
      "narrow":
        case_name = "narrow";
      // Text with many ICH groups, link with gaps (R12)
      "ich_text": begin
        case_name = "ich_text";
        link_gaps = 1'b1;
      end
      // PPS change back to back, frm_enable hold, vsync error (R9)
      "pps_change": begin
        case_name          = "pps_change";
        expected_errors[3] = 1;
      end
      // Frame 0 short by one beat on column 0, bursts for one engine (R9)
      "short_frame": begin
        case_name          = "short_frame";
        burst_beats        = BURST_BEATS;
        expected_errors[1] = 1;
        prefix_ok[0][0]    = 1'b1;
      end
      // Unsupported PPS in frame 0, bursts for one engine, stray beats at
      // the end (R9)
      "unsupported": begin
        case_name          = "unsupported";
        burst_beats        = BURST_BEATS;
        expected_errors[0] = 1;
        expected_errors[2] = 2;
      end
      // Flat and busy columns, px0 held off mid-frame (R11), then a
      // buffered frame with three word requests after one group, whose
      // lines take G cycles (R2)
      "diverse": begin
        case_name   = "diverse";
        steady_from = 1;
      end
      // Link at the stream rate with gaps, each frame's first beat right
      // behind the last beats of the frame before, back-pressure on px1
      // (R1, R7, R9)
      "paced": begin
        case_name     = "paced";
        link_mode     = LINK_PACED;
        link_gaps     = 1'b1;
        sof_behind    = 1'b1;
        ready_mode[1] = READY_RANDOM;
      end
      // Core reset while engine 1 waits on a link gap, the rest of the
      // frame sent after it (R8, R10), then short core resets in the
      // middle of frame 1, each followed by the whole frame, then short
      // core resets that take an idle block's next first beat with them.
      // Beside it, the standalone slice's beat port in and after resets of
      // one, two and more cycles, then a frame.
      "core_reset": begin
        case_name       = "reset_traffic";
        prefix_ok[0][0] = 1'b1;
        prefix_ok[1][0] = 1'b1;
        slice_clock_on  = 1'b1;
      end
      // Link reset alone in the middle of a frame (R10)
      "link_reset": begin
        case_name          = "reset_traffic";
        expected_errors[1] = 1;
        prefix_ok[0][0]    = 1'b1;
        prefix_ok[1][0]    = 1'b1;
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    load_case(case_name, 0);
    frame_count = loaded_frames;
    for (int e = 0; e < ENGINES; e++)
      skip_empty_frames(e);
    expected_frames_done = frame_count;
    expected_busy_rises  = frame_count;

    // The frame that follows each first-beat reset comes into play after
    // the short resets
    if (test_name == "core_reset") begin
      load_case(FIRST_CASE, 1);
      expected_frames_done = frame_count - 1 + SWEEP_PULSES + FIRST_PULSES;
      expected_busy_rises  = frame_count + 2 * SWEEP_PULSES + FIRST_PULSES;
    end

    // Watchdog from the case size, about ten times a passing run
    watchdog_limit = 20000;
    for (int frame = 0; frame < frame_count; frame++)
      for (int e = 0; e < ENGINES; e++)
        watchdog_limit += longint'(3 * meta[frame][M_GROUPS0 + e] +
                                   4 * meta[frame][M_BEATS0 + e] * (link_mode == LINK_PACED ? pace_cycles(frame) : 2));
    if (test_name == "core_reset")
      for (int e = 0; e < ENGINES; e++)
        watchdog_limit += longint'(2 * SWEEP_PULSES * (3 * meta[1][M_GROUPS0 + e] + 8 * meta[1][M_BEATS0 + e]) +
                                   FIRST_PULSES * (100 + 10 * meta[frame_count][M_GROUPS0 + e] +
                                                   20 * meta[frame_count][M_BEATS0 + e]));
    $display("test %s, case %s, %0d frames, core period %0.3f ns, watchdog %0d cycles",
             test_name, case_name, frame_count, core_period, watchdog_limit);

    // Power-on reset of both domains
    pin_instant(1'b1, 0.3);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    if (slice_clock_on)
      fork
        run_slice_reset();
      join_none
    core_wait(24);
    initial_reset_done = 1'b1;
    pin_instant(1'b0, 0.7);
    link_rst_n = 1'b1;
    core_wait(5);
    pin_instant(1'b1, 0.7);
    core_rst_n = 1'b1;

    case (test_name)
      "pps_change":  run_pps_change();
      "diverse":     run_diverse();
      "core_reset":  run_core_reset();
      "link_reset":  run_link_reset();
      "unsupported": run_unsupported();
      default:       wait_frames_checked();
    endcase
    if (slice_clock_on)
      for (int cycles = 0; !slice_done; cycles++) begin
        if (cycles == 20000)
          fail("the standalone slice's sequence did not end within 20000 core cycles of the top's");
        @(posedge core_clk);
      end
    finish_run();
  end

  // Watchdog
  always @(posedge core_clk)
    if (watchdog_limit > 0 && core_cycle >= watchdog_limit)
      fail($sformatf("watchdog after %0d core cycles: engine 0 at frame %0d group %0d, engine 1 at frame %0d group %0d, link at frame %0d",
                     core_cycle, check_frame[0], check_group[0], check_frame[1], check_group[1], link_frame));

  task automatic wait_frames_checked();
    while (check_frame[0] < frame_count || check_frame[1] < frame_count)
      @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------
  // pps_change
  // --------------------------------------------------------------------
  task automatic run_pps_change();
    int half_frame;

    half_frame = frame_groups(0, 0) / 2;

    // Hold frame 1 once frame 0 has started
    while (busy_rises == 0)
      @(posedge core_clk);
    #(DRIVE_SKEW);
    frm_enable = 1'b0;

    // Vsync rise in the middle of frame 0
    while (check_frame[0] == 0 && check_group[0] < half_frame)
      @(posedge core_clk);
    if (!sts_busy)
      fail("frame 0 was not busy at its middle");
    #(DRIVE_SKEW);
    frm_vsync = 1'b1;
    core_wait(4);
    frm_vsync = 1'b0;

    // Frame 0 ends, frame 1 must wait on frm_enable
    while (busy_rises < 1 || sts_busy || check_frame[0] == 0 || check_frame[1] == 0)
      @(posedge core_clk);
    if (link_frame == 0)
      fail("frame 1 was not sent while frm_enable was low");
    core_wait(1);
    enable_gate = 1'b1;
    core_wait(200);
    if (sof_transfers < 2)
      fail("frame 1's first beat was not taken while frm_enable was low");

    // A vsync rise while idle is no error
    frm_vsync = 1'b1;
    core_wait(4);
    frm_vsync = 1'b0;
    core_wait(200);
    if (busy_rises != 1)
      fail("frame 1 started while frm_enable was low");

    enable_gate = 1'b0;
    frm_enable  = 1'b1;
    wait_frames_checked();
  endtask

  // --------------------------------------------------------------------
  // diverse
  // --------------------------------------------------------------------
  longint stall_groups = 0;
  longint stall_cycles = 0;

  task automatic run_diverse();
    longint stall_length;
    longint window_start;
    longint groups_start;

    stall_length = longint'(frame_groups(1, 0)) / 2;
    if (stall_length > 4000)
      stall_length = 4000;

    // Hold px0 off from a quarter of frame 0
    while (check_frame[0] == 0 && check_group[0] < frame_groups(0, 0) / 4)
      @(posedge core_clk);
    if (check_frame[0] != 0 || check_frame[1] != 0)
      fail("frame 0 ended before px0 could be held off");
    #(DRIVE_SKEW);
    ready_mode[0]     = READY_HELD;
    ready_low_seen[0] = 1'b0;
    core_wait(100);

    // Engine 1 must keep its rate while px0 is held
    window_start = core_cycle;
    groups_start = groups_seen[1];
    while (core_cycle < window_start + stall_length && check_frame[1] == 0)
      @(posedge core_clk);
    stall_cycles = ((check_frame[1] == 0) ? core_cycle : last_cycle[1] + 1) - window_start;
    stall_groups = groups_seen[1] - groups_start;
    if (column_sent[0] < meta[0][M_BEATS0] && link_frame == 0 && !ready_low_seen[0])
      fail("in_ready[0] stayed high although px0 was held off");
    #(DRIVE_SKEW);
    ready_mode[0] = READY_HIGH;

    if (stall_cycles < 100)
      fail($sformatf("window with px0 held off is only %0d cycles", stall_cycles));
    $display("FIGURE px1_group_rate_px0_held %0.4f", real'(stall_groups) / real'(stall_cycles));
    if (real'(stall_groups) < 0.95 * real'(stall_cycles))
      fail($sformatf("engine 1 gave %0d groups in %0d cycles while px0 was held off", stall_groups, stall_cycles));
    wait_frames_checked();
  endtask

  // --------------------------------------------------------------------
  // unsupported
  // --------------------------------------------------------------------
  // After the last frame, a beat with an engine number out of range and a
  // beat for an idle engine must each be dropped with sts_error[2].
  task automatic run_unsupported();
    wait_frames_checked();
    while (sts_busy)
      @(posedge core_clk);
    core_wait(20);
    stray_slices.push_back(3);
    stray_slices.push_back(1);
    for (int cycles = 0; stray_sent < 2; cycles++) begin
      if (cycles == 200)
        fail("stray beats were not taken within 200 link cycles");
      @(posedge link_clk);
    end
    for (int cycles = 0; in_ready != 2'b11; cycles++) begin
      if (cycles == 200)
        fail("in_ready did not return after the stray beats were dropped");
      @(posedge link_clk);
    end
    core_wait(50);
  endtask

  // --------------------------------------------------------------------
  // core_reset and link_reset
  // --------------------------------------------------------------------
  task automatic run_core_reset();
    // Cut column 1 at a quarter and let engine 1 run dry
    while (column_sent[1] < meta[0][M_BEATS0 + 1] / 4 && link_frame == 0)
      @(posedge link_clk);
    column_hold[1] = 1'b1;
    while (idle_run[1] < 200 && check_frame[1] == 0)
      @(posedge core_clk);
    if (check_frame[1] != 0 || check_frame[0] != 0)
      fail("frame 0 ended before engine 1 stalled on the link gap");

    // Engine 0 held off so that its valid is high at the pin
    #(DRIVE_SKEW);
    ready_mode[0] = READY_HELD;
    core_wait(20);
    if (!px0_valid)
      fail("px0_valid is low with px0 held off in frame 0");

    pulse_reset(1'b1, -1, 20);
    column_hold[1] = 1'b0;
    ready_mode[0]  = READY_HIGH;

    // The rest of frame 0 is dropped, then frame 1 must be taken
    for (int cycles = 0; link_frame == 0; cycles++) begin
      if (cycles == 5000)
        fail($sformatf("the rest of frame 0 was not taken in 5000 link cycles after the core reset (%0d/%0d beats left, in_ready %b)",
                       beats_left(0), beats_left(1), in_ready));
      @(posedge link_clk);
    end
    for (int cycles = 0; pps_sent < PPS_BEATS && link_frame == 1; cycles++) begin
      if (cycles == 1000)
        fail($sformatf("frame 1's PPS was not taken in 1000 link cycles after the dropped beats (in_ready %b)", in_ready));
      @(posedge link_clk);
    end
    if (stale_beats == 0 || window_offers == 0)
      fail($sformatf("%0d beats of frame 0 were sent after the core reset, %0d link cycles with a beat waiting in it",
                     stale_beats, window_offers));
    $display("%0d beats of frame 0 sent after the core reset, a data beat on the pins in %0d link cycles of the reset window",
             stale_beats, window_offers);
    wait_frames_checked();
    run_core_sweep();
    run_first_beat_sweep();
  endtask

  // --------------------------------------------------------------------
  // Short core resets in core_reset
  // --------------------------------------------------------------------
  function automatic real cycle_phase(input realtime instant, input realtime rise, input real period);
    real turns;

    turns = (instant - rise) / period;
    return turns - $floor(turns);
  endfunction

  function automatic bit edge_clear(input realtime instant);
    real core_phase;
    real link_phase;

    core_phase = cycle_phase(instant, core_rise_time, core_period);
    link_phase = cycle_phase(instant, link_rise_time, LINK_PERIOD);
    return core_phase * core_period >= CLEAR_NS && (1.0 - core_phase) * core_period >= CLEAR_NS &&
           link_phase * LINK_PERIOD >= CLEAR_NS && (1.0 - link_phase) * LINK_PERIOD >= CLEAR_NS;
  endfunction

  // Frame 1 is sent again for every pulse, and a pulse of core_rst_n
  // alone cuts it when both engines are giving groups. The pulses sweep
  // the low time, the delay after a link edge and the phase of the fall
  // against core_clk. The link then sends frame 1 in full, which must
  // decode with no sts_error[1] pulse.
  task automatic run_core_sweep();
    int      cut;
    real     low;
    real     offset;
    real     core_phase;
    realtime fall_time;

    for (int pulse = 0; pulse < SWEEP_PULSES; pulse++) begin
      while (sts_busy)
        @(posedge core_clk);
      core_wait(8);
      for (int e = 0; e < ENGINES; e++) begin
        check_frame[e]  = 1;
        check_group[e]  = 0;
        prefix_ok[e][1] = 1'b1;
      end
      restart_frame   = 1;
      restart_request = 1'b1;

      // From an eighth to a half of the frame
      cut = frame_groups(0, 1) / 8 + (pulse % 4) * frame_groups(0, 1) / 8;
      for (int cycles = 0; check_group[0] < cut || check_group[1] < cut; cycles++) begin
        if (cycles == 20000 || check_frame[0] != 1 || check_frame[1] != 1)
          fail($sformatf("frame 1 did not reach group %0d on both engines before short reset %0d", cut, pulse));
        @(posedge core_clk);
      end

      low    = SWEEP_LOW_MIN + (SWEEP_LOW_MAX - SWEEP_LOW_MIN) * real'(pulse % 5) / 4.0;
      offset = 0.03 + 1.5 * real'((pulse * 7) % SWEEP_PULSES) / real'(SWEEP_PULSES);
      for (int edges = 0; ; edges++) begin
        if (edges == 2000)
          fail($sformatf("no instant for short reset %0d in 2000 link cycles", pulse));
        @(posedge link_clk);
        #(PIN_PROBE);
        if (check_frame[0] != 1 || check_frame[1] != 1)
          fail($sformatf("frame 1 ended before short reset %0d found its instant", pulse));
        fall_time  = $realtime - PIN_PROBE + offset;
        core_phase = cycle_phase(fall_time, core_rise_time, core_period);
        if (px_valid == 2'b11 && px_ready == 2'b11 && in_ready != 2'b00 &&
            core_phase >= real'(pulse) / real'(SWEEP_PULSES) && core_phase < real'(pulse + 1) / real'(SWEEP_PULSES) &&
            edge_clear(fall_time) && edge_clear(fall_time + low))
          break;
      end

      #(offset - PIN_PROBE);
      sweep_note = $sformatf("low %0.3f ns, fell %0.3f ns after a link_clk edge and %0.3f ns after a core_clk edge, rose %0.3f ns after a link_clk edge and %0.3f ns after a core_clk edge",
                             low, offset, core_phase * core_period,
                             cycle_phase(fall_time + low, link_rise_time, LINK_PERIOD) * LINK_PERIOD,
                             cycle_phase(fall_time + low, core_rise_time, core_period) * core_period);
      rewind_frame    = 1;
      restart_pending = 1'b1;
      restart_frame   = 1;
      sweep_pulse     = pulse;
      sweep_name      = $sformatf("short reset %0d", pulse);
      core_rst_n      = 1'b0;
      $display("short reset %0d at %0.3f ns, groups %0d and %0d of frame 1 checked, %s",
               pulse, $realtime, check_group[0], check_group[1], sweep_note);
      #(low);
      core_rst_n       = 1'b1;
      sweep_rise_cycle = core_cycle;

      for (int cycles = 0; ready_window || valid_window; cycles++) begin
        if (cycles == 200)
          fail($sformatf("the reset window of short reset %0d did not end within 200 link cycles", pulse));
        @(posedge link_clk);
        #(PIN_PROBE);
      end
      rewind_frame = -1;
      for (int e = 0; e < ENGINES; e++)
        prefix_ok[e][1] = 1'b0;
      wait_frames_checked();
    end
    $display("%0d short core resets, each followed by frame 1 in full", SWEEP_PULSES);
  endtask

  // --------------------------------------------------------------------
  // First-beat resets in core_reset
  // --------------------------------------------------------------------
  // Nearest low time to the one asked for, within the sweep's range, whose
  // rise keeps clear of both clocks' edges, or -1
  function automatic real clear_low(input realtime fall_time, input real low);
    real nudged;

    for (int step = 0; step < 16; step++) begin
      nudged = low + ((step % 2 == 0) ? 1.0 : -1.0) * real'((step + 1) / 2) * CLEAR_NS;
      if (nudged >= FIRST_LOW_MIN && nudged <= FIRST_LOW_MAX && edge_clear(fall_time + nudged))
        return nudged;
    end
    return -1.0;
  endfunction

  // The link starts the extra frame with the block idle, and core_rst_n
  // falls within the two link cycles before the frame's first beat
  // transfers. The beat is lost with the reset, so sts_busy and
  // sts_frame_done must stay low until the link offers the frame's first
  // beat again. The frame then goes out in full and must decode with its
  // own busy rise and frame done pulse.
  task automatic run_first_beat_sweep();
    int      frame;
    int      lead_step;
    int      phase_step;
    int      edge_number;
    int      transfers;
    int      rises;
    int      frames_ended;
    int      taken_at [2];
    real     lead;
    real     low;
    real     phase_floor;
    real     core_phase;
    realtime transfer_time;
    realtime fall_time;
    real     rise_low;

    frame       = frame_count;
    frame_count = loaded_frames;
    taken_at    = '{0, 0};
    for (int pulse = 0; pulse < FIRST_PULSES; pulse++) begin
      // Idle, with every credit back
      for (int cycles = 0; sts_busy || in_ready != 2'b11 || ready_window || valid_window; cycles++) begin
        if (cycles == 2000)
          fail($sformatf("the block was not idle with every credit back 2000 core cycles before first-beat reset %0d", pulse));
        @(posedge core_clk);
      end
      core_wait(4);
      for (int e = 0; e < ENGINES; e++) begin
        check_frame[e] = frame;
        check_group[e] = 0;
      end

      lead_step   = pulse % FIRST_LEADS;
      phase_step  = pulse / FIRST_LEADS;
      lead        = CLEAR_NS + (2.0 * LINK_PERIOD - 2.0 * CLEAR_NS) * (real'(lead_step) + 0.5) / real'(FIRST_LEADS);
      low         = FIRST_LOW_MIN + (FIRST_LOW_MAX - FIRST_LOW_MIN) * real'((pulse * 3) % 7) / 6.0;
      phase_floor = real'(phase_step) / real'(FIRST_PHASES);

      // The beat goes on the pins at the link edge after the one found
      // here and transfers at the next, two link cycles on
      for (int edges = 0; ; edges++) begin
        if (edges == 2000)
          fail($sformatf("no instant for first-beat reset %0d in 2000 link cycles", pulse));
        @(posedge link_clk);
        #(PIN_PROBE);
        transfer_time = link_rise_time + 2.0 * LINK_PERIOD;
        fall_time     = transfer_time - lead;
        core_phase    = cycle_phase(fall_time, core_rise_time, core_period);
        if (core_phase >= phase_floor && core_phase < phase_floor + 1.0 / real'(FIRST_PHASES) && edge_clear(fall_time)) begin
          rise_low = clear_low(fall_time, low);
          if (rise_low > 0.0)
            break;
        end
      end
      low = rise_low;

      edge_number  = (lead < LINK_PERIOD) ? 1 : 2;
      sweep_pulse  = pulse;
      sweep_name   = $sformatf("first-beat reset %0d", pulse);
      sweep_note   = $sformatf("fell at %0.3f ns, %0.3f ns before link edge %0d of the reset at which the first beat transfers and %0.3f ns after a core_clk edge, low %0.3f ns",
                               fall_time, lead, edge_number, core_phase * core_period, low);
      transfers    = sof_transfers;
      rises        = busy_rises;
      frames_ended = frames_done;
      restart_frame   = frame;
      restart_pending = 1'b1;

      fork
        begin
          #(fall_time - $realtime);
          core_rst_n       = 1'b0;
          status_quiet     = 1'b1;
          quiet_fall_cycle = core_cycle;
          #(low);
          core_rst_n       = 1'b1;
          sweep_rise_cycle = core_cycle;
        end
        begin
          @(posedge link_clk);
          #(PIN_PROBE);
          restart_request = 1'b1;
          @(posedge link_clk);
          #(PIN_PROBE);
          if (!ready_window || sof_transfers != transfers + 1)
            fail($sformatf("the first beat did not transfer at link edge %0d of %s (%s)", edge_number, sweep_name, sweep_note));
        end
      join
      taken_at[edge_number - 1]++;

      // The frame in full, once the link has offered its first beat again
      for (int cycles = 0; ready_window || valid_window; cycles++) begin
        if (cycles == 200)
          fail($sformatf("the reset window of %s did not end within 200 link cycles", sweep_name));
        @(posedge link_clk);
        #(PIN_PROBE);
      end
      wait_frames_checked();
      for (int cycles = 0; sts_busy; cycles++) begin
        if (cycles == 2000)
          fail($sformatf("sts_busy stayed high 2000 core cycles after the frame that followed %s", sweep_name));
        @(posedge core_clk);
      end
      core_wait(2);
      if (busy_rises != rises + 1 || frames_done != frames_ended + 1)
        fail($sformatf("sts_busy rose %0d times and sts_frame_done pulsed %0d times from %s (%s) to the end of the frame sent after it, once each expected",
                       busy_rises - rises, frames_done - frames_ended, sweep_name, sweep_note));
    end
    $display("%0d first-beat core resets, the beat taken at link edge 1 of the reset in %0d and at edge 2 in %0d, each followed by frame %0d in full",
             FIRST_PULSES, taken_at[0], taken_at[1], frame);
  endtask

  task automatic run_link_reset();
    while (check_frame[0] == 0 && check_group[0] < frame_groups(0, 0) / 3)
      @(posedge core_clk);
    if (check_frame[0] != 0 || check_frame[1] != 0)
      fail("frame 0 ended before the link reset");
    pulse_reset(1'b0, 1, 12);
    wait_frames_checked();

    // A pulse little longer than the minimum of two link cycles, while idle,
    // must go through the whole reset like a long one
    while (sts_busy)
      @(posedge core_clk);
    core_wait(20);
    pulse_reset(1'b0, -1, 1);
    core_wait(50);
  endtask

  // --------------------------------------------------------------------
  // Standalone slice, beside core_reset
  // --------------------------------------------------------------------
  // Groups of frame 0 that leave the standalone slice before the long reset
  localparam int SLICE_CUT_GROUPS = 16;
  localparam int SLICE_CUT_BEATS  = 8;

  task automatic slice_wait(input int cycles);
    repeat (cycles) @(posedge slice_clk);
    // Ahead of the beat driver, which moves the pins at DRIVE_SKEW
    #(DRIVE_SKEW / 2);
  endtask

  task automatic slice_push_frame();
    for (int beat = 0; beat < PPS_BEATS; beat++)
      slice_queue.push_back({beat == 0, 1'b1, pps_beat[0][beat]});
    for (int beat = 0; beat < meta[0][M_BEATS0]; beat++)
      slice_queue.push_back({2'b00, column_beat[0][column_base[0][0] + beat]});
  endtask

  task automatic slice_push_data(input int count);
    for (int beat = 0; beat < count; beat++)
      slice_queue.push_back({2'b00, column_beat[0][column_base[0][0] + beat % meta[0][M_BEATS0]]});
  endtask

  // Waits until every beat has transferred and the engine has been quiet
  // for SLICE_QUIET cycles
  task automatic slice_settle(input string phase);
    for (int cycles = 0; slice_quiet < SLICE_QUIET; cycles++) begin
      if (cycles == 5000)
        fail($sformatf("standalone slice did not settle %s: %0d beats left to offer, beat_ready %b, px_valid %b",
                       phase, slice_queue.size(), slice_beat_ready, slice_px_valid));
      slice_wait(1);
    end
  endtask

  // Drops rst_n for low_cycles cycles, just after an edge at which an
  // offered data beat stayed on the pins, so that a beat is offered
  // throughout the reset
  task automatic slice_pulse_reset(input string name, input int low_cycles);
    int offers;
    int edges;
    int entry;

    for (int cycles = 0; ; cycles++) begin
      if (cycles == 2000)
        fail($sformatf("no data beat waited on the standalone slice's pins before its %s reset", name));
      slice_wait(1);
      if (slice_held)
        break;
    end
    offers = slice_window_offers;
    edges  = slice_window_edges;
    entry  = slice_entry_taken;
    $display("standalone slice %s reset at its core cycle %0d, %0d groups checked, px_valid %b, %0d beats left to offer",
             name, slice_cycle, slice_group, slice_px_valid, slice_queue.size());
    slice_rst_n = 1'b0;
    slice_wait(low_cycles);
    slice_rst_n = 1'b1;
    slice_wait(2);
    if (slice_window_offers == offers)
      fail($sformatf("no beat was offered to the standalone slice while its %s reset held the engine", name));
    $display("standalone slice %s reset: rst_n low %0d cycles, outputs checked at %0d edges with a beat offered at %0d, %0d beats taken at the first two edges after rst_n fell and lost",
             name, low_cycles, slice_window_edges - edges, slice_window_offers - offers, slice_entry_taken - entry);
  endtask

  // A data beat for an engine with no frame in progress is dropped, its
  // credit returned and err_excess pulsed ("Datolite-DSCD design
  // specification", section 3.3)
  task automatic slice_check_dropped(input string name);
    slice_settle({"after the ", name, " reset"});
    if (slice_data_taken == 0)
      fail($sformatf("no data beat transferred into the standalone slice after its %s reset", name));
    if (slice_pps_taken != 0 || slice_credits != slice_data_taken || slice_excess != slice_data_taken ||
        slice_unsupported != 0 || slice_frame_ends != 0)
      fail($sformatf("standalone slice after its %s reset: %0d data beats and %0d PPS beats taken, %0d credits, %0d err_excess, %0d err_unsupported and %0d frame_end pulses",
                     name, slice_data_taken, slice_pps_taken, slice_credits, slice_excess, slice_unsupported, slice_frame_ends));
    if (slice_frame_active)
      fail($sformatf("standalone slice has frame_active high after its %s reset with only data beats sent", name));
    $display("standalone slice after the %s reset: %0d data beats dropped, each with a credit and an err_excess pulse",
             name, slice_data_taken);
  endtask

  // The top stays in reset. The standalone slice, out of its power-up
  // reset, is reset in the middle of a frame, then twice in a run of
  // dropped beats, and last with the next frame's first beat waiting, which
  // it must then decode.
  task automatic run_slice_reset();
    int     groups;
    int     releases;
    longint rise_cycle;

    groups = frame_groups(0, 0);
    if (groups < SLICE_CUT_GROUPS * 2)
      fail($sformatf("case %s gives engine 0 only %0d groups", case_name, groups));

    // Power-up reset, nothing offered
    slice_wait(20);
    slice_rst_n = 1'b1;
    slice_wait(4);

    // Long reset in the middle of frame 0
    slice_group      = 0;
    slice_frame_open = 1'b1;
    slice_push_frame();
    for (int cycles = 0; slice_group < SLICE_CUT_GROUPS; cycles++) begin
      if (cycles == 4000 || slice_queue.size() < SLICE_CUT_BEATS)
        fail($sformatf("standalone slice gave %0d groups of frame 0 in %0d cycles, with %0d beats left to offer",
                       slice_group, cycles, slice_queue.size()));
      slice_wait(1);
    end
    releases = slice_release_offers;
    slice_pulse_reset("long", 12);
    if (slice_release_offers == releases)
      fail("no beat was offered in the first cycle after the long reset");
    slice_check_dropped("long");

    // One and two cycles among dropped beats
    slice_push_data(16);
    slice_pulse_reset("one-cycle", 1);
    slice_check_dropped("one-cycle");
    releases = slice_release_offers;
    slice_push_data(16);
    slice_pulse_reset("two-cycle", 2);
    if (slice_release_offers == releases)
      fail("no beat was offered in the first cycle after the two-cycle reset");
    slice_check_dropped("two-cycle");

    // Frame 0 again, its first beat offered from inside the reset
    releases    = slice_release_offers;
    slice_rst_n = 1'b0;
    slice_wait(3);
    slice_push_frame();
    slice_wait(3);
    slice_rst_n = 1'b1;
    rise_cycle  = slice_cycle;
    for (int cycles = 0; slice_pps_taken == 0; cycles++) begin
      if (cycles == 32)
        fail("standalone slice did not take the frame's first beat within 32 cycles after rst_n rose");
      slice_wait(1);
    end
    if (slice_release_offers == releases)
      fail("the frame's first beat was not offered in the first cycle after rst_n rose");
    $display("standalone slice took the frame's first beat at core edge %0d after rst_n rose", slice_cycle - rise_cycle);
    slice_group      = 0;
    slice_frame_open = 1'b1;
    for (int cycles = 0; slice_group < groups; cycles++) begin
      if (cycles == 20 * groups + 2000)
        fail($sformatf("standalone slice gave %0d of %0d groups of frame 0 after its resets, %0d beats left to offer",
                       slice_group, groups, slice_queue.size()));
      slice_wait(1);
    end
    slice_settle("after frame 0");

    if (slice_data_taken != meta[0][M_BEATS0] || slice_pps_taken != PPS_BEATS)
      fail($sformatf("standalone slice took %0d data and %0d PPS beats of frame 0, %0d and %0d sent",
                     slice_data_taken, slice_pps_taken, meta[0][M_BEATS0], PPS_BEATS));
    if (slice_credits != slice_data_taken)
      fail($sformatf("standalone slice returned %0d credits for %0d data beats", slice_credits, slice_data_taken));
    if (slice_excess != 0 || slice_unsupported != 0 || slice_frame_ends != 1)
      fail($sformatf("standalone slice pulsed err_excess %0d, err_unsupported %0d and frame_end %0d times in frame 0",
                     slice_excess, slice_unsupported, slice_frame_ends));
    if (slice_frame_active)
      fail("standalone slice has frame_active high after frame 0");
    $display("standalone slice: %0d groups of frame 0 after its resets, %0d core cycles, %0.1f ns simulated",
             slice_group, slice_cycle, $realtime);
    slice_done = 1'b1;
  endtask

  // --------------------------------------------------------------------
  // End of a run
  // --------------------------------------------------------------------
  task automatic finish_run();
    longint span;
    int     idle;

    // Let the last frame end and any stray output show
    idle = 0;
    while (sts_busy && idle < 1000) begin
      @(posedge core_clk);
      idle++;
    end
    core_wait(64);

    if (!link_done)
      fail($sformatf("link stopped at frame %0d with %0d PPS and %0d/%0d data beats sent",
                     link_frame, pps_sent, column_sent[0], column_sent[1]));
    if (sts_busy)
      fail("sts_busy is still high after the last frame");
    for (int b = 0; b < 4; b++)
      if (error_count[b] != expected_errors[b])
        fail($sformatf("sts_error[%0d] pulsed %0d times, %0d expected", b, error_count[b], expected_errors[b]));
    if (frames_done != expected_frames_done)
      fail($sformatf("sts_frame_done pulsed %0d times, %0d expected", frames_done, expected_frames_done));
    if (busy_rises != expected_busy_rises)
      fail($sformatf("sts_busy rose %0d times, %0d expected for %0d frames", busy_rises, expected_busy_rises, frame_count));

    // Every line of the steady frames timed
    for (int e = 0; e < ENGINES; e++) begin
      int lines;

      lines = 0;
      for (int frame = 0; frame < frame_count; frame++)
        if (steady_frame(frame))
          lines += frame_groups(e, frame) / groups_per_line(frame);
      if (steady_lines[e] != lines)
        fail($sformatf("engine %0d timed %0d of the %0d lines of its steady frames", e, steady_lines[e], lines));
      if (lines > 0)
        $display("engine %0d: %0d lines of steady frames, each at one group a cycle", e, lines);
    end

    // Figures of the run
    case (test_name)
      "workload": begin
        span = ((last_cycle[0] > last_cycle[1]) ? last_cycle[0] : last_cycle[1]) -
               ((first_cycle[0] < first_cycle[1]) ? first_cycle[0] : first_cycle[1]) + 1;
        $display("FIGURE cycles %0d", span);
        $display("FIGURE pixel_rate_gps %0.4f", real'(pixels_out) / (real'(span) * core_period));
        if (line_intervals == 0)
          fail("no line interval was measured");
        if (line_cycles_sum > line_intervals * groups_per_line(0))
          fail($sformatf("%0.3f clocks per line for %0d groups",
                         real'(line_cycles_sum) / real'(line_intervals), groups_per_line(0)));
      end
      "ten_bit": begin
        span = last_cycle[0] - first_cycle[0] + 1;
        $display("FIGURE px0_group_rate %0.4f", real'(groups_seen[0]) / real'(span));
        if (real'(groups_seen[0]) < 0.95 * real'(span))
          fail($sformatf("px0 gave %0d groups in %0d cycles under px1 back-pressure", groups_seen[0], span));
      end
      "odd_groups": begin
        if (line_intervals == 0)
          fail("no line interval was measured");
        $display("FIGURE clocks_per_line %0.3f", real'(line_cycles_sum) / real'(line_intervals));
        if (line_cycles_sum > line_intervals * groups_per_line(0))
          fail($sformatf("%0.3f clocks per line for %0d groups",
                         real'(line_cycles_sum) / real'(line_intervals), groups_per_line(0)));
      end
      "paced": begin
        $display("FIGURE credit_wait_max_ns %0.3f", credit_wait_max);
        $display("FIGURE sof_after_last_beat_link_cycles %0d", sof_wait_max);
        $display("FIGURE px0_wait_cycles %0d", wait_cycles[0]);
        $display("FIGURE px1_wait_cycles %0d", wait_cycles[1]);
        if (sof_wait_max == 0)
          fail("no frame's first beat followed another frame's last beat");
      end
      "narrow":
        for (int e = 0; e < ENGINES; e++) begin
          if (lines_timed[e] == 0 || short_timed[e] == 0)
            fail($sformatf("engine %0d timed %0d lines of five groups and %0d shorter ones",
                           e, lines_timed[e], short_timed[e]));
          $display("FIGURE px%0d_narrow_line_extra %0d", e, line_extra[e]);
          $display("FIGURE px%0d_short_line_extra %0d", e, short_extra[e]);
          if (line_extra[e] > NARROW_LINE_EXTRA)
            fail($sformatf("engine %0d took %0d cycles more than the %0d groups of a line",
                           e, line_extra[e], NARROW_LINE_GROUPS));
        end
      default: ;
    endcase
    if (test_name == "short_frame") begin
      $display("%0d early ends timed", early_ends_timed);
      if (early_ends_timed != expected_errors[1])
        fail($sformatf("%0d of %0d early ends were timed", early_ends_timed, expected_errors[1]));
    end
    if (burst_beats > 0) begin
      $display("FIGURE bursts %0d", bursts_done);
      $display("FIGURE burst_room_waits %0d", burst_room_waits);
      if (bursts_done == 0)
        fail($sformatf("no run of %0d beats for one engine was sent", burst_beats));
    end

    $display("engine 0: %0d groups, engine 1: %0d groups, %0d pixels, %0d core cycles",
             groups_seen[0], groups_seen[1], pixels_out, core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
