// ----------------------------------------------------------------------
// ICGx4_ASAP7_75t_R.v
// Simulation model of the kit clock gate, x4 drive, regular threshold
// ----------------------------------------------------------------------
module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // A flavor swap changes the delay, not the function
  ICGx2_ASAP7_75t_L u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
