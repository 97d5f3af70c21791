// Carried matching and condition bits

module bolan_prepare (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    cyc,
  input  logic [4095:0] weight_eff,
  input  logic [1023:0] flag,
  input  logic [31:0]   issue_valid,
  input  logic [159:0]  issue_output,
  input  logic [31:0]   select_valid,
  input  logic [159:0]  select_input,
  output logic [4095:0] cond,
  output logic [31:0]   carried_row_kept,
  output logic [159:0]  carried_row_output,
  output logic [31:0]   carried_col_kept,
  output logic [159:0]  carried_col_input
);

  logic          pass_start;
  logic          pass_clk;

  logic [1023:0] issued;
  logic [127:0]  row_weight;
  logic [127:0]  column_weight;
  logic [31:0]   row_kept;
  logic [31:0]   column_kept;

  assign pass_start = cyc == 4'd15;

  // Mark the crosspoint of every issued edge
  always_comb begin
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 32; j++)
        issued[32*i+j] = issue_valid[i] && issue_output[5*i +: 5] == 5'(j);
  end

  // Apply the drop rule by row. Live weights and flags load only at the ends of even
  // cycles, so cycle 13 already sees the values of cycle 14. The carried weight of a
  // dropped edge is 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      logic [4:0] column;

      column = issue_output[5*i +: 5];
      if (issue_valid[i] && !flag[32*i + int'(column)])
        row_weight[4*i +: 4] <= weight_eff[4*(32*i + int'(column)) +: 4];
      else
        row_weight[4*i +: 4] <= 4'd0;
    end
  end

  // Move each carried weight to its column in cycle 14
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (select_valid[j])
        column_weight[4*j +: 4] <= row_weight[4*int'(select_input[5*j +: 5]) +: 4];
      else
        column_weight[4*j +: 4] <= 4'd0;
    end
  end

  // Flag the kept edges
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      row_kept[k] = row_weight[4*k +: 4] != 4'd0;
      column_kept[k] = column_weight[4*k +: 4] != 4'd0;
    end
  end

  // Condition bits from the weights of cycle 15, one gate per row
  for (genvar i = 0; i < 32; i++) begin : g_row
    logic         row_clk;
    logic [127:0] row_cond;
    logic [127:0] cond_low;

    for (genvar j = 0; j < 32; j++) begin : g_column
      logic [3:0] weight;
      logic [4:0] above_column;

      // Compare by carries. The low bits of above_column hold weight - cc - 1 for b3.
      assign weight = weight_eff[4*(32*i+j) +: 4];
      assign above_column = {1'b0, weight} + {1'b0, ~column_weight[4*j +: 4]};

      // Clear b0 and b3 on every issued edge. The arrays never pick b1 or b2 there,
      // because both copies of an issued edge are alive or dead together.
      assign row_cond[4*j +: 4] = {above_column[4] && above_column[3:0] >= row_weight[4*i +: 4]
                                     && !issued[32*i+j],
                                   above_column[4],
                                   weight > row_weight[4*i +: 4],
                                   weight != 4'd0 && !issued[32*i+j]};
    end

    bolan_clock_gate u_gate (
      .clk    (clk),
      .en     (pass_start),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (row_clk)
    );

    // Hold the complement so the flops drive the arrays from their inverted outputs
    always_ff @(posedge row_clk)
      cond_low <= ~row_cond;

    assign cond[128*i +: 128] = ~cond_low;
  end

  // Load the carried matching of the next pass
  bolan_clock_gate u_pass_gate (
    .clk    (clk),
    .en     (pass_start),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      carried_row_kept <= '0;
      carried_col_kept <= '0;
    end else begin
      carried_row_kept <= row_kept;
      carried_col_kept <= column_kept;
    end
    carried_row_output <= issue_output;
    carried_col_input <= select_input;
  end

endmodule
