// Register group clock gate

module bolan_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // Open during reset so gated registers take their reset values
  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (en | rst),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
