// Merge, fill, issue and selects

module bolan_merge #(
  parameter int N_ARRAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [3:0]              cyc,
  input  logic                    issue_en,
  input  logic [4095:0]           live_weight,
  input  logic [31:0]             row_open,
  input  logic [31:0]             column_open,
  input  logic [32*N_ARRAYS-1:0]  result_row_granted,
  input  logic [160*N_ARRAYS-1:0] result_row_output,
  input  logic [32*N_ARRAYS-1:0]  result_col_granted,
  input  logic [31:0]             carried_row_kept,
  input  logic [31:0]             eg_bp,
  output logic [31:0]             chosen_valid,
  output logic [159:0]            chosen_output,
  output logic [31:0]             issue_valid,
  output logic [159:0]            issue_output,
  output logic [31:0]             select_valid,
  output logic [159:0]            select_input,
  output logic [31:0]             ig_gnt_valid,
  output logic [159:0]            ig_gnt_output,
  output logic [31:0]             xb_sel_valid,
  output logic [159:0]            xb_sel_input,
  output logic [31:0]             bpm,
  output logic                    count_slot,
  output logic [5:0]              count_edges,
  output logic [1:0]              count_fill
);

  logic                     slot_end;
  logic                     slot_clk;
  logic                     edge_clk;
  logic                     base_clk;
  logic                     pick_clk;
  logic                     first_clk;
  logic                     second_clk;
  logic                     issue_clk;

  logic [31:0]              pin_bp;
  logic [31:0]              bp_seen;
  logic [31:0]              block;

  logic [31:0]              carried_kept;
  logic [1023:0]            empty;

  logic [1024*N_ARRAYS-1:0] base_point;
  logic [32*N_ARRAYS-1:0]   kept_next;
  logic [32*N_ARRAYS-1:0]   used_next;
  logic [160*N_ARRAYS-1:0]  owner_next;
  logic [32*N_ARRAYS-1:0]   kept;
  logic [32*N_ARRAYS-1:0]   used;
  logic [160*N_ARRAYS-1:0]  owner;
  logic [32*N_ARRAYS-1:0]   base_blocked;

  logic [31:0]              base_valid;
  logic [159:0]             base_column;
  logic [31:0]              base_used;
  logic [159:0]             base_row;
  logic [31:0]              base_row_blocked;

  logic                     second_pick;
  logic [31:0]              row_free;
  logic [31:0]              column_free;
  logic [1023:0]            candidate;
  logic [31:0]              row_has;
  logic [31:0]              row_pick;
  logic [31:0]              pick_columns;
  logic [31:0]              pick_row;
  logic [31:0]              pick_column_set;
  logic [31:0]              pick_column;
  logic [4:0]               pick_row_index;
  logic [4:0]               pick_column_index;

  logic [31:0]              first_row;
  logic [31:0]              first_column;
  logic [4:0]               first_row_index;
  logic [4:0]               first_column_index;
  logic [31:0]              second_row;
  logic [31:0]              second_column;
  logic [4:0]               second_row_index;
  logic [4:0]               second_column_index;

  logic [31:0]              issue_next_valid;
  logic [159:0]             issue_next_output;
  logic [31:0]              select_next_valid;
  logic [159:0]             select_next_input;
  logic [5:0]               edge_count;

  assign slot_end = cyc == 4'd15;

  // Capture backpressure at the pins and collect it over the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_bp <= '0;
      bp_seen <= '0;
    end else begin
      pin_bp <= eg_bp;
      bp_seen <= cyc == 4'd0 ? pin_bp : bp_seen | pin_bp;
    end
  end

  // Outputs sampled high from cycle 15 through 10 get no grant. OUT_MASK needs no check
  // here, because a masked output has zero effective weight for the whole slot and no
  // chosen edge reaches it.
  assign block = bp_seen | pin_bp;

  // Copy the kept flags of the pass whose results load on this edge
  bolan_clock_gate u_slot_gate (
    .clk    (clk),
    .en     (slot_end),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      carried_kept <= '0;
      bpm <= '0;
      xb_sel_valid <= '0;
      xb_sel_input <= '0;
    end else begin
      carried_kept <= carried_row_kept;
      bpm <= bp_seen | pin_bp;
      xb_sel_valid <= select_valid;
      xb_sel_input <= select_input;
    end
  end

  // Mark the crosspoints of zero live weight
  always_comb begin
    for (int k = 0; k < 1024; k++)
      empty[k] = live_weight[4*k +: 4] == 4'd0;
  end

  // Keep each result edge of non-zero effective weight in cycle 5, and see the kept
  // edges by column too. Cycles 5 and 6 see the same weights, so all rows go in cycle 5.
  // An ungranted row shows its carried column, which counts when that column stayed
  // free.
  bolan_clock_gate u_edge_gate (
    .clk    (clk),
    .en     (cyc == 4'd4),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (edge_clk)
  );

  for (genvar a = 0; a < N_ARRAYS; a++) begin : g_array
    logic [1023:0] hit;
    logic [31:0]   edge_next;
    logic [31:0]   edge_valid;
    logic [1023:0] point;
    logic [31:0]   row_blocked;

    // Decode each result edge and find the carried edges that survive, in cycle 4
    always_comb begin
      for (int i = 0; i < 32; i++) begin
        logic column_taken;

        column_taken = 1'b0;
        for (int j = 0; j < 32; j++) begin
          hit[32*i+j] = result_row_output[160*a + 5*i +: 5] == 5'(j);
          column_taken = column_taken | (hit[32*i+j] && result_col_granted[32*a+j]);
        end
        edge_next[i] = result_row_granted[32*a+i] || (carried_kept[i] && !column_taken);
      end
    end

    always_ff @(posedge edge_clk)
      edge_valid <= edge_next;

    // Keep the edges of non-zero effective weight in cycle 5
    always_comb begin
      for (int i = 0; i < 32; i++)
        for (int j = 0; j < 32; j++)
          point[32*i+j] = hit[32*i+j] && edge_valid[i] && row_open[i] && column_open[j]
                          && !empty[32*i+j];
    end

    // Find by the same decode whether the output of a base edge is blocked
    always_comb begin
      for (int i = 0; i < 32; i++) begin
        row_blocked[i] = 1'b0;
        for (int j = 0; j < 32; j++)
          row_blocked[i] = row_blocked[i] | (hit[32*i+j] && block[j]);
      end
    end

    assign base_point[1024*a +: 1024] = point;
    assign base_blocked[32*a +: 32] = row_blocked;
  end

  // See the kept edges by input and by output
  for (genvar a = 0; a < N_ARRAYS; a++) begin : g_view
    logic [31:0]  row_kept;
    logic [31:0]  column_used;
    logic [159:0] column_owner;

    always_comb begin
      column_used = '0;
      column_owner = '0;
      for (int i = 0; i < 32; i++) begin
        row_kept[i] = |base_point[1024*a + 32*i +: 32];
        for (int j = 0; j < 32; j++) begin
          column_used[j] = column_used[j] | base_point[1024*a + 32*i+j];
          column_owner[5*j +: 5] = column_owner[5*j +: 5]
                                 | (5'(i) & {5{base_point[1024*a + 32*i+j]}});
        end
      end
    end

    assign kept_next[32*a +: 32] = row_kept;
    assign used_next[32*a +: 32] = column_used;
    assign owner_next[160*a +: 160] = column_owner;
  end

  bolan_clock_gate u_base_gate (
    .clk    (clk),
    .en     (cyc == 4'd5),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    kept <= kept_next;
    used <= used_next;
    owner <= owner_next;
  end

  if (N_ARRAYS == 1) begin : g_single
    assign base_valid = kept;
    assign base_column = result_row_output;
    assign base_used = used;
    assign base_row = owner;
    assign base_row_blocked = base_blocked;
  end else begin : g_choice
    logic                   best_clk;
    logic [48*N_ARRAYS-1:0] part_next;
    logic [48*N_ARRAYS-1:0] part_sum;
    logic [9*N_ARRAYS-1:0]  weight_sum;
    logic [N_ARRAYS-1:0]    best_next;
    logic [N_ARRAYS-1:0]    best;

    // Add the weights of the kept edges in cycle 5, in eight parts of four rows
    for (genvar a = 0; a < N_ARRAYS; a++) begin : g_part
      logic [47:0] part;

      always_comb begin
        part = '0;
        for (int i = 0; i < 32; i++) begin
          logic [3:0] weight;

          weight = '0;
          for (int j = 0; j < 32; j++)
            weight = weight | (live_weight[4*(32*i+j) +: 4]
                               & {4{base_point[1024*a + 32*i+j]}});
          part[6*(i/4) +: 6] = part[6*(i/4) +: 6] + 6'(weight);
        end
      end

      assign part_next[48*a +: 48] = part;
    end

    always_ff @(posedge base_clk)
      part_sum <= part_next;

    // Total the matching weights and choose the heaviest array in cycle 6, ties to the
    // lower index
    always_comb begin
      for (int a = 0; a < N_ARRAYS; a++) begin
        weight_sum[9*a +: 9] = '0;
        for (int q = 0; q < 8; q++)
          weight_sum[9*a +: 9] = weight_sum[9*a +: 9] + 9'(part_sum[48*a + 6*q +: 6]);
      end
      best_next = '1;
      for (int a = 0; a < N_ARRAYS; a++) begin
        for (int b = a + 1; b < N_ARRAYS; b++) begin
          if (weight_sum[9*a +: 9] < weight_sum[9*b +: 9])
            best_next[a] = 1'b0;
          else
            best_next[b] = 1'b0;
        end
      end
    end

    bolan_clock_gate u_best_gate (
      .clk    (clk),
      .en     (cyc == 4'd6),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (best_clk)
    );

    always_ff @(posedge best_clk)
      best <= best_next;

    // See the chosen array's kept edges from cycle 7
    always_comb begin
      base_valid = '0;
      base_column = '0;
      base_used = '0;
      base_row = '0;
      base_row_blocked = '0;
      for (int a = 0; a < N_ARRAYS; a++) begin
        if (best[a]) begin
          base_valid = base_valid | kept[32*a +: 32];
          base_column = base_column | result_row_output[160*a +: 160];
          base_used = base_used | used[32*a +: 32];
          base_row = base_row | owner[160*a +: 160];
          base_row_blocked = base_row_blocked | base_blocked[32*a +: 32];
        end
      end
    end
  end

  // Pick the lowest free input that has a free output of non-zero weight, in cycle 7
  // for the first fill and in cycle 9 for the second. Cycles 7 and 8 see the same
  // weights, as do cycles 9 and 10.
  assign second_pick = cyc[3];
  assign row_free = row_open & ~base_valid & ~(first_row & {32{second_pick}});
  assign column_free = column_open & ~base_used & ~(first_column & {32{second_pick}});

  always_comb begin
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 32; j++)
        candidate[32*i+j] = !empty[32*i+j] && column_free[j];
    for (int i = 0; i < 32; i++)
      row_has[i] = row_free[i] && (|candidate[32*i +: 32]);
    row_pick = row_has & (~row_has + 32'd1);
    pick_columns = '0;
    for (int i = 0; i < 32; i++)
      pick_columns = pick_columns | (candidate[32*i +: 32] & {32{row_pick[i]}});
  end

  bolan_clock_gate u_pick_gate (
    .clk    (clk),
    .en     (cyc == 4'd7 || cyc == 4'd9),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_row <= row_pick;
    pick_column_set <= pick_columns;
  end

  // Take the lowest output of the picked input one cycle later
  always_comb begin
    pick_column = pick_column_set & (~pick_column_set + 32'd1);
    pick_row_index = '0;
    pick_column_index = '0;
    for (int k = 0; k < 32; k++) begin
      if (pick_row[k])
        pick_row_index = pick_row_index | 5'(k);
      if (pick_column[k])
        pick_column_index = pick_column_index | 5'(k);
    end
  end

  bolan_clock_gate u_first_gate (
    .clk    (clk),
    .en     (cyc == 4'd8),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_row <= pick_row;
    first_column <= pick_column;
    first_row_index <= pick_row_index;
    first_column_index <= pick_column_index;
  end

  bolan_clock_gate u_second_gate (
    .clk    (clk),
    .en     (cyc == 4'd10),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_row <= pick_row;
    second_column <= pick_column;
    second_row_index <= pick_row_index;
    second_column_index <= pick_column_index;
  end

  // Count the fills once the second pick is known
  always_ff @(posedge clk) begin
    if (rst)
      count_fill <= '0;
    else if (cyc == 4'd9)
      count_fill <= issue_en ? 2'(|first_row) + 2'(|row_pick) : 2'd0;
  end

  // See the chosen matching by input from cycle 11
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      chosen_valid[i] = base_valid[i] || first_row[i] || second_row[i];
      if (first_row[i])
        chosen_output[5*i +: 5] = first_column_index;
      else if (second_row[i])
        chosen_output[5*i +: 5] = second_column_index;
      else
        chosen_output[5*i +: 5] = base_column[5*i +: 5];
    end
  end

  // Check it against the backpressure window in cycle 11, by input for the grants and
  // by output for the selects
  always_comb begin
    logic first_blocked;
    logic second_blocked;

    first_blocked = |(first_column & block);
    second_blocked = |(second_column & block);
    for (int i = 0; i < 32; i++) begin
      logic blocked;

      if (first_row[i])
        blocked = first_blocked;
      else if (second_row[i])
        blocked = second_blocked;
      else
        blocked = base_row_blocked[i];
      issue_next_valid[i] = issue_en && chosen_valid[i] && !blocked;
      issue_next_output[5*i +: 5] = issue_next_valid[i] ? chosen_output[5*i +: 5] : 5'd0;
    end
    for (int j = 0; j < 32; j++) begin
      logic [4:0] row;

      if (first_column[j])
        row = first_row_index;
      else if (second_column[j])
        row = second_row_index;
      else
        row = base_row[5*j +: 5];
      select_next_valid[j] = issue_en && !block[j]
                             && (base_used[j] || first_column[j] || second_column[j]);
      select_next_input[5*j +: 5] = select_next_valid[j] ? row : 5'd0;
    end
    edge_count = '0;
    for (int j = 0; j < 32; j++)
      edge_count = edge_count + 6'(select_next_valid[j]);
  end

  // Load the issued matching by input and by output
  bolan_clock_gate u_issue_gate (
    .clk    (clk),
    .en     (cyc == 4'd11),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issue_valid <= '0;
      issue_output <= '0;
      select_valid <= '0;
      select_input <= '0;
    end else begin
      issue_valid <= issue_next_valid;
      issue_output <= issue_next_output;
      select_valid <= select_next_valid;
      select_input <= select_next_input;
    end
  end

  // Drive the grant pins for cycle 12 only
  always_ff @(posedge clk) begin
    if (rst || cyc == 4'd12) begin
      ig_gnt_valid <= '0;
      ig_gnt_output <= '0;
    end else if (cyc == 4'd11) begin
      ig_gnt_valid <= issue_next_valid;
      ig_gnt_output <= issue_next_output;
    end
  end

  // Count the issued edges for the register file
  always_ff @(posedge clk) begin
    if (rst)
      count_slot <= 1'b0;
    else
      count_slot <= cyc == 4'd11 && issue_next_valid != '0;
    count_edges <= edge_count;
  end

endmodule
