// ----------------------------------------------------------------------
// dscd_xprop_tb.sv
// Four-state reset bench of the top level
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module dscd_xprop_tb;

  localparam real CORE_HALF    = 0.588;
  localparam real LINK_HALF    = 0.8;
  localparam      CHECK_CYCLES = 64;
  localparam      READY_WAIT   = 400;
  localparam      FRAME_WAIT   = 4000;
  localparam      CASE_BEATS   = 64;

  reg          core_clk;
  reg          link_clk;
  reg          core_rst_n;
  reg          link_rst_n;
  reg  [127:0] in_data;
  reg          in_valid;
  reg          in_sof;
  reg  [1:0]   in_slice;
  wire [1:0]   in_ready;
  wire [89:0]  px0_data;
  wire         px0_valid;
  wire         px0_sof;
  wire         px0_eol;
  reg          px0_ready;
  wire [89:0]  px1_data;
  wire         px1_valid;
  wire         px1_sof;
  wire         px1_eol;
  reg          px1_ready;
  reg          frm_vsync;
  reg          frm_enable;
  wire         sts_pps_valid;
  wire         sts_busy;
  wire         sts_frame_done;
  wire [3:0]   sts_error;
  reg          scan_en;
  reg          test_mode;
  reg  [19:0]  scan_in;
  wire [19:0]  scan_out;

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
    .px0_ready      (px0_ready),
    .px1_data       (px1_data),
    .px1_valid      (px1_valid),
    .px1_sof        (px1_sof),
    .px1_eol        (px1_eol),
    .px1_ready      (px1_ready),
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
  // Options
  // ----------------------------------------------------------------------
  // +mode=func or test, +fault=none, no_reset or x_pulse, +check_scan,
  // +reset_cycles=N (link_clk cycles with the pins low, default the
  // interface's power-on minimum of 8)
  reg [8*16-1:0] mode;
  reg [8*16-1:0] fault;
  reg            check_scan;
  reg            test_run;
  integer        reset_cycles;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "func";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    check_scan = $test$plusargs("check_scan");
    test_run = (mode == "test");
    if (mode != "func" && mode != "test") begin
      $display("XPROP ERROR unknown mode %0s", mode);
      $finish;
    end
    if (fault != "none" && fault != "no_reset" && fault != "x_pulse") begin
      $display("XPROP ERROR unknown fault %0s", fault);
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  // Both start unknown and run from 2 ns, at their functional periods
  initial begin
    #2;
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #2.3;
    link_clk = 1'b0;
    forever #(LINK_HALF) link_clk = !link_clk;
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------
  // Each output keeps its count of samples with an unknown bit, the time
  // of the first, how many of those came while its stream's valid was
  // not low, and how many samples it had with that valid high. pxN_sof,
  // pxN_eol and pxN_data are judged only while pxN_valid is high, and
  // must have been sampled so at least once.
  localparam OUTPUTS = 14;

  reg [8*16-1:0] output_name   [0:OUTPUTS-1];
  integer        sample_count  [0:OUTPUTS-1];
  integer        unknown_count [0:OUTPUTS-1];
  integer        valid_count   [0:OUTPUTS-1];
  integer        active_count  [0:OUTPUTS-1];
  real           first_unknown [0:OUTPUTS-1];
  reg            qualified     [0:OUTPUTS-1];
  reg            checking;
  integer        index;

  initial begin
    output_name[0]  = "in_ready";
    output_name[1]  = "px0_valid";
    output_name[2]  = "px0_sof";
    output_name[3]  = "px0_eol";
    output_name[4]  = "px1_valid";
    output_name[5]  = "px1_sof";
    output_name[6]  = "px1_eol";
    output_name[7]  = "sts_pps_valid";
    output_name[8]  = "sts_busy";
    output_name[9]  = "sts_frame_done";
    output_name[10] = "sts_error";
    output_name[11] = "scan_out";
    output_name[12] = "px0_data";
    output_name[13] = "px1_data";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      sample_count[index] = 0;
      unknown_count[index] = 0;
      valid_count[index] = 0;
      active_count[index] = 0;
      qualified[index] = (index == 2) || (index == 3) || (index == 5) || (index == 6) || (index >= 12);
    end
  end

  task check_output(input integer id, input [19:0] value, input integer width, input valid);
    begin
      sample_count[id] = sample_count[id] + 1;
      if (valid === 1'b1)
        active_count[id] = active_count[id] + 1;
      if ((^(value & ((20'd1 << width) - 1))) === 1'bx) begin
        if (unknown_count[id] == 0)
          first_unknown[id] = $realtime;
        unknown_count[id] = unknown_count[id] + 1;
        if (valid !== 1'b0)
          valid_count[id] = valid_count[id] + 1;
      end
    end
  endtask

  // Outputs are sampled at the falling edge of their own clock
  always @(negedge core_clk)
    if (checking) begin
      check_output(1, px0_valid, 1, 1'b1);
      check_output(2, px0_sof, 1, px0_valid);
      check_output(3, px0_eol, 1, px0_valid);
      check_output(4, px1_valid, 1, 1'b1);
      check_output(5, px1_sof, 1, px1_valid);
      check_output(6, px1_eol, 1, px1_valid);
      check_output(7, sts_pps_valid, 1, 1'b1);
      check_output(8, sts_busy, 1, 1'b1);
      check_output(9, sts_frame_done, 1, 1'b1);
      check_output(10, sts_error, 4, 1'b1);
      if (check_scan)
        check_output(11, scan_out, 20, 1'b1);
      check_output(12, ^px0_data, 1, px0_valid);
      check_output(13, ^px1_data, 1, px1_valid);
    end

  always @(negedge link_clk)
    if (checking)
      check_output(0, in_ready, 2, 1'b1);

  // ----------------------------------------------------------------------
  // Frame of the narrow case
  // ----------------------------------------------------------------------
  // One frame after the idle check, so that the pixel valids rise and the
  // qualified outputs are sampled with them high
  integer     cycle;
  integer     idle_errors;
  integer     failed;
  integer     samples;
  reg [31:0]  case_meta [0:10];
  reg [127:0] case_pps  [0:7];
  reg [127:0] case_col0 [0:CASE_BEATS-1];
  reg [127:0] case_col1 [0:CASE_BEATS-1];
  integer     beats_sent;
  integer     done_seen;
  integer     column_sent [0:1];

  initial begin
    $readmemh("tests/cases/narrow/f0/meta.hex", case_meta);
    $readmemh("tests/cases/narrow/f0/pps.hex", case_pps);
    $readmemh("tests/cases/narrow/f0/col0.hex", case_col0);
    $readmemh("tests/cases/narrow/f0/col1.hex", case_col1);
  end

  always @(posedge core_clk)
    if (sts_frame_done === 1'b1)
      done_seen = done_seen + 1;

  // Offers a beat from a falling link_clk edge until a rising edge takes
  // it, then returns the pins to idle with unknown data
  task send_beat(input [127:0] data, input sof, input [1:0] slice, input pps);
    integer wait_cycles;
    begin
      @(negedge link_clk);
      in_valid = 1'b1;
      in_data = data;
      in_sof = sof;
      in_slice = slice;
      wait_cycles = 0;
      while ((pps ? (in_ready !== 2'b11) : (in_ready[slice] !== 1'b1)) && wait_cycles < READY_WAIT) begin
        @(negedge link_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles == READY_WAIT) begin
        $display("XPROP ERROR in_ready %b held a beat for %0d link_clk cycles", in_ready, READY_WAIT);
        idle_errors = idle_errors + 1;
      end else begin
        beats_sent = beats_sent + 1;
      end
      @(posedge link_clk);
      #0.1;
      in_valid = 1'b0;
      in_data = {128{1'bx}};
      in_sof = 1'bx;
      in_slice = 2'bxx;
    end
  endtask

  task send_frame;
    integer beat;
    integer column;
    begin
      for (beat = 0; beat < 8 && idle_errors == 0; beat = beat + 1)
        send_beat(case_pps[beat], beat == 0, 2'd0, 1'b1);
      column_sent[0] = 0;
      column_sent[1] = 0;
      column = 0;
      while ((column_sent[0] < case_meta[0] || column_sent[1] < case_meta[1]) && idle_errors == 0) begin
        if (column_sent[column] < case_meta[column]) begin
          send_beat(column == 0 ? case_col0[column_sent[0]] : case_col1[column_sent[1]], 1'b0, column, 1'b0);
          column_sent[column] = column_sent[column] + 1;
        end
        column = 1 - column;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset sequence
  // ----------------------------------------------------------------------
  initial begin
    idle_errors = 0;
    beats_sent = 0;
    done_seen = 0;
    checking = 1'b0;

    // Data and scan inputs stay unknown except in a beat
    in_data = {128{1'bx}};
    in_sof = 1'bx;
    in_slice = 2'bxx;
    scan_in = {20{1'bx}};

    // Both pins low for whole link_clk periods
    #3;
    in_valid = 1'b0;
    px0_ready = 1'b1;
    px1_ready = 1'b1;
    frm_vsync = 1'b0;
    frm_enable = 1'b1;
    scan_en = 1'b0;
    test_mode = test_run;
    if (fault != "no_reset") begin
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
    end
    #(reset_cycles * 2 * LINK_HALF);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    $display("XPROP RELEASE at %0.3f ns after %0d link_clk cycles, mode %0s, fault %0s", $realtime, reset_cycles,
             mode, fault);

    // Every control output known from the release on
    checking = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      if (fault == "x_pulse" && cycle == 16) begin
        @(negedge link_clk);
        link_rst_n = 1'bx;
        @(negedge link_clk);
        link_rst_n = 1'b1;
      end
    end
    @(negedge core_clk);

    // Idle values once both domains have left reset
    if (in_ready !== 2'b11 || px0_valid !== 1'b0 || px1_valid !== 1'b0 || sts_busy !== 1'b0
        || sts_frame_done !== 1'b0 || sts_pps_valid !== 1'b0 || sts_error !== 4'b0000) begin
      $display("XPROP IDLE WRONG in_ready %b px0_valid %b px1_valid %b sts_busy %b sts_frame_done %b sts_pps_valid %b sts_error %b",
               in_ready, px0_valid, px1_valid, sts_busy, sts_frame_done, sts_pps_valid, sts_error);
      idle_errors = idle_errors + 1;
    end

    // One frame, still checked, then the outputs at rest. A wrong idle
    // state or a beat that does not transfer ends the traffic.
    send_frame;
    cycle = 0;
    while (done_seen == 0 && idle_errors == 0 && cycle < FRAME_WAIT) begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
    if (done_seen == 0 && idle_errors == 0) begin
      $display("XPROP ERROR no sts_frame_done within %0d core_clk cycles of the frame's last beat", FRAME_WAIT);
      idle_errors = idle_errors + 1;
    end
    $display("frame of %0d beats sent, sts_frame_done after %0d more core_clk cycles", beats_sent, cycle);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    failed = idle_errors;
    samples = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      samples = samples + sample_count[index];
      if (qualified[index] && active_count[index] == 0) begin
        $display("XPROP ERROR %0s was never sampled with its valid high", output_name[index]);
        failed = failed + 1;
      end else if (unknown_count[index] != 0 && qualified[index] && valid_count[index] == 0) begin
        $display("XPROP QUALIFIED %0s unknown in %0d of %0d samples, each with its valid low, and known in all %0d with it high",
                 output_name[index], unknown_count[index], sample_count[index], active_count[index]);
      end else if (unknown_count[index] != 0) begin
        $display("XPROP UNKNOWN %0s in %0d of %0d samples from %0.3f ns, %0d of them with valid not low",
                 output_name[index], unknown_count[index], sample_count[index], first_unknown[index],
                 valid_count[index]);
        failed = failed + 1;
      end else if (sample_count[index] != 0) begin
        $display("XPROP KNOWN %0s in %0d samples", output_name[index], sample_count[index]);
      end
    end
    if (samples == 0)
      failed = failed + 1;
    $display("XPROP CHECKED %0d samples, %0d outputs or idle values wrong", samples, failed);
    if (failed == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
