// Reset synchronizer with test bypass

module bolan_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // Bypass both stages in test mode so the pin resets directly
  assign rst = test_mode ? !rst_n_pin : !stage2;

endmodule
