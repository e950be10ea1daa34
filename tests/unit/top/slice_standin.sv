// ----------------------------------------------------------------------
// slice_standin.sv
// Behavioural engine stand-in for the top's unit bench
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

  // State codes as in the engine's frame state machine
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] DECODE  = 3'd2;
  localparam logic [2:0] DROP    = 3'd4;

  localparam int PPS_BEATS    = 8;
  localparam int BUFFER_BEATS = 64;
  localparam int QUEUE_GROUPS = 6;
  localparam int START_DELAY  = 12;
  localparam int DELAY_MAX    = 32;

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------
  // starved_delay: extra cycles on starved; pps_latency: cycles from the
  // last PPS beat to the support result; pps_ok_hold: the previous frame's
  // pps_ok stays until two cycles after the last PPS beat; ready_pct:
  // chance of beat_ready in a cycle; ready_gap1: cycles that engine 1
  // holds beat_ready low after each beat; read_pct: chance of a buffer
  // read in a cycle
  int engine;
  int starved_delay;
  int pps_latency;
  int pps_ok_hold;
  int ready_pct;
  int ready_gap;
  int read_pct;

  initial begin
    string path;

    path = $sformatf("%m");
    engine = 0;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 7) == "u_slice1")
        engine = 1;
    if (!$value$plusargs("starved_delay=%d", starved_delay)) starved_delay = 0;
    if (!$value$plusargs("pps_latency=%d", pps_latency)) pps_latency = 16;
    if (!$value$plusargs("pps_ok_hold=%d", pps_ok_hold)) pps_ok_hold = 0;
    if (!$value$plusargs("ready_pct=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("ready_gap1=%d", ready_gap)) ready_gap = 0;
    if (!$value$plusargs("read_pct=%d", read_pct)) read_pct = 100;
    if (engine == 0) ready_gap = 0;
    if (starved_delay > DELAY_MAX) starved_delay = DELAY_MAX;
  end

  // ----------------------------------------------------------------------
  // Bench figures, kept through resets
  // ----------------------------------------------------------------------
  int errors        = 0;
  int excess_pulses = 0;
  int resets_seen   = 0;
  int frames_done   = 0;
  int max_held      = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 10)
      $display("%0t ERROR: engine %0d stand-in: %s", $time, engine, message);
  endfunction

  // ----------------------------------------------------------------------
  // Frame state
  // ----------------------------------------------------------------------
  logic [2:0] state    = IDLE;
  int         frame_id = -1;

  int pps_count;
  int need;
  int groups;
  bit unsupported;
  int check_wait;
  int clear_wait;
  int start_wait;
  int arrived;
  int held;
  int beats_read;
  int produced;
  int sent;
  int credits_owed;
  int flush_left;
  int gap_left;
  int queue [$];
  bit excess_now;
  bit starved_line [DELAY_MAX + 1];

  // Beats needed before group g can leave, spread evenly over the frame
  function automatic int beats_for(int g);
    return ((g + 1) * need + groups - 1) / groups;
  endfunction

  task automatic take_pps();
    if (beat_first) begin
      if (state == CAPTURE || state == DECODE)
        report_error($sformatf("first PPS beat of frame %0d during frame %0d", int'(beat_data[95:64]), frame_id));
      if (beat_data[127:112] != 16'h5050 || beat_data[111:104] != 8'd0)
        report_error("first PPS beat malformed");
      if (held != 0)
        report_error("first PPS beat with beats of the last frame still held");
      state       <= CAPTURE;
      frame_id    <= int'(beat_data[95:64]);
      need         = int'(beat_data[63:48]);
      if (engine == 1)
        need = int'(beat_data[47:32]);
      groups       = int'(beat_data[31:16]);
      unsupported  = beat_data[0];
      pps_count    = 1;
      check_wait   = -1;
      clear_wait   = -1;
      start_wait   = -1;
      arrived      = 0;
      beats_read   = 0;
      produced     = 0;
      sent         = 0;
      if (pps_ok_hold == 0)
        pps_ok <= 1'b0;
      if (need < 1 || groups < 1)
        report_error($sformatf("PPS gives %0d beats and %0d groups", need, groups));
    end else begin
      if (state != CAPTURE || pps_count >= PPS_BEATS)
        report_error("PPS beat outside the PPS of a frame");
      if (beat_data[127:112] != 16'h5050 || int'(beat_data[111:104]) != pps_count)
        report_error($sformatf("PPS beat %0d out of order", int'(beat_data[111:104])));
      pps_count++;
      if (pps_count == PPS_BEATS) begin
        check_wait = pps_latency;
        if (pps_ok_hold != 0)
          clear_wait = 2;
      end
    end
  endtask

  task automatic take_data();
    case (state)
      IDLE: begin
        excess_now = 1'b1;
        excess_pulses++;
        credits_owed++;
      end
      DROP:
        credits_owed++;
      default: begin
        if (beat_data[127:112] != 16'hDA7A || int'(beat_data[111:110]) != engine)
          report_error("data beat of another engine or malformed");
        if (int'(beat_data[95:64]) != frame_id)
          report_error($sformatf("data beat of frame %0d during frame %0d", int'(beat_data[95:64]), frame_id));
        if (int'(beat_data[63:32]) != arrived)
          report_error($sformatf("data beat %0d arrived as beat %0d", int'(beat_data[63:32]), arrived));
        arrived++;
        held++;
        if (held > BUFFER_BEATS)
          report_error($sformatf("%0d beats held, more than the credits allow", held));
        if (held > max_held)
          max_held = held;
      end
    endcase
  endtask

  // ----------------------------------------------------------------------
  // Engine
  // ----------------------------------------------------------------------
  always @(posedge core_clk) begin
    bit want_read;
    bit need_beat;

    if (!rst_n) begin
      if (state == CAPTURE || state == DECODE)
        resets_seen++;
      state           <= IDLE;
      beat_ready      <= 1'b0;
      credit_return   <= 1'b0;
      frame_active    <= 1'b0;
      starved         <= 1'b0;
      pps_ok          <= 1'b0;
      err_unsupported <= 1'b0;
      err_excess      <= 1'b0;
      frame_end       <= 1'b0;
      px_valid        <= 1'b0;
      held             = 0;
      credits_owed     = 0;
      flush_left       = 0;
      gap_left         = 0;
      check_wait       = -1;
      clear_wait       = -1;
      start_wait       = -1;
      queue.delete();
      foreach (starved_line[i])
        starved_line[i] = 1'b0;
    end else begin
      err_unsupported <= 1'b0;
      frame_end       <= 1'b0;
      excess_now       = 1'b0;

      // Credits, one a cycle
      credit_return <= (credits_owed > 0);
      if (credits_owed > 0)
        credits_owed--;

      // Beat input
      if (beat_valid && beat_ready) begin
        if (beat_pps)
          take_pps();
        else
          take_data();
        gap_left = ready_gap;
      end
      if (gap_left > 0) begin
        beat_ready <= 1'b0;
        gap_left--;
      end else begin
        beat_ready <= ($urandom_range(99) < ready_pct);
      end

      // Support result
      if (clear_wait > 0)
        clear_wait--;
      else if (clear_wait == 0) begin
        pps_ok    <= 1'b0;
        clear_wait = -1;
      end
      if (check_wait > 0)
        check_wait--;
      else if (check_wait == 0) begin
        check_wait = -1;
        if (unsupported) begin
          err_unsupported <= 1'b1;
          pps_ok          <= 1'b0;
          state           <= DROP;
          credits_owed    += held;
          held             = 0;
        end else begin
          pps_ok    <= 1'b1;
          state     <= DECODE;
          start_wait = START_DELAY;
        end
      end
      if (start_wait > 0)
        start_wait--;

      // Buffer reads and groups
      need_beat = (state == DECODE) && (produced < groups) && (beats_read < beats_for(produced));
      want_read = need_beat && (held > 0) && ($urandom_range(99) < read_pct);
      if (want_read) begin
        held--;
        beats_read++;
        credits_owed++;
      end
      if (state == DECODE && start_wait == 0 && produced < groups &&
          beats_read >= beats_for(produced) && queue.size() < QUEUE_GROUPS) begin
        queue.push_back(produced);
        produced++;
      end

      // Starved: the next group needs a beat that the buffer does not hold
      starved_line[0] = need_beat && (held == 0);
      starved <= starved_line[starved_delay];
      for (int i = DELAY_MAX; i > 0; i--)
        starved_line[i] = starved_line[i - 1];

      // Pixel port
      if (px_valid && px_ready) begin
        sent++;
        if (state == DECODE && sent == groups) begin
          state      <= IDLE;
          frame_end  <= 1'b1;
          frames_done++;
          flush_left  = held;
          held        = 0;
        end
      end
      if (!px_valid || px_ready) begin
        if (queue.size() > 0) begin
          int group;
          group     = queue.pop_front();
          px_valid <= 1'b1;
          px_data  <= {56'(engine), 16'(frame_id), 2'b00, 16'(group)};
          px_sof   <= (group == 0);
          px_eol   <= (group == groups - 1);
        end else begin
          px_valid <= 1'b0;
        end
      end

      // Beats left unread at the end of a frame, one pulse each
      if (flush_left > 0 && !excess_now) begin
        excess_now = 1'b1;
        excess_pulses++;
        credits_owed++;
        flush_left--;
      end
      err_excess <= excess_now;

      frame_active <= (state == CAPTURE || state == DECODE);
    end
  end

endmodule
