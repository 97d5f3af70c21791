// Live weights and flags

module bolan_weights (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [31:0]   wb_valid,
  input  logic [159:0]  wb_output,
  input  logic [127:0]  wb_weight,
  input  logic [31:0]   wb_flag,
  input  logic [31:0]   in_mask,
  input  logic [31:0]   out_mask,
  input  logic [31:0]   bpm,
  output logic [4095:0] live_weight,
  output logic [1023:0] several,
  output logic [31:0]   row_open,
  output logic [31:0]   column_open
);

  logic gate_open;

  // Copy the masks here one cycle late, so that their wide fan-out starts inside this
  // array. The masks change only at the end of cycle 15, and no unit samples the
  // weights in cycle 0. Each consumer applies them where it is cheapest.
  always_ff @(posedge clk) begin
    row_open <= ~in_mask;
    column_open <= ~(out_mask | bpm);
  end

  // Open the crosspoint gates through their scan enable during reset. This keeps the
  // reset out of the 1,024 write enables and gives the same gated clock.
  assign gate_open = scan_en | rst;

  for (genvar i = 0; i < 32; i++) begin : g_row
    for (genvar j = 0; j < 32; j++) begin : g_column
      logic       write;
      logic       live_clk;
      logic [3:0] weight_low;
      logic       flag;

      // Open the crosspoint when its row bus names this column
      assign write = wb_valid[i] && wb_output[5*i +: 5] == 5'(j);

      bolan_clock_gate u_gate (
        .clk    (clk),
        .en     (write),
        .rst    (1'b0),
        .scan_en(gate_open),
        .gclk   (live_clk)
      );

      // Hold the weight inverted and the flag as it is, so the flops drive the weight
      // and the complement of the flag (more than one envelope) from their inverted
      // outputs
      always_ff @(posedge live_clk) begin
        weight_low <= ~wb_weight[4*i +: 4];
        flag <= wb_flag[i];
      end

      assign live_weight[4*(32*i+j) +: 4] = ~weight_low;
      assign several[32*i+j] = ~flag;
    end
  end

endmodule
