// ----------------------------------------------------------------------
// tb_rate_buffer.sv
// Rate buffer testbench with a scoreboard
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_rate_buffer;

  localparam int QUEUE_WORDS  = 8;
  localparam int SHOWN_WORDS  = 6;
  localparam int BUFFER_WORDS = 128;
  localparam int CREDITS      = 64;
  localparam int MUX_BITS     = 48;
  localparam int WORD_BITS    = 64;
  localparam int BEAT_BITS    = 128;
  localparam int MAX_PRINTED  = 12;
  localparam int DRAIN_LIMIT  = 2000;

  // A returned credit or excess pulse comes from a flip-flop after the
  // cycle of its event. The bench allows two cycles (the register file's
  // read and the output flip-flop) plus one cycle for each pulse queued
  // ahead of it.
  localparam int RETURN_LAG = 2;

  // ----------------------------------------------------------------------
  // Clock, reset and options
  // ----------------------------------------------------------------------
  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int seed          = 1;
  int cycles        = 20000;
  int beat_percent  = 60;
  int pps_percent   = 4;
  int take_percent  = 70;
  int stall_percent = 3;
  int early_permil  = 2;

  // ----------------------------------------------------------------------
  // Unit under test
  // ----------------------------------------------------------------------
  logic         beat_valid   = 1'b0;
  logic         beat_pps     = 1'b0;
  logic         beat_first   = 1'b0;
  logic [127:0] beat_data    = '0;
  logic         beat_ready;
  logic         credit_return;
  logic         err_excess;
  logic         beat_keep    = 1'b0;
  logic         beat_excess  = 1'b0;
  logic         flush        = 1'b0;
  logic         flush_excess = 1'b0;
  logic         pps_valid;
  logic         pps_first;
  logic [127:0] pps_data;
  logic [5:0][47:0] words;
  logic [2:0]   words_ready;
  logic [2:0]   words_taken  = 3'd0;
  logic         stream_empty;

  dscd_rate_buffer dut (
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

  // Register file pins
  wire        rf_ren   = dut.u_sram.u_regfile.ren_in;
  wire [6:0]  rf_raddr = dut.u_sram.u_regfile.raddr_in;
  wire        rf_wen   = dut.u_sram.u_regfile.wen_in;
  wire [6:0]  rf_waddr = dut.u_sram.u_regfile.waddr_in;
  wire [63:0] rf_wdata = dut.u_sram.u_regfile.wdata_in;

  // ----------------------------------------------------------------------
  // Error log
  // ----------------------------------------------------------------------
  int cycle;
  int errors;

  // The first failure of every check is printed even after the limit
  int failures[string];

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= MAX_PRINTED || !failures.exists(check))
      $display("ERROR cycle %0d %s: %s", cycle, check, message);
    if (!failures.exists(check))
      failures[check] = 0;
    failures[check]++;
  endtask

  // ----------------------------------------------------------------------
  // Scoreboard state of the current frame
  // ----------------------------------------------------------------------
  // The stream of a frame is the kept data beats, upper half first, each
  // half one register file word. Bit 0 of the stream is bit 127 of the
  // first beat.
  logic [63:0] written[$];
  int          reads;
  int          loaded;
  int          taken_bits;
  int          held;
  int          kept_beats;
  bit          in_flight;

  logic [63:0] upper_data;
  logic [63:0] lower_data;
  bit          upper_due;
  bit          lower_due;

  // Previous cycles at the input
  bit           data_taken_1;
  bit           data_taken_2;
  bit           pps_taken_1;
  bit           flush_1;
  bit           read_1;
  logic [127:0] pps_data_1;
  logic         pps_first_1;

  // Due pulses of credit_return and err_excess, as the cycle of each event
  localparam bit CREDIT = 1'b0;
  localparam bit EXCESS = 1'b1;

  int due[2][$];
  int last_pulse[2];
  int returned[2];

  // Totals
  int data_beats;
  int kept_total;
  int pps_beats;
  int excess_expected;
  int outstanding;
  int words_delivered;
  int reads_total;
  int reads_discarded;
  int idle_cycles;
  int stalled_cycles;
  int split_reads;
  int flushes_holding;
  int frames;

  // Spread of the words taken, head words popped and beats first read in
  // one cycle, and of the excess counts that follow several first reads
  int take_spread[SHOWN_WORDS + 1];
  int pop_spread[SHOWN_WORDS];
  int touch_spread[4];
  int frame_touch_peak;
  int excess_flush_peak[4];

  // ----------------------------------------------------------------------
  // Stream helpers
  // ----------------------------------------------------------------------
  function automatic logic [47:0] stream_word(input int start);
    logic [47:0] word;
    for (int i = 0; i < MUX_BITS; i++) begin
      int position;
      position = start + i;
      word[MUX_BITS - 1 - i] = written[position / WORD_BITS][WORD_BITS - 1 - position % WORD_BITS];
    end
    return word;
  endfunction

  // Whole mux words held in the queue past the offset, at most the six
  // that the window shows
  function automatic int ready_words();
    int held_bits;
    held_bits = WORD_BITS * loaded - taken_bits;
    if (held_bits >= MUX_BITS * SHOWN_WORDS)
      return SHOWN_WORDS;
    return held_bits / MUX_BITS;
  endfunction

  function automatic int ceil_div(input int value, input int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  function automatic string spread_text(input int counts[]);
    string text;
    foreach (counts[n])
      text = {text, (n == 0) ? "" : "/", $sformatf("%0d", counts[n])};
    return text;
  endfunction

  // ----------------------------------------------------------------------
  // Pulse checks
  // ----------------------------------------------------------------------
  // A pulse must follow an event of an earlier cycle, and the oldest
  // event's pulse must come by its deadline.
  task automatic check_pulses(input string name, input bit kind, input logic pulse);
    if (pulse) begin
      if (due[kind].size() == 0 || due[kind][0] >= cycle) begin
        fail({name, "_early"}, "pulse with no event due in an earlier cycle");
      end else begin
        void'(due[kind].pop_front());
        last_pulse[kind] = cycle;
      end
      returned[kind]++;
    end else if (due[kind].size() != 0) begin
      int deadline;
      deadline = due[kind][0] + RETURN_LAG;
      if (last_pulse[kind] + 1 > deadline)
        deadline = last_pulse[kind] + 1;
      if (cycle >= deadline) begin
        fail({name, "_late"}, $sformatf("no pulse for the event of cycle %0d", due[kind][0]));
        void'(due[kind].pop_front());
        last_pulse[kind] = cycle;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus state
  // ----------------------------------------------------------------------
  typedef enum int { FRAME, ENDING, DROP } mode_t;

  mode_t mode;
  int    frame_target;
  int    frame_offered;
  int    mode_wait;
  int    stall_left;
  bit    drain_end;
  int    drain_wait;
  bit    offer;
  bit    traffic;

  task automatic new_offer();
    offer      = 1'b1;
    beat_pps   = ($urandom % 100) < pps_percent;
    beat_first = beat_pps & (($urandom % 4) == 0);
    beat_data  = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic start_frame();
    mode          = FRAME;
    frame_target  = 1 + $urandom % 180;
    frame_offered = 0;
    drain_end     = ($urandom % 2) == 0;
    drain_wait    = 0;
    mode_wait     = drain_end ? $urandom % 6 : $urandom % 40;
    frames++;
  endtask

  // ----------------------------------------------------------------------
  // One cycle: check the registered outputs, drive the inputs, check the
  // register file pins, then step the scoreboard to the next cycle
  // ----------------------------------------------------------------------
  task automatic step();
    bit   checking;
    bit   keep_next;
    bit   excess_next;
    bit   data_take;
    bit   pps_take;
    bit   expect_write;
    bit   expect_empty;
    bit   room;
    bit   unread;
    int   ready_model;
    int   pops;
    int   touches;
    int   queued;
    int   offered;
    int   take;

    @(negedge clk);
    cycle++;
    checking = cycle > 2;

    // Input register and PPS path
    if (checking && beat_ready !== !data_taken_1)
      fail("beat_ready", $sformatf("beat_ready %0b, a data beat %0s taken in the previous cycle", beat_ready,
                     data_taken_1 ? "was" : "was not"));
    if (checking && pps_valid !== pps_taken_1)
      fail("pps_valid", $sformatf("pps_valid %0b after %0s", pps_valid, pps_taken_1 ? "a PPS beat" : "no PPS beat"));
    if (checking && pps_taken_1 && (pps_data !== pps_data_1 || pps_first !== pps_first_1))
      fail("pps_data", "pps_data or pps_first differs from the PPS beat taken");

    // Offered words
    ready_model = ready_words();
    queued      = loaded - taken_bits / WORD_BITS;
    if (checking && words_ready !== 3'(ready_model))
      fail("words_ready", $sformatf("words_ready %0d, queue holds %0d whole mux words (%0d words queued, offset %0d)",
                     words_ready, ready_model, queued, taken_bits % WORD_BITS));
    offered = (int'(words_ready) < ready_model) ? int'(words_ready) : ready_model;
    for (int k = 0; k < offered; k++)
      if (words[k] !== stream_word(taken_bits + MUX_BITS * k))
        fail($sformatf("words_%0d", k), $sformatf("words[%0d] %h, expected stream word %0d = %h", k, words[k],
                       taken_bits / MUX_BITS + k, stream_word(taken_bits + MUX_BITS * k)));

    expect_empty = !data_taken_1 && !(data_taken_2 && !flush_1)
                && (written.size() == reads) && !in_flight && ready_model == 0;
    if (checking && stream_empty !== expect_empty)
      fail("stream_empty", $sformatf("stream_empty %0b, expected %0b", stream_empty, expect_empty));

    // Credit and excess pulses
    if (checking) begin
      check_pulses("credit_return", CREDIT, credit_return);
      check_pulses("err_excess", EXCESS, err_excess);
    end
    if (credit_return)
      outstanding--;

    // Frame sequence
    flush        = 1'b0;
    flush_excess = 1'b0;
    keep_next    = beat_keep;
    excess_next  = beat_excess;
    if (traffic) begin
      case (mode)
        FRAME: begin
          if (frame_offered >= frame_target || ($urandom % 1000) < early_permil)
            mode = ENDING;
        end
        ENDING: begin
          if (drain_end && !stream_empty) begin
            drain_wait++;
            if (drain_wait > DRAIN_LIMIT) begin
              fail("frame_drain", $sformatf("stream not empty %0d cycles after the frame's last beat", DRAIN_LIMIT));
              drain_end = 1'b0;
            end
          end
          if (!(drain_end && !stream_empty) && !offer) begin
            if (mode_wait > 0) begin
              mode_wait--;
            end else if (!data_taken_1) begin
              flush        = 1'b1;
              flush_excess = 1'($urandom % 2);
              mode         = DROP;
              mode_wait    = $urandom % 60;
            end
          end
        end
        DROP: begin
          if (mode_wait > 0)
            mode_wait--;
          else if (!data_taken_1)
            start_frame();
        end
        default: ;
      endcase
    end

    // Keep and excess change only when no data beat was taken in the
    // previous cycle, so a beat sees one value for its whole stay.
    if (!data_taken_1 && !flush) begin
      keep_next = (mode == FRAME) || (mode == ENDING);
      if (keep_next)
        excess_next = 1'b0;
      else if (beat_keep)
        excess_next = 1'($urandom % 2);
    end
    beat_keep   = keep_next;
    beat_excess = excess_next;

    // Beat offer, within the credits
    if (!offer && traffic && mode != ENDING && !flush && ($urandom % 100) < beat_percent) begin
      new_offer();
      if (!beat_pps && outstanding >= CREDITS)
        offer = 1'b0;
    end
    beat_valid = offer && !flush;

    // Demultiplexer
    take = 0;
    if (stall_left > 0) begin
      stall_left--;
    end else if (($urandom % 100) < stall_percent) begin
      stall_left = 1 + $urandom % 40;
    end else if (words_ready != 3'd0 && !flush) begin
      if (($urandom % 100) < take_percent)
        take = int'(words_ready);
      else
        take = $urandom % (int'(words_ready) + 1);
    end
    if (!traffic && !flush)
      take = int'(words_ready);
    words_taken = 3'(take);

    // Register file pins
    #1;
    data_take = beat_valid && beat_ready && !beat_pps;
    pps_take  = beat_valid && beat_ready && beat_pps;

    expect_write = (upper_due || lower_due) && !flush;
    if (checking && rf_wen !== expect_write)
      fail("write_enable", $sformatf("register file write enable %0b, expected %0b (%0s)", rf_wen, expect_write,
                     upper_due ? "upper half due" : lower_due ? "lower half due" : "no half due"));
    if (rf_wen && expect_write) begin
      if (rf_waddr !== 7'(written.size()))
        fail("write_address", $sformatf("write address %0d, expected %0d", rf_waddr, written.size() % BUFFER_WORDS));
      if (rf_wdata !== (upper_due ? upper_data : lower_data))
        fail("write_data", $sformatf("write data %h, expected %0s half %h", rf_wdata, upper_due ? "upper" : "lower",
                       upper_due ? upper_data : lower_data));
    end

    unread = written.size() > reads;
    pops   = (taken_bits + MUX_BITS * take) / WORD_BITS - taken_bits / WORD_BITS;
    room   = queued - pops + int'(in_flight) < QUEUE_WORDS;
    if (!unread)
      idle_cycles++;
    else if (!room)
      stalled_cycles++;
    if (checking && rf_ren === 1'b1) begin
      if (!unread)
        fail("read_idle", "register file read while no unread word is held (idle buffer)");
      else if (!room)
        fail("read_stalled", $sformatf("register file read with no room in the prefetch queue (stalled, %0d queued, %0d in flight, %0d leaving)",
                       queued, in_flight, pops));
      if (flush)
        fail("read_frame_end", "register file read in a frame end cycle");
      if (rf_raddr !== 7'(reads))
        fail("read_address", $sformatf("read address %0d, expected %0d", rf_raddr, reads % BUFFER_WORDS));
    end
    if (checking && rf_ren !== 1'b1 && unread && room && !flush)
      fail("read_missing", $sformatf("no register file read while a word is held and the prefetch queue has room (%0d queued, %0d in flight, %0d leaving)",
                     queued, in_flight, pops));

    // Scoreboard: writes
    if (expect_write)
      written.push_back(upper_due ? upper_data : lower_data);
    lower_due = upper_due && !flush;
    upper_due = 1'b0;

    // Scoreboard: reads and loads into the queue
    if (in_flight) begin
      if (flush)
        reads_discarded++;
      else
        loaded++;
    end
    in_flight = 1'b0;
    if (rf_ren === 1'b1 && unread && !flush) begin
      reads_total++;
      in_flight = 1'b1;
      if (reads % 2 == 1) begin
        due[CREDIT].push_back(cycle);
        held--;
        if (!read_1)
          split_reads++;
      end
      reads++;
    end
    read_1 = rf_ren === 1'b1;

    // Scoreboard: words taken. A beat is first read when the words taken
    // pass its first bit.
    touches = ceil_div(taken_bits + MUX_BITS * take, BEAT_BITS) - ceil_div(taken_bits, BEAT_BITS);
    if (!flush) begin
      take_spread[take]++;
      pop_spread[pops]++;
      touch_spread[touches]++;
      if (touches > frame_touch_peak)
        frame_touch_peak = touches;
    end
    taken_bits      += MUX_BITS * take;
    words_delivered += take;

    // Scoreboard: beats
    if (data_take) begin
      data_beats++;
      outstanding++;
      if (beat_keep) begin
        kept_beats++;
        kept_total++;
        held++;
        upper_due  = 1'b1;
        upper_data = beat_data[127:64];
        lower_data = beat_data[63:0];
      end else begin
        due[CREDIT].push_back(cycle);
        if (beat_excess) begin
          due[EXCESS].push_back(cycle);
          excess_expected++;
        end
      end
      offer = 1'b0;
      frame_offered++;
    end
    if (pps_take) begin
      pps_beats++;
      offer = 1'b0;
    end

    // Scoreboard: frame end returns every held credit and restarts
    if (flush) begin
      if (held > 0)
        flushes_holding++;
      repeat (held)
        due[CREDIT].push_back(cycle);
      if (flush_excess) begin
        repeat (kept_beats - ceil_div(taken_bits, BEAT_BITS)) begin
          due[EXCESS].push_back(cycle);
          excess_expected++;
        end
        excess_flush_peak[frame_touch_peak]++;
      end
      frame_touch_peak = 0;
      written.delete();
      reads      = 0;
      loaded     = 0;
      taken_bits = 0;
      held       = 0;
      kept_beats = 0;
      in_flight  = 1'b0;
      upper_due  = 1'b0;
      lower_due  = 1'b0;
    end

    data_taken_2 = data_taken_1;
    data_taken_1 = data_take;
    pps_taken_1  = pps_take;
    pps_data_1   = beat_data;
    pps_first_1  = beat_first;
    flush_1      = flush;
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------
  initial begin
    bit drained;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("beat=%d", beat_percent));
    void'($value$plusargs("pps=%d", pps_percent));
    void'($value$plusargs("take=%d", take_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("early=%d", early_permil));
    void'($urandom(seed));

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    traffic = 1'b1;
    start_frame();

    // Random traffic
    repeat (cycles) step();

    // Drain, then end the frame and collect the pulses
    traffic = 1'b0;
    offer   = 1'b0;
    drained = 1'b0;
    for (int i = 0; i < DRAIN_LIMIT && !drained; i++) begin
      step();
      drained = stream_empty && !data_taken_1 && !data_taken_2;
    end
    if (!drained)
      fail("final_drain", $sformatf("stream not empty %0d cycles after the last beat", DRAIN_LIMIT));
    if (taken_bits / MUX_BITS != (WORD_BITS * written.size()) / MUX_BITS)
      fail("final_words", $sformatf("%0d mux words delivered in the last frame, %0d written", taken_bits / MUX_BITS,
                     (WORD_BITS * written.size()) / MUX_BITS));
    mode      = ENDING;
    drain_end = 1'b0;
    mode_wait = 0;
    traffic   = 1'b1;
    beat_percent = 0;
    while (mode == ENDING)
      step();
    traffic = 1'b0;
    repeat (CREDITS + 10) step();

    // Totals and coverage
    if (returned[CREDIT] != data_beats)
      fail("credit_total", $sformatf("%0d credits returned for %0d data beats", returned[CREDIT], data_beats));
    if (returned[EXCESS] != excess_expected)
      fail("excess_total", $sformatf("%0d excess pulses, %0d expected", returned[EXCESS], excess_expected));
    if (idle_cycles == 0 || stalled_cycles == 0 || split_reads == 0 || flushes_holding == 0
        || kept_total == 0 || pps_beats == 0 || excess_expected == 0 || words_delivered == 0)
      fail("coverage", $sformatf("case not reached: idle %0d, stalled %0d, split %0d, flushes holding %0d, kept %0d, pps %0d, excess %0d, words %0d",
                     idle_cycles, stalled_cycles, split_reads, flushes_holding, kept_total, pps_beats,
                     excess_expected, words_delivered));
    foreach (take_spread[n])
      if (take_spread[n] == 0)
        fail("coverage_take", $sformatf("no cycle takes %0d words", n));
    foreach (pop_spread[n])
      if (pop_spread[n] == 0)
        fail("coverage_pop", $sformatf("no cycle pops %0d queue words", n));
    foreach (touch_spread[n])
      if (touch_spread[n] == 0)
        fail("coverage_touch", $sformatf("no cycle reads the first bit of %0d beats", n));
    if (excess_flush_peak[2] == 0 || excess_flush_peak[3] == 0)
      fail("coverage_excess", $sformatf("excess counted at %0d frame ends after two first reads in a cycle and %0d after three",
                     excess_flush_peak[2], excess_flush_peak[3]));

    $display("seed %0d cycles %0d frames %0d beats %0d kept %0d pps %0d words %0d reads %0d discarded %0d idle %0d stalled %0d credits %0d excess %0d errors %0d",
             seed, cycle, frames, data_beats, kept_total, pps_beats, words_delivered, reads_total,
             reads_discarded, idle_cycles, stalled_cycles, returned[CREDIT], returned[EXCESS], errors);
    $display("spread takes %s pops %s first reads %s excess frame ends by peak first reads %s",
             spread_text(take_spread), spread_text(pop_spread), spread_text(touch_spread),
             spread_text(excess_flush_peak));
    if (errors != 0) begin
      string names;
      foreach (failures[check])
        names = {names, " ", check};
      $display("checks failed:%s", names);
    end
    $display("RESULT %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
