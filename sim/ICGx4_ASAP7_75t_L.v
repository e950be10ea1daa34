// ----------------------------------------------------------------------
// ICGx4_ASAP7_75t_L.v
// Simulation model of the stronger kit clock gate
// ----------------------------------------------------------------------
module ICGx4_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // Same function as the x2 cell, with more drive
  ICGx2_ASAP7_75t_L u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
