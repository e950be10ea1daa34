// ----------------------------------------------------------------------
// tb_top.sv
// Unit bench of the top level around engine stand-ins
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top;
  import dscd_pkg::*;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------
  string test;
  int    seed;
  int    link_ps;
  int    core_ps;
  int    jitter_pct;
  int    frame_count;
  int    gap_pct;
  int    px_ready_pct;
  int    max_beats;
  int    timeout_us;
  int    pps_split_ok;
  int    alternate;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------
  logic                   core_clk   = 1'b0;
  logic                   link_clk   = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   link_rst_n = 1'b0;
  logic [BEAT_BITS-1:0]   in_data    = '0;
  logic                   in_valid   = 1'b0;
  logic                   in_sof     = 1'b0;
  logic [1:0]             in_slice   = 2'd0;
  logic [SLICES-1:0]      in_ready;
  logic [GROUP_BITS-1:0]  px_data [SLICES];
  logic [SLICES-1:0]      px_valid;
  logic [SLICES-1:0]      px_sof;
  logic [SLICES-1:0]      px_eol;
  logic [SLICES-1:0]      px_ready   = '1;
  logic                   frm_vsync  = 1'b0;
  logic                   frm_enable = 1'b1;
  logic                   sts_pps_valid;
  logic                   sts_busy;
  logic                   sts_frame_done;
  logic [3:0]             sts_error;
  logic                   scan_en    = 1'b0;
  logic                   test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in    = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .px0_data       (px_data[0]),
    .px0_valid      (px_valid[0]),
    .px0_sof        (px_sof[0]),
    .px0_eol        (px_eol[0]),
    .px0_ready      (px_ready[0]),
    .px1_data       (px_data[1]),
    .px1_valid      (px_valid[1]),
    .px1_sof        (px_sof[1]),
    .px1_eol        (px_eol[1]),
    .px1_ready      (px_ready[1]),
    .frm_vsync      (frm_vsync),
    .frm_enable     (frm_enable),
    .sts_pps_valid  (sts_pps_valid),
    .sts_busy       (sts_busy),
    .sts_frame_done (sts_frame_done),
    .sts_error      (sts_error),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Result bookkeeping
  // ----------------------------------------------------------------------
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $display("%0t ERROR: %s", $time, message);
  endtask

  function automatic logic [31:0] mix(int a, int b, int c);
    logic [31:0] h;
    h = 32'h9e3779b9 ^ (a * 32'h85ebca6b) ^ (b * 32'hc2b2ae35) ^ (c * 32'h27d4eb2f);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    return h ^ (h >> 12);
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  function automatic int jittered(int half_ps);
    int spread;
    spread = half_ps * jitter_pct / 100;
    if (spread == 0) return half_ps;
    return half_ps - spread + int'($urandom_range(2 * spread));
  endfunction

  initial begin : settings
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("link_ps=%d", link_ps)) link_ps = 1600;
    if (!$value$plusargs("core_ps=%d", core_ps)) core_ps = 1176;
    if (!$value$plusargs("jitter_pct=%d", jitter_pct)) jitter_pct = 0;
    if (!$value$plusargs("frames=%d", frame_count)) frame_count = 10;
    if (!$value$plusargs("gap_pct=%d", gap_pct)) gap_pct = 10;
    if (!$value$plusargs("px_ready_pct=%d", px_ready_pct)) px_ready_pct = 100;
    if (!$value$plusargs("max_beats=%d", max_beats)) max_beats = 150;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 400;
    if (!$value$plusargs("pps_split_ok=%d", pps_split_ok)) pps_split_ok = 0;
    if (!$value$plusargs("alternate=%d", alternate)) alternate = 0;
    void'($urandom(seed));
  end

  task automatic wait_ps(int delay_ps);
    real delay_ns;
    delay_ns = real'(delay_ps) / 1000.0;
    #(delay_ns);
  endtask

  initial begin : link_clock
    #1ps;
    wait_ps(int'($urandom_range(link_ps)));
    forever begin
      wait_ps(jittered(link_ps / 2));
      link_clk = !link_clk;
    end
  end

  initial begin : core_clock
    #1ps;
    wait_ps(int'($urandom_range(core_ps)));
    forever begin
      wait_ps(jittered(core_ps / 2));
      core_clk = !core_clk;
    end
  end

  // ----------------------------------------------------------------------
  // Frame plan
  // ----------------------------------------------------------------------
  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic                 sof;
    logic [1:0]           slice;
    logic                 pps;
    int                   pause;
  } beat_t;

  typedef struct {
    int need [SLICES];
    int groups;
    bit unsupported;
    int short_engine;
  } frame_t;

  beat_t  plan [$];
  frame_t frames [int];
  int     next_frame_id = 1;
  int     junk_planned;
  int     excess_planned;
  int     short_planned;
  int     unsupported_planned;
  int     short_for [SLICES];

  function automatic beat_t make_pps(int frame, int k, frame_t f);
    beat_t b;
    b.data = '0;
    b.data[127:112] = 16'h5050;
    b.data[111:104] = 8'(k);
    b.data[95:64]   = 32'(frame);
    if (k == 0) begin
      b.data[63:48] = 16'(f.need[0]);
      b.data[47:32] = 16'(f.need[1]);
      b.data[31:16] = 16'(f.groups);
      b.data[0]     = f.unsupported;
    end else begin
      b.data[31:0]  = mix(frame, k, 7);
    end
    b.sof   = (k == 0);
    b.slice = 2'($urandom_range(3));
    b.pps   = 1'b1;
    b.pause = 0;
    return b;
  endfunction

  function automatic beat_t make_data(int engine, int frame, int number);
    beat_t b;
    b.data = '0;
    b.data[127:112] = 16'hDA7A;
    b.data[111:110] = 2'(engine);
    b.data[95:64]   = 32'(frame);
    b.data[63:32]   = 32'(number);
    b.data[31:0]    = mix(engine, frame, number);
    b.sof   = 1'b0;
    b.slice = 2'(engine);
    b.pps   = 1'b0;
    b.pause = 0;
    return b;
  endfunction

  function automatic beat_t make_junk();
    beat_t b;
    b.data = {16'hBAAD, 112'($urandom())};
    b.sof   = 1'b0;
    b.slice = 2'($urandom_range(SLICES, 3));
    b.pps   = 1'b0;
    b.pause = 0;
    return b;
  endfunction

  // send[e] beats go out for engine e, which expects need[e]
  task automatic plan_frame(frame_t f, int send0, int send1, int junk, int pause_at);
    int frame;
    int sent [SLICES];
    int left [SLICES];
    int total;
    frame = next_frame_id++;
    frames[frame] = f;
    for (int k = 0; k < 8; k++) plan.push_back(make_pps(frame, k, f));
    sent[0] = 0;
    sent[1] = 0;
    left[0] = send0;
    left[1] = send1;
    total = 0;
    while (left[0] + left[1] + junk > 0) begin
      int pick;
      pick = int'($urandom_range(left[0] + left[1] + junk - 1));
      // alternate engines while both have beats left
      if (alternate != 0 && left[0] > 0 && left[1] > 0) pick = (total % 2 == 0) ? 0 : left[0];
      if (pick < left[0]) begin
        plan.push_back(make_data(0, frame, sent[0]++));
        left[0]--;
      end else if (pick < left[0] + left[1]) begin
        plan.push_back(make_data(1, frame, sent[1]++));
        left[1]--;
      end else begin
        plan.push_back(make_junk());
        junk--;
      end
      total++;
      if (total == pause_at) plan[plan.size() - 1].pause = 400;
    end
  endtask

  task automatic plan_random_frame(int kind);
    frame_t f;
    int send0;
    int send1;
    f.need[0] = int'($urandom_range(max_beats, 1));
    f.need[1] = int'($urandom_range(max_beats, 1));
    f.groups  = int'($urandom_range(24, 1));
    f.unsupported = 1'b0;
    f.short_engine = -1;
    send0 = f.need[0];
    send1 = f.need[1];
    case (kind)
      1: begin
        // short frame for one engine
        f.short_engine = int'($urandom_range(1));
        if (f.short_engine == 0) send0 = f.need[0] - int'($urandom_range(f.need[0], 1));
        else send1 = f.need[1] - int'($urandom_range(f.need[1], 1));
        short_planned++;
        short_for[f.short_engine]++;
      end
      2: begin
        f.unsupported = 1'b1;
        unsupported_planned++;
      end
      3: begin
        int extra;
        extra = int'($urandom_range(4, 1));
        send0 += extra;
        excess_planned += extra;
      end
      default: ;
    endcase
    plan_frame(f, send0, send1, (kind == 4) ? int'($urandom_range(6, 1)) : 0,
               (kind == 5) ? (send0 + send1) / 2 : -1);
  endtask

  // ----------------------------------------------------------------------
  // Link driver
  // ----------------------------------------------------------------------
  beat_t current;
  bit    offering = 1'b0;
  int    pause_left = 0;
  int    sent_to [SLICES];
  int    junk_sent = 0;
  int    link_waits = 0;
  int    link_edges = 0;
  int    first_transfer_edge = -1;
  int    last_transfer_edge = -1;
  int    link_transfers = 0;
  bit    link_hold = 1'b0;
  bit    restart_plan = 1'b0;

  function automatic bit accepts(beat_t b);
    if (b.pps || b.slice >= 2'(SLICES)) return &in_ready;
    return in_ready[b.slice];
  endfunction

  always @(posedge link_clk) begin : link_driver
    if (restart_plan) begin
      // After a reset the link offers a frame's first beat at once, so it
      // is attempted in the first cycle that in_ready is high.
      restart_plan = 1'b0;
      current = plan.pop_front();
      offering = 1'b1;
      pause_left = 0;
    end else if (offering && in_valid && accepts(current)) begin
      link_transfers++;
      if (first_transfer_edge < 0) first_transfer_edge = link_edges;
      last_transfer_edge = link_edges;
      if (current.pps) begin
        // PPS beat, no credit
      end else if (current.slice >= 2'(SLICES)) begin
        junk_sent++;
      end else begin
        sent_to[current.slice]++;
      end
      pause_left = current.pause;
      offering = 1'b0;
    end
    if (offering) link_waits++;
    link_edges++;

    if (!offering && !link_hold) begin
      if (pause_left > 0) begin
        pause_left--;
      end else if (plan.size() > 0 && int'($urandom_range(99)) >= gap_pct) begin
        current = plan.pop_front();
        offering = 1'b1;
      end
    end

    if (offering) begin
      in_valid <= 1'b1;
      in_data  <= current.data;
      in_sof   <= current.sof;
      in_slice <= current.slice;
    end else begin
      in_valid <= 1'b0;
      in_data  <= {$urandom(), $urandom(), $urandom(), $urandom()};
      in_sof   <= 1'($urandom_range(1));
      in_slice <= 2'($urandom_range(3));
    end
  end

  // ----------------------------------------------------------------------
  // Pixel ports
  // ----------------------------------------------------------------------
  int groups_seen [SLICES];
  int group_next [SLICES];
  int frame_of [SLICES];
  int px_frames_done [SLICES];
  bit hold_px1 = 1'b0;

  always @(posedge core_clk) begin : pixel_check
    for (int e = 0; e < SLICES; e++) begin
      if (px_valid[e] && px_ready[e]) begin
        int index;
        int frame;
        index = int'(px_data[e][15:0]);
        frame = int'(px_data[e][33:18]);
        if (int'(px_data[e][89:34]) != e) fail($sformatf("px%0d carries a group of another engine", e));
        if (px_sof[e] != (index == 0)) fail($sformatf("px%0d_sof wrong at group %0d", e, index));
        if (index == 0) begin
          frame_of[e] = frame;
          group_next[e] = 0;
          if (frames.exists(frame) && frames[frame].unsupported) fail($sformatf("px%0d pixels of an unsupported frame", e));
          if (frames.exists(frame) && !frames[frame].unsupported && !sts_pps_valid)
            fail($sformatf("sts_pps_valid low at the first group of frame %0d", frame));
        end
        if (frame != frame_of[e] || index != group_next[e])
          fail($sformatf("px%0d group %0d of frame %0d out of order", e, index, frame));
        group_next[e] = index + 1;
        groups_seen[e]++;
        if (frames.exists(frame) && index == frames[frame].groups - 1) px_frames_done[e]++;
      end
    end
    for (int e = 0; e < SLICES; e++) begin
      px_ready[e] <= (int'($urandom_range(99)) < px_ready_pct) && !(e == 1 && hold_px1);
    end
  end

  // ----------------------------------------------------------------------
  // Engine-side checks
  // ----------------------------------------------------------------------
  logic [SLICES-1:0] beat_take;
  logic [SLICES-1:0] pps_take;
  logic [SLICES-1:0] first_take;

  assign beat_take  = dut.beat_valid & dut.beat_ready;
  assign pps_take   = beat_take & dut.beat_pps;
  assign first_take = beat_take & dut.beat_first;

  int pps_transfers = 0;
  int pps_split = 0;
  int returned [SLICES];
  int outstanding_max [SLICES];
  bit credit_check = 1'b1;

  always @(posedge core_clk) begin : engine_check
    // With an engine that drops beat_ready on its own, a PPS beat can reach
    // the engines in different cycles, each engine still taking it once.
    if (|pps_take && pps_take != '1) begin
      pps_split++;
      if (!pps_split_ok) fail($sformatf("PPS beat reached engines %b only", pps_take));
    end
    if (|pps_take) pps_transfers++;
    if (|first_take) begin
      int frame;
      frame = first_take[0] ? int'(dut.beat_data[0][95:64]) : int'(dut.beat_data[1][95:64]);
      if ((dut.u_slice0.frame_active && dut.u_slice0.frame_id != frame) ||
          (dut.u_slice1.frame_active && dut.u_slice1.frame_id != frame))
        fail("a frame's first beat reached the engines while an older frame was active");
    end
    for (int e = 0; e < SLICES; e++) begin
      if (dut.credit_return[e]) returned[e]++;
    end
  end

  always @(posedge link_clk) begin : credit_check_link
    if (credit_check) begin
      for (int e = 0; e < SLICES; e++) begin
        if (sent_to[e] - returned[e] > outstanding_max[e]) outstanding_max[e] = sent_to[e] - returned[e];
        if (sent_to[e] - returned[e] > BEAT_CREDITS)
          fail($sformatf("engine %0d has %0d beats outstanding", e, sent_to[e] - returned[e]));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status checks
  // ----------------------------------------------------------------------
  logic [SLICES-1:0] active_history [3];
  logic              busy_last = 1'b0;
  logic              vsync_last = 1'b0;
  logic              vsync_now = 1'b0;
  logic              enable_history [3];
  int                error_cycles [4];
  int                error_expected_3 = 0;
  int                frame_done_pulses = 0;
  int                busy_rises = 0;
  bit                status_check = 1'b0;
  bit                error_count = 1'b0;
  logic              first_sent_last = 1'b0;

  always @(posedge core_clk) begin : status_check_core
    logic [SLICES-1:0] active_now;
    active_now = {dut.u_slice1.frame_active, dut.u_slice0.frame_active};
    if (status_check) begin
      // frame_active is registered once and folded into sts_busy once
      if (!sts_busy && |active_history[1])
        fail("sts_busy low while an engine had a frame in progress");
      if (sts_frame_done != (busy_last && !sts_busy)) fail("sts_frame_done is not the fall of sts_busy");
      if (sts_busy && !busy_last) begin
        busy_rises++;
        if (!first_sent_last) fail("sts_busy rose without a first beat leaving the FIFO one cycle before");
        if (sts_pps_valid) fail("sts_pps_valid still high after a first beat left the FIFO");
        if (!enable_history[1]) fail("a first beat left the FIFO while frm_enable was sampled low");
      end
      if (!sts_busy && first_sent_last)
        fail("sts_busy did not rise after a first beat left");
      if (sts_frame_done) frame_done_pulses++;
      if (sts_pps_valid && (dut.u_slice0.state == 4 || dut.u_slice1.state == 4))
        fail("sts_pps_valid high while the engines drop an unsupported frame");
    end
    if (error_count) begin
      for (int b = 0; b < 4; b++) begin
        if (sts_error[b]) error_cycles[b]++;
      end
      if (vsync_now && !vsync_last && busy_last) error_expected_3++;
    end
    first_sent_last = dut.u_dispatch.first_sent;
    active_history[2] = active_history[1];
    active_history[1] = active_history[0];
    active_history[0] = active_now;
    enable_history[2] = enable_history[1];
    enable_history[1] = enable_history[0];
    enable_history[0] = frm_enable;
    busy_last  = sts_busy;
    vsync_last = vsync_now;
    vsync_now  = frm_vsync;
  end

  // ----------------------------------------------------------------------
  // Crossing checks
  // ----------------------------------------------------------------------
  logic [3:0] write_gray_last;
  logic [3:0] read_gray_last;
  logic [6:0] return_gray_last [SLICES];

  function automatic int ones(logic [6:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 7; i++) count += int'(value[i]);
    return count;
  endfunction

  // A reset clears the codes on both sides together, so it is left out
  logic link_live_last = 1'b0;
  logic core_live_last = 1'b0;

  always @(posedge link_clk) begin : gray_link
    if (link_live_last && dut.fifo_rst_n_link && ones(7'(dut.u_fifo.write_gray ^ write_gray_last)) > 1)
      fail("write pointer Gray code changed in more than one bit");
    write_gray_last <= dut.u_fifo.write_gray;
    link_live_last  <= dut.fifo_rst_n_link;
  end

  always @(posedge core_clk) begin : gray_core
    if (core_live_last && dut.fifo_rst_n) begin
      if (ones(7'(dut.u_fifo.read_gray ^ read_gray_last)) > 1) fail("read pointer Gray code changed in more than one bit");
      if (ones(dut.u_credit.g_engine[0].return_gray ^ return_gray_last[0]) > 1) fail("credit Gray code changed in more than one bit");
      if (ones(dut.u_credit.g_engine[1].return_gray ^ return_gray_last[1]) > 1) fail("credit Gray code changed in more than one bit");
    end
    core_live_last      <= dut.fifo_rst_n;
    read_gray_last      <= dut.u_fifo.read_gray;
    return_gray_last[0] <= dut.u_credit.g_engine[0].return_gray;
    return_gray_last[1] <= dut.u_credit.g_engine[1].return_gray;
  end

  // ----------------------------------------------------------------------
  // Reset tasks
  // ----------------------------------------------------------------------
  // in_ready rises no earlier than these edges after the later pin rises
  // ("Datolite-DSCD interface", section 6)
  localparam int READY_RELEASE_LINK = 5;
  localparam int READY_RELEASE_CORE = 3;

  int ready_wait_cycles = -1;
  int release_core_edges = 0;
  int done_base [SLICES];

  always @(posedge core_clk) release_core_edges++;

  task automatic wait_link_cycles(int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Drop the reset pins while in_ready and px0_valid are high. in_ready
  // must be low from the fourth link_clk edge after the fall and the pixel
  // valids from the sixteenth core_clk edge: the interface gives the third
  // link edge, one later for a pin edge inside a setup window, which a
  // pin that moves at random instants may meet. The next epoch's frames
  // are planned only once in_ready is low, so that none of their beats
  // transfers ahead of the reset, and the link then offers a first beat
  // throughout. A pin is held for hold_cycles link edges, at least three,
  // which keeps it low for the interface's minimum of two link cycles.
  task automatic pulse_reset(bit core, bit link, int hold_cycles);
    int transfers_before;
    int waited;
    waited = 0;
    while (!(in_ready == '1 && px_valid[0]) && waited < 200000) begin
      #50ps;
      waited++;
    end
    if (!(in_ready == '1 && px_valid[0])) fail("no moment with in_ready and px0_valid high before the reset");
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    for (int e = 0; e < SLICES; e++) done_base[e] = px_frames_done[e];
    credit_check = 1'b0;
    fork
      begin
        repeat (4) @(posedge link_clk);
        #1ps;
        if (in_ready != '0) fail($sformatf("in_ready is %b at the fourth link_clk edge of the reset", in_ready));
        plan.delete();
        for (int i = 0; i < 4; i++) plan_random_frame(0);
        restart_plan = 1'b1;
      end
      begin
        repeat (16) @(posedge core_clk);
        #1ps;
        if (px_valid != '0) fail($sformatf("pixel valids are %b at the sixteenth core_clk edge of the reset", px_valid));
      end
      begin
        repeat ((hold_cycles < 3) ? 3 : hold_cycles) @(posedge link_clk);
        wait_ps(int'($urandom_range(700, 100)));
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        release_core_edges = 0;
        ready_wait_cycles = 0;
        while (in_ready == '0) begin
          @(posedge link_clk);
          #1ps;
          ready_wait_cycles++;
          if (ready_wait_cycles > 100) begin
            fail("in_ready did not rise after reset");
            break;
          end
        end
        if (ready_wait_cycles < READY_RELEASE_LINK || release_core_edges < READY_RELEASE_CORE)
          fail($sformatf("in_ready rose %0d link_clk and %0d core_clk edges after the release, at least %0d and %0d expected",
                         ready_wait_cycles, release_core_edges, READY_RELEASE_LINK, READY_RELEASE_CORE));
        if (!in_valid || !in_sof) fail("the link was not offering a first beat when in_ready rose");
        transfers_before = link_transfers;
        @(posedge link_clk);
        #1ps;
        if (link_transfers != transfers_before + 1) fail("the first beat offered did not transfer in the first cycle of in_ready");
        $display("%0t reset released, in_ready high after %0d link cycles", $time, ready_wait_cycles);
      end
    join
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  int error1_base;

  task automatic wait_done(int count);
    // every frame of the epoch ends with one sts_busy period
    int start_time;
    start_time = int'($time / 1ns);
    while ((plan.size() > 0 || offering || sts_busy || frame_done_pulses < count) &&
           int'($time / 1ns) - start_time < timeout_us * 1000) begin
      wait_core_cycles(64);
    end
    wait_core_cycles(200);
    if (plan.size() > 0 || offering) fail("link beats left unsent at the end");
    if (frame_done_pulses < count) fail($sformatf("%0d frame ends seen, %0d expected", frame_done_pulses, count));
  endtask

  initial begin : scenario
    int kinds [$];
    int frames_total;
    #1ps;
    for (int e = 0; e < SLICES; e++) begin
      sent_to[e] = 0;
      returned[e] = 0;
      outstanding_max[e] = 0;
      groups_seen[e] = 0;
      px_frames_done[e] = 0;
      group_next[e] = 0;
      frame_of[e] = -1;
      done_base[e] = 0;
    end
    for (int b = 0; b < 4; b++) error_cycles[b] = 0;
    junk_planned = 0;
    excess_planned = 0;
    short_for[0] = 0;
    short_for[1] = 0;
    short_planned = 0;
    unsupported_planned = 0;

    // Power-up reset
    #(20ns);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_core_cycles(4);
    status_check = 1'b1;
    error_count = 1'b1;

    // Frame kinds: 0 normal, 1 short, 2 unsupported, 3 excess, 4 junk, 5 long pause
    for (int i = 0; i < frame_count; i++) begin
      int kind;
      kind = 0;
      case (test)
        "abort":       kind = (i % 3 == 1) ? 1 : ((i % 3 == 2) ? 5 : 0);
        "unsupported": kind = (i % 2 == 1) ? 2 : 0;
        "excess":      kind = (i % 2 == 1) ? 3 : 0;
        "drop":        kind = 4;
        default:       kind = 0;
      endcase
      // the last frame is always whole, so a short frame is always followed
      if (i == frame_count - 1 && kind == 1) kind = 0;
      kinds.push_back(kind);
    end
    foreach (kinds[i]) plan_random_frame(kinds[i]);
    foreach (plan[i]) if (!plan[i].pps && plan[i].slice >= 2'(SLICES)) junk_planned++;
    frames_total = frame_count;

    case (test)
      "credit": begin
        // one stream held off for long, slow rate buffer reads
        #100ps;
        hold_px1 = 1'b1;
        wait_core_cycles(4000);
        #100ps;
        hold_px1 = 1'b0;
      end
      "enable": begin
        repeat (40) begin
          wait_core_cycles(int'($urandom_range(300, 20)));
          #100ps;
          frm_enable = 1'b0;
          wait_core_cycles(int'($urandom_range(300, 5)));
          #100ps;
          frm_enable = 1'b1;
        end
      end
      "vsync": begin
        repeat (60) begin
          wait_core_cycles(int'($urandom_range(150, 3)));
          #100ps;
          frm_vsync = 1'b1;
          wait_core_cycles(int'($urandom_range(4, 1)));
          #100ps;
          frm_vsync = 1'b0;
        end
      end
      "core_reset", "link_reset", "both_reset", "short_core_reset", "short_link_reset": begin
        bit core;
        bit link;
        bit short_pulse;
        core = (test == "core_reset" || test == "both_reset" || test == "short_core_reset");
        link = (test == "link_reset" || test == "both_reset" || test == "short_link_reset");
        short_pulse = (test == "short_core_reset" || test == "short_link_reset");
        // wait until both engines are inside a frame and beats are flowing
        while (!(dut.u_slice0.state == 2 && dut.u_slice1.state == 2 && dut.u_slice0.frames_done >= 2))
          wait_core_cycles(1);
        error1_base = error_cycles[1];
        status_check = 1'b0;
        pulse_reset(core, link, short_pulse ? 3 : int'($urandom_range(12, 4)));
        // a core reset ends the frame silently, a link reset alone flags it
        if (sts_pps_valid && core) fail("sts_pps_valid high after a core reset");
        if (!core && error_cycles[1] - error1_base != 1)
          fail($sformatf("%0d sts_error[1] pulses for a link reset in a frame, 1 expected", error_cycles[1] - error1_base));
        if (core && error_cycles[1] != error1_base) fail("sts_error[1] pulsed on a core reset");
        frame_done_pulses = 0;
        frames_total = 4;
        status_check = 1'b1;
      end
      default: ;
    endcase

    wait_done(frames_total);

    // ------------------------------------------------------------------
    // Final checks
    // ------------------------------------------------------------------
    if (dut.u_slice0.errors != 0 || dut.u_slice1.errors != 0)
      fail($sformatf("engine stand-ins report %0d and %0d errors", dut.u_slice0.errors, dut.u_slice1.errors));
    if (frame_done_pulses != frames_total)
      fail($sformatf("%0d sts_frame_done pulses, %0d expected", frame_done_pulses, frames_total));
    if (busy_rises < frames_total) fail($sformatf("%0d sts_busy rises, at least %0d expected", busy_rises, frames_total));
    // Engines that take the PPS in different cycles flag it in different cycles
    if (error_cycles[0] < unsupported_planned || error_cycles[0] > (pps_split_ok ? SLICES : 1) * unsupported_planned)
      fail($sformatf("%0d sts_error[0] pulses, %0d expected", error_cycles[0], unsupported_planned));
    if (test == "abort" && error_cycles[1] != short_planned)
      fail($sformatf("%0d sts_error[1] pulses, %0d expected", error_cycles[1], short_planned));
    if (test != "abort" && test != "link_reset" && test != "short_link_reset" && error_cycles[1] != 0)
      fail($sformatf("%0d sts_error[1] pulses, none expected", error_cycles[1]));
    if (test == "drop" && (error_cycles[2] != junk_planned || junk_sent != junk_planned))
      fail($sformatf("%0d sts_error[2] pulses for %0d junk beats", error_cycles[2], junk_planned));
    if (test == "excess") begin
      if (dut.u_slice0.excess_pulses + dut.u_slice1.excess_pulses != excess_planned)
        fail($sformatf("%0d excess pulses from the engines, %0d expected", dut.u_slice0.excess_pulses + dut.u_slice1.excess_pulses, excess_planned));
      if (error_cycles[2] == 0 || error_cycles[2] > excess_planned)
        fail($sformatf("%0d sts_error[2] pulses for %0d excess beats", error_cycles[2], excess_planned));
    end
    if (test != "drop" && test != "excess" && error_cycles[2] != 0)
      fail($sformatf("%0d sts_error[2] pulses, none expected", error_cycles[2]));
    if (error_cycles[3] != error_expected_3)
      fail($sformatf("%0d sts_error[3] pulses, %0d expected", error_cycles[3], error_expected_3));
    if (test == "vsync" && error_expected_3 == 0) fail("no frm_vsync rise fell inside a busy period");
    for (int e = 0; e < SLICES; e++) begin
      int whole;
      int expected;
      whole = px_frames_done[e] - done_base[e];
      expected = frames_total - unsupported_planned - short_for[e];
      if (whole != expected)
        fail($sformatf("engine %0d finished %0d frames at its pixel port, %0d expected", e, whole, expected));
      if (test == "abort" && dut.u_slice0.resets_seen + dut.u_slice1.resets_seen != short_planned)
        fail("an engine other than a starved one was ended");
    end
    if (!pps_split_ok && test.substr(test.len() - 5, test.len() - 1) != "reset" && pps_transfers != 8 * frames_total)
      fail($sformatf("%0d PPS transfers for %0d frames", pps_transfers, frames_total));
    if (test == "credit") begin
      if (outstanding_max[0] != BEAT_CREDITS && outstanding_max[1] != BEAT_CREDITS)
        fail($sformatf("credits never ran out (max outstanding %0d, %0d)", outstanding_max[0], outstanding_max[1]));
    end

    $display("SUMMARY test=%s seed=%0d link_ps=%0d core_ps=%0d jitter=%0d frames=%0d transfers=%0d link_waits=%0d beats_per_link_cycle=%0.3f groups=%0d/%0d max_outstanding=%0d/%0d max_held=%0d/%0d errors=%0d/%0d/%0d/%0d ready_wait=%0d pps_split=%0d",
             test, seed, link_ps, core_ps, jitter_pct, frames_total, link_transfers, link_waits,
             real'(link_transfers) / real'(last_transfer_edge - first_transfer_edge + 1),
             groups_seen[0], groups_seen[1], outstanding_max[0], outstanding_max[1],
             dut.u_slice0.max_held, dut.u_slice1.max_held,
             error_cycles[0], error_cycles[1], error_cycles[2], error_cycles[3], ready_wait_cycles, pps_split);
    if (failures == 0) $display("PASS %s", test);
    else $display("FAIL %s (%0d errors)", test, failures);
    $finish;
  end

  initial begin : watchdog
    #(1ms);
    fail("simulation time limit");
    $display("FAIL %s (time limit)", test);
    $finish;
  end

endmodule
