// ----------------------------------------------------------------------
// scan_flush_tb.sv
// Shift bench for the scan flush of either level
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_tb;

  parameter CHAINS     = 20;
  parameter MAX_CYCLES = 8192;

  reg               core_clk;
  reg               link_clk;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];

  // Shift mode: scan_en and test_mode high, resets released, every
  // functional input unknown so that no chain can depend on one
`ifdef FLUSH_TOP
  dscd_top dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .core_rst_n     (1'b1),
    .link_rst_n     (1'b1),
    .in_data        ({128{1'bx}}),
    .in_valid       (1'bx),
    .in_sof         (1'bx),
    .in_slice       (2'bxx),
    .in_ready       (),
    .px0_data       (),
    .px0_valid      (),
    .px0_sof        (),
    .px0_eol        (),
    .px0_ready      (1'bx),
    .px1_data       (),
    .px1_valid      (),
    .px1_sof        (),
    .px1_eol        (),
    .px1_ready      (1'bx),
    .frm_vsync      (1'bx),
    .frm_enable     (1'bx),
    .sts_pps_valid  (),
    .sts_busy       (),
    .sts_frame_done (),
    .sts_error      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  dscd_slice dut (
    .core_clk        (core_clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .beat_valid      (1'bx),
    .beat_pps        (1'bx),
    .beat_first      (1'bx),
    .beat_data       ({128{1'bx}}),
    .beat_ready      (),
    .credit_return   (),
    .frame_active    (),
    .starved         (),
    .pps_ok          (),
    .err_unsupported (),
    .err_excess      (),
    .frame_end       (),
    .px_data         (),
    .px_valid        (),
    .px_sof          (),
    .px_eol          (),
    .px_ready        (1'bx)
  );
`endif

  // Both clocks at the shift period of 10 ns
  reg [1023:0] stimulus_file;
  reg [1023:0] output_file;
  integer      cycles;
  integer      cycle;
  integer      stream;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("out=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FLUSH ERROR: +stimulus, +out and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FLUSH ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    stream = $fopen(output_file, "w");

    core_clk = 1'b0;
    link_clk = 1'b0;
    scan_in = stimulus[0];
    #5;
    $fdisplay(stream, "%b", scan_out);

    // Record k holds scan_out after k rising edges
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #5;
      core_clk = 1'b1;
      link_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      link_clk = 1'b0;
      $fdisplay(stream, "%b", scan_out);
    end
    $fclose(stream);
    $display("FLUSH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
