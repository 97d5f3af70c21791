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
  output logic [4095:0] weight_eff,
  output logic [1023:0] flag
);

  logic [31:0] row_open;
  logic [31:0] column_open;

  // Copy the masks here one cycle late, so that their wide fan-out starts inside this
  // array. The masks change only at the end of cycle 15, and no unit samples the
  // effective weights in cycle 0.
  always_ff @(posedge clk) begin
    row_open <= ~in_mask;
    column_open <= ~(out_mask | bpm);
  end

  for (genvar i = 0; i < 32; i++) begin : g_row
    for (genvar j = 0; j < 32; j++) begin : g_column
      logic       write;
      logic       live_clk;
      logic [3:0] live_weight;
      logic       live_flag;

      // Open the crosspoint when its row bus names this column
      assign write = wb_valid[i] && wb_output[5*i +: 5] == 5'(j);

      bolan_clock_gate u_gate (
        .clk    (clk),
        .en     (write),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (live_clk)
      );

      always_ff @(posedge live_clk) begin
        live_weight <= wb_weight[4*i +: 4];
        live_flag <= wb_flag[i];
      end

      assign weight_eff[4*(32*i+j) +: 4] = live_weight & {4{row_open[i] & column_open[j]}};
      assign flag[32*i+j] = live_flag;
    end
  end

endmodule
