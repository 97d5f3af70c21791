// Diagonal sums and leading waves

module bolan_diag_sum #(
  parameter int N_ARRAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            cyc,
  input  logic [4095:0]         weight_eff,
  output logic [5*N_ARRAYS-1:0] lead
);

  logic          sum_clk;
  logic          order_clk;
  logic [1535:0] chunk_sum;
  logic [287:0]  total;
  logic [287:0]  sum;
  logic [47:0]   group_order;
  logic [47:0]   order_next;

  logic [31:0]   removed;
  logic [31:0]   group_pick;
  logic [71:0]   group_sum;
  logic [7:0]    group_valid;
  logic [7:0]    group_win;
  logic [31:0]   winner;
  logic [4:0]    winner_index;

  // Add each diagonal in eight chunks of four rows. Chunks of eight rows miss the clock
  // behind the wide fan-out of the masks.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 32; d++) begin
      for (int k = 0; k < 8; k++) begin
        logic [5:0] partial;

        partial = '0;
        for (int r = 4 * k; r < 4 * k + 4; r++)
          partial = partial + 6'(weight_eff[4*(32*r + (r + d) % 32) +: 4]);
        chunk_sum[6*(8*d+k) +: 6] <= partial;
      end
    end
  end

  // Finish the sums in cycle 6
  always_comb begin
    for (int d = 0; d < 32; d++) begin
      total[9*d +: 9] = '0;
      for (int k = 0; k < 8; k++)
        total[9*d +: 9] = total[9*d +: 9] + 9'(chunk_sum[6*(8*d+k) +: 6]);
    end
  end

  bolan_clock_gate u_sum_gate (
    .clk    (clk),
    .en     (cyc == 4'd6),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk)
    sum <= total;

  // Order each group of four diagonals in cycle 7
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      int bit_index;

      bit_index = 6 * g;
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          order_next[bit_index] = sum[9*(4*g+p) +: 9] >= sum[9*(4*g+q) +: 9];
          bit_index++;
        end
      end
    end
  end

  bolan_clock_gate u_order_gate (
    .clk    (clk),
    .en     (cyc == 4'd7),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (order_clk)
  );

  always_ff @(posedge order_clk)
    group_order <= order_next;

  // Pick the remaining best diagonal in every group of four
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      int bit_index;
      logic [5:0] order;

      order = group_order[6*g +: 6];
      for (int p = 0; p < 4; p++)
        group_pick[4*g+p] = !removed[4*g+p];
      bit_index = 0;
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          if (!removed[4*g+q] && !order[bit_index])
            group_pick[4*g+p] = 1'b0;
          if (!removed[4*g+p] && order[bit_index])
            group_pick[4*g+q] = 1'b0;
          bit_index++;
        end
      end
      group_valid[g] = |group_pick[4*g +: 4];
      group_sum[9*g +: 9] = '0;
      for (int p = 0; p < 4; p++)
        if (group_pick[4*g+p])
          group_sum[9*g +: 9] = group_sum[9*g +: 9] | sum[9*(4*g+p) +: 9];
    end
  end

  // Pick the best group. Ties go to the lower group, which holds the lower diagonals.
  always_comb begin
    group_win = group_valid;
    for (int g = 0; g < 8; g++) begin
      for (int h = g + 1; h < 8; h++) begin
        if (group_valid[h] && group_sum[9*g +: 9] < group_sum[9*h +: 9])
          group_win[g] = 1'b0;
        if (group_valid[g] && group_sum[9*g +: 9] >= group_sum[9*h +: 9])
          group_win[h] = 1'b0;
      end
    end
    winner_index = '0;
    for (int d = 0; d < 32; d++) begin
      winner[d] = group_pick[d] && group_win[d/4];
      if (winner[d])
        winner_index = winner_index | 5'(d);
    end
  end

  // Rank one leading wave a cycle from cycle 8
  always_ff @(posedge clk) begin
    if (cyc == 4'd7)
      removed <= '0;
    else
      removed <= removed | winner;
  end

  for (genvar a = 0; a < N_ARRAYS; a++) begin : g_lead
    logic       lead_clk;
    logic [4:0] lead_held;

    bolan_clock_gate u_gate (
      .clk    (clk),
      .en     (cyc == 4'(8 + a)),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (lead_clk)
    );

    always_ff @(posedge lead_clk)
      lead_held <= winner_index;

    assign lead[5*a +: 5] = lead_held;
  end

endmodule
