// Diagonal sums and leading waves

module bolan_diag_sum #(
  parameter int N_ARRAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            cyc,
  input  logic [4095:0]         live_weight,
  input  logic [31:0]           row_open,
  input  logic [31:0]           column_open,
  output logic [5*N_ARRAYS-1:0] lead
);

  logic         chunk_clk;
  logic         even_clk;
  logic [31:0]  select_even;
  logic [31:0]  select_odd;
  logic [447:0] chunk_sum;
  logic [143:0] total;
  logic [143:0] even_sum;

  // Sum the even diagonals in cycle 5 and the odd ones in cycle 6 on one set of adders.
  // Live weights load only at the ends of even cycles and the masks change only at the
  // end of cycle 15, so both cycles see the weights of cycle 5. The row selects come
  // from flops to keep the cycle decode off the adder paths.
  always_ff @(posedge clk) begin
    select_even <= row_open & {32{cyc == 4'd4}};
    select_odd <= row_open & {32{cyc == 4'd5}};
  end

  // Add each diagonal in four chunks of eight rows, with the masks applied at the inputs
  bolan_clock_gate u_chunk_gate (
    .clk    (clk),
    .en     (cyc == 4'd5 || cyc == 4'd6),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 4; c++) begin
        logic [6:0] partial;

        partial = '0;
        for (int r = 8 * c; r < 8 * c + 8; r++) begin
          int         even_column;
          int         odd_column;
          logic [3:0] weight;

          even_column = (r + 2 * k) % 32;
          odd_column = (r + 2 * k + 1) % 32;
          weight = live_weight[4*(32*r + even_column) +: 4]
                   & {4{select_even[r] & column_open[even_column]}}
                 | live_weight[4*(32*r + odd_column) +: 4]
                   & {4{select_odd[r] & column_open[odd_column]}};
          partial = partial + 7'(weight);
        end
        chunk_sum[7*(4*k+c) +: 7] <= partial;
      end
    end
  end

  // Finish the sums, the even ones in cycle 6 and the odd ones in cycle 7
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      total[9*k +: 9] = '0;
      for (int c = 0; c < 4; c++)
        total[9*k +: 9] = total[9*k +: 9] + 9'(chunk_sum[7*(4*k+c) +: 7]);
    end
  end

  bolan_clock_gate u_even_gate (
    .clk    (clk),
    .en     (cyc == 4'd6),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (even_clk)
  );

  always_ff @(posedge even_clk)
    even_sum <= total;

  if (N_ARRAYS == 1) begin : g_single
    logic         pair_clk;
    logic         quad_clk;
    logic         lead_clk;
    logic [143:0] pair_value;
    logic [15:0]  pair_odd;
    logic [35:0]  quad_value;
    logic [11:0]  quad_index;
    logic [143:0] pair_next;
    logic [15:0]  pair_odd_next;
    logic [35:0]  quad_next;
    logic [11:0]  quad_index_next;
    logic [4:0]   lead_next;

    // Only the heaviest diagonal is needed. Compare in a tree in diagonal order, where a
    // right branch wins only when it is heavier, so ties go to the lower diagonal.
    always_comb begin
      for (int k = 0; k < 16; k++) begin
        pair_odd_next[k] = total[9*k +: 9] > even_sum[9*k +: 9];
        pair_next[9*k +: 9] = pair_odd_next[k] ? total[9*k +: 9] : even_sum[9*k +: 9];
      end
    end

    bolan_clock_gate u_pair_gate (
      .clk    (clk),
      .en     (cyc == 4'd7),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_value <= pair_next;
      pair_odd <= pair_odd_next;
    end

    // Reduce the 16 pairs to four in cycle 8
    always_comb begin
      for (int q = 0; q < 4; q++) begin
        logic [8:0] left_value;
        logic [8:0] right_value;
        logic [1:0] left_index;
        logic [1:0] right_index;

        if (pair_value[9*(4*q+1) +: 9] > pair_value[9*(4*q) +: 9]) begin
          left_value = pair_value[9*(4*q+1) +: 9];
          left_index = {1'b1, pair_odd[4*q+1]};
        end else begin
          left_value = pair_value[9*(4*q) +: 9];
          left_index = {1'b0, pair_odd[4*q]};
        end
        if (pair_value[9*(4*q+3) +: 9] > pair_value[9*(4*q+2) +: 9]) begin
          right_value = pair_value[9*(4*q+3) +: 9];
          right_index = {1'b1, pair_odd[4*q+3]};
        end else begin
          right_value = pair_value[9*(4*q+2) +: 9];
          right_index = {1'b0, pair_odd[4*q+2]};
        end
        if (right_value > left_value) begin
          quad_next[9*q +: 9] = right_value;
          quad_index_next[3*q +: 3] = {1'b1, right_index};
        end else begin
          quad_next[9*q +: 9] = left_value;
          quad_index_next[3*q +: 3] = {1'b0, left_index};
        end
      end
    end

    bolan_clock_gate u_quad_gate (
      .clk    (clk),
      .en     (cyc == 4'd8),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_value <= quad_next;
      quad_index <= quad_index_next;
    end

    // Pick the leading wave in cycle 9
    always_comb begin
      logic [8:0] left_value;
      logic [8:0] right_value;
      logic [3:0] left_index;
      logic [3:0] right_index;

      if (quad_value[9 +: 9] > quad_value[0 +: 9]) begin
        left_value = quad_value[9 +: 9];
        left_index = {1'b1, quad_index[3 +: 3]};
      end else begin
        left_value = quad_value[0 +: 9];
        left_index = {1'b0, quad_index[0 +: 3]};
      end
      if (quad_value[27 +: 9] > quad_value[18 +: 9]) begin
        right_value = quad_value[27 +: 9];
        right_index = {1'b1, quad_index[9 +: 3]};
      end else begin
        right_value = quad_value[18 +: 9];
        right_index = {1'b0, quad_index[6 +: 3]};
      end
      lead_next = right_value > left_value ? {1'b1, right_index} : {1'b0, left_index};
    end

    bolan_clock_gate u_lead_gate (
      .clk    (clk),
      .en     (cyc == 4'd9),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (lead_clk)
    );

    always_ff @(posedge lead_clk)
      lead <= lead_next;
  end else begin : g_ranked
    logic          odd_clk;
    logic          order_clk;
    logic [143:0]  odd_sum;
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

    bolan_clock_gate u_odd_gate (
      .clk    (clk),
      .en     (cyc == 4'd7),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (odd_clk)
    );

    always_ff @(posedge odd_clk)
      odd_sum <= total;

    // Interleave the sums in diagonal order
    always_comb begin
      for (int k = 0; k < 16; k++) begin
        sum[9*(2*k) +: 9] = even_sum[9*k +: 9];
        sum[9*(2*k+1) +: 9] = odd_sum[9*k +: 9];
      end
    end

    // Order each group of four diagonals in cycle 8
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
      .en     (cyc == 4'd8),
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

    // Rank one leading wave a cycle from cycle 9
    always_ff @(posedge clk) begin
      if (cyc == 4'd8)
        removed <= '0;
      else
        removed <= removed | winner;
    end

    for (genvar a = 0; a < N_ARRAYS; a++) begin : g_lead
      logic       lead_clk;
      logic [4:0] lead_held;

      bolan_clock_gate u_gate (
        .clk    (clk),
        .en     (cyc == 4'(9 + a)),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (lead_clk)
      );

      always_ff @(posedge lead_clk)
        lead_held <= winner_index;

      assign lead[5*a +: 5] = lead_held;
    end
  end

endmodule
