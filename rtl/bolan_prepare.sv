// Carried matching and condition bits

module bolan_prepare (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    cyc,
  input  logic [4095:0] live_weight,
  input  logic [1023:0] several,
  input  logic [31:0]   row_open,
  input  logic [31:0]   column_open,
  input  logic [31:0]   chosen_valid,
  input  logic [159:0]  chosen_output,
  input  logic [31:0]   issue_valid,
  input  logic [159:0]  issue_output,
  input  logic [31:0]   select_valid,
  input  logic [159:0]  select_input,
  output logic [2815:0] cond_staged,
  output logic [1279:0] cond_direct_low,
  output logic [31:0]   carried_row_kept,
  output logic [159:0]  carried_row_output,
  output logic [31:0]   carried_col_kept,
  output logic [159:0]  carried_col_input
);

  localparam int GROUP_ROWS = 11;

  logic          row_clk;
  logic          column_clk;
  logic          pass_clk;
  logic          pass_start;

  logic [1023:0] keep_point;
  logic [127:0]  row_next;
  logic [127:0]  column_next;
  logic [127:0]  row_weight;
  logic [127:0]  column_weight;
  logic [31:0]   row_kept;
  logic [31:0]   column_kept;

  logic [2:0]    group_select;
  logic [31:0]   row_select;
  logic [43:0]   group_carried;
  logic [10:0]   group_issue_valid;
  logic [54:0]   group_issue_output;
  logic [1407:0] group_cond;

  assign pass_start = cyc == 4'd15;

  // Apply the drop rule to the chosen matching in cycle 11, ahead of its issue check.
  // Live weights and flags load only at the ends of even cycles, so cycle 11 sees the
  // weights of cycle 12, and the issue check only removes edges, so masking the result
  // with the issue register gives the drop rule of cycle 12. A kept edge is unmasked and
  // holds more than one envelope, so its carried weight is non-zero.
  always_comb begin
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 32; j++)
        keep_point[32*i+j] = chosen_valid[i] && row_open[i] && column_open[j]
                             && several[32*i+j] && chosen_output[5*i +: 5] == 5'(j);
  end

  // Read the weight of each row's chosen edge
  always_comb begin
    row_next = '0;
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 32; j++)
        row_next[4*i +: 4] = row_next[4*i +: 4]
                           | (live_weight[4*(32*i+j) +: 4] & {4{keep_point[32*i+j]}});
  end

  bolan_clock_gate u_row_gate (
    .clk    (clk),
    .en     (cyc == 4'd11),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (row_clk)
  );

  always_ff @(posedge row_clk)
    row_weight <= row_next;

  // Move each carried weight to its column in cycle 12
  always_comb begin
    for (int j = 0; j < 32; j++)
      column_next[4*j +: 4] = select_valid[j] ? row_weight[4*select_input[5*j +: 5] +: 4]
                                              : 4'd0;
  end

  bolan_clock_gate u_column_gate (
    .clk    (clk),
    .en     (cyc == 4'd12),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (column_clk)
  );

  always_ff @(posedge column_clk)
    column_weight <= column_next;

  // Flag the kept edges of the issued matching
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      row_kept[k] = issue_valid[k] && row_weight[4*k +: 4] != 4'd0;
      column_kept[k] = column_weight[4*k +: 4] != 4'd0;
    end
  end

  // Select the row group of the next cycle, rows 0-10 in 13, 11-21 in 14 and 22-31 in
  // 15. The selects come from flops to keep the cycle decode off the comparator paths.
  always_ff @(posedge clk) begin
    group_select <= {cyc == 4'd14, cyc == 4'd13, cyc == 4'd12};
    for (int g = 0; g < 3; g++)
      for (int r = 0; r < GROUP_ROWS; r++)
        if (GROUP_ROWS * g + r < 32)
          row_select[GROUP_ROWS*g+r] <= (cyc == 4'(12 + g)) && row_open[GROUP_ROWS*g+r];
  end

  // Take the carried weight and the issued edge of each selected row
  always_comb begin
    group_carried = '0;
    group_issue_valid = '0;
    group_issue_output = '0;
    for (int g = 0; g < 3; g++) begin
      for (int r = 0; r < GROUP_ROWS; r++) begin
        int row;

        row = GROUP_ROWS * g + r;
        if (row < 32) begin
          if (group_select[g]) begin
            group_carried[4*r +: 4] = group_carried[4*r +: 4]
                                    | (row_weight[4*row +: 4] & {4{issue_valid[row]}});
            group_issue_valid[r] = group_issue_valid[r] | issue_valid[row];
            group_issue_output[5*r +: 5] = group_issue_output[5*r +: 5]
                                         | issue_output[5*row +: 5];
          end
        end
      end
    end
  end

  // Compute the condition bits of one row group on the shared comparators
  for (genvar r = 0; r < GROUP_ROWS; r++) begin : g_compare
    for (genvar j = 0; j < 32; j++) begin : g_column
      logic [3:0] weight;
      logic [3:0] column_limit;
      logic [4:0] above_column;
      logic       allowed;

      // Take the weight of this column in the selected row, with the row mask
      always_comb begin
        weight = '0;
        for (int g = 0; g < 3; g++)
          if (GROUP_ROWS * g + r < 32)
            weight = weight | (live_weight[4*(32*(GROUP_ROWS*g+r)+j) +: 4]
                               & {4{row_select[GROUP_ROWS*g+r]}});
      end

      // Apply the column mask through the column's carried weight and the issued-edge
      // check, which all rows share. A limit of 15 clears b2 and b3.
      assign column_limit = column_weight[4*j +: 4] | {4{!column_open[j]}};
      assign above_column = {1'b0, weight} + {1'b0, ~column_limit};
      assign allowed = column_open[j]
                       && !(group_issue_valid[r] && group_issue_output[5*r +: 5] == 5'(j));

      // Clear b0 and b3 on every issued edge. The arrays never pick b1 or b2 there,
      // because both copies of an issued edge are alive or dead together.
      assign group_cond[128*r + 4*j] = weight != 4'd0 && allowed;
      assign group_cond[128*r + 4*j + 1] = weight > group_carried[4*r +: 4] && column_open[j];
      assign group_cond[128*r + 4*j + 2] = above_column[4];
      assign group_cond[128*r + 4*j + 3] = above_column[4] && allowed
                                           && above_column[3:0] >= group_carried[4*r +: 4];
    end
  end

  // Stage the first two groups, then load every row together at the end of cycle 15.
  // A staged bit passes two flops and reaches the arrays as it is. The rows loaded
  // directly reach them inverted, which saves an inverter on each of their bits.
  for (genvar i = 0; i < 32; i++) begin : g_row
    logic cond_clk;

    bolan_clock_gate u_gate (
      .clk    (clk),
      .en     (pass_start),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (cond_clk)
    );

    if (i < 2 * GROUP_ROWS) begin : g_staged
      logic         stage_clk;
      logic [127:0] staged;
      logic [127:0] cond_low;

      bolan_clock_gate u_stage_gate (
        .clk    (clk),
        .en     (group_select[i / GROUP_ROWS]),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (stage_clk)
      );

      always_ff @(posedge stage_clk)
        staged <= group_cond[128*(i % GROUP_ROWS) +: 128];

      always_ff @(posedge cond_clk)
        cond_low <= ~staged;

      assign cond_staged[128*i +: 128] = ~cond_low;
    end else begin : g_direct
      logic [127:0] cond_high;

      always_ff @(posedge cond_clk)
        cond_high <= group_cond[128*(i - 2*GROUP_ROWS) +: 128];

      assign cond_direct_low[128*(i - 2*GROUP_ROWS) +: 128] = ~cond_high;
    end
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
