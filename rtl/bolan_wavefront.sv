// Wrapped wavefront array

module bolan_wavefront (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    cyc,
  input  logic [4:0]    lead,
  input  logic [2815:0] cond_staged,
  input  logic [1279:0] cond_direct_low,
  input  logic [31:0]   carried_row_kept,
  input  logic [159:0]  carried_row_output,
  input  logic [31:0]   carried_col_kept,
  input  logic [159:0]  carried_col_input,
  output logic [31:0]   result_row_granted,
  output logic [159:0]  result_row_output,
  output logic [31:0]   result_col_granted
);

  logic          pass_end;
  logic          result_clk;

  logic [31:0]   first_diagonal;
  logic [31:0]   second_diagonal;
  logic [4:0]    first_index;
  logic [159:0]  first_column;

  logic [31:0]   row_granted;
  logic [31:0]   column_granted;
  logic [31:0]   row_dead;
  logic [31:0]   column_dead;
  logic [31:0]   row_open_alone;
  logic [31:0]   row_open_alive;
  logic [31:0]   column_open_alone;
  logic [31:0]   column_open_alive;
  logic [159:0]  row_column;

  logic [1023:0] open;
  logic [31:0]   both_diagonals;
  logic [31:0]   row_even;
  logic [31:0]   row_odd;
  logic [31:0]   column_even;
  logic [31:0]   column_odd;
  logic [31:0]   row_first;
  logic [31:0]   row_second;
  logic [31:0]   column_first;
  logic [31:0]   column_second;
  logic [31:0]   row_grant_now;
  logic [31:0]   column_grant_now;
  logic [159:0]  column_now;

  assign pass_end = cyc == 4'd15;

  // Step the first diagonal by two each cycle, restart from the lead
  always_ff @(posedge clk) begin
    if (pass_end) begin
      first_diagonal <= 32'd1 << lead;
      first_index <= lead;
    end else begin
      first_diagonal <= {first_diagonal[29:0], first_diagonal[31:30]};
      first_index <= first_index + 5'd2;
    end
  end

  assign second_diagonal = {first_diagonal[30:0], first_diagonal[31]};

  // Split each free row and column by whether its carried edge is alive
  assign row_open_alive = ~row_granted & carried_row_kept & ~row_dead;
  assign row_open_alone = ~row_granted & ~(carried_row_kept & ~row_dead);
  assign column_open_alive = ~column_granted & carried_col_kept & ~column_dead;
  assign column_open_alone = ~column_granted & ~(carried_col_kept & ~column_dead);

  // Find the open crosspoints
  for (genvar i = 0; i < 32; i++) begin : g_row
    for (genvar j = 0; j < 32; j++) begin : g_column
      logic [3:0] bits;

      // Rows 22 to 31 arrive inverted
      if (i < 22) begin : g_staged
        assign bits = cond_staged[4*(32*i+j) +: 4];
      end else begin : g_direct
        assign bits = ~cond_direct_low[4*(32*(i-22)+j) +: 4];
      end
      assign open[32*i+j] = (bits[0] && row_open_alone[i] && column_open_alone[j])
                         || (bits[1] && row_open_alive[i] && column_open_alone[j])
                         || (bits[2] && row_open_alone[i] && column_open_alive[j])
                         || (bits[3] && row_open_alive[i] && column_open_alive[j]);
    end
  end

  // Read each row's and each column's crosspoint on both diagonals. The two diagonals
  // of a cycle differ in parity, so one tree over the even diagonals and one over the
  // odd ones find both, each with half the inputs of a tree per diagonal.
  assign both_diagonals = first_diagonal | second_diagonal;

  always_comb begin
    row_even = '0;
    row_odd = '0;
    column_even = '0;
    column_odd = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        logic hit;

        hit = open[32*i+j] && both_diagonals[(j-i+32)%32];
        if ((j - i + 32) % 2 == 0) begin
          row_even[i] = row_even[i] | hit;
          column_even[j] = column_even[j] | hit;
        end else begin
          row_odd[i] = row_odd[i] | hit;
          column_odd[j] = column_odd[j] | hit;
        end
      end
    end
    row_first = first_index[0] ? row_odd : row_even;
    row_second = first_index[0] ? row_even : row_odd;
    column_first = first_index[0] ? column_odd : column_even;
    column_second = first_index[0] ? column_even : column_odd;
  end

  // Grant every open crosspoint on the first diagonal. A second-diagonal crosspoint
  // (i, j) yields to (i, j-1), the first of its row, and to (i+1, j), the first of its
  // column.
  always_comb begin
    for (int i = 0; i < 32; i++)
      row_grant_now[i] = row_first[i] || (row_second[i] && !row_first[(i+1)%32]);
    for (int j = 0; j < 32; j++)
      column_grant_now[j] = column_first[j]
                            || (column_second[j] && !column_first[(j+31)%32]);
  end

  // Find the column of each row's grant, one further on the second diagonal
  always_comb begin
    for (int i = 0; i < 32; i++)
      first_column[5*i +: 5] = first_index + 5'(i);
    for (int i = 0; i < 32; i++)
      column_now[5*i +: 5] = row_first[i] ? first_column[5*i +: 5]
                                          : first_column[5*((i+1)%32) +: 5];
  end

  // Hold the column of each granted row. The grant comes too late for a clock gate.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++)
      if (row_grant_now[i])
        row_column[5*i +: 5] <= column_now[5*i +: 5];
  end

  // Record the grants and retire displaced carried edges. The dead flags follow the
  // registered granted flags, so a carried edge dies two cycles after the grant.
  always_ff @(posedge clk) begin
    if (rst || pass_end) begin
      row_granted <= '0;
      column_granted <= '0;
      row_dead <= '0;
      column_dead <= '0;
    end else begin
      row_granted <= row_granted | row_grant_now;
      column_granted <= column_granted | column_grant_now;
      for (int i = 0; i < 32; i++)
        row_dead[i] <= row_dead[i] | row_granted[i]
                     | column_granted[carried_row_output[5*i +: 5]];
      for (int j = 0; j < 32; j++)
        column_dead[j] <= column_dead[j] | column_granted[j]
                        | row_granted[carried_col_input[5*j +: 5]];
    end
  end

  // Load the pass result at the end of cycle 15. An ungranted row shows its carried
  // column, which the merge looks up when that edge survives.
  bolan_clock_gate u_result_gate (
    .clk    (clk),
    .en     (pass_end),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_row_granted <= row_granted | row_grant_now;
    result_col_granted <= column_granted | column_grant_now;
    for (int i = 0; i < 32; i++) begin
      if (row_grant_now[i])
        result_row_output[5*i +: 5] <= column_now[5*i +: 5];
      else if (row_granted[i])
        result_row_output[5*i +: 5] <= row_column[5*i +: 5];
      else
        result_row_output[5*i +: 5] <= carried_row_output[5*i +: 5];
    end
  end

endmodule
