// Merge, fill, issue and selects

module bolan_merge #(
  parameter int N_ARRAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [3:0]              cyc,
  input  logic                    issue_en,
  input  logic [4095:0]           weight_eff,
  input  logic [31:0]             out_mask,
  input  logic [32*N_ARRAYS-1:0]  result_row_granted,
  input  logic [160*N_ARRAYS-1:0] result_row_output,
  input  logic [32*N_ARRAYS-1:0]  result_col_granted,
  input  logic [31:0]             carried_row_kept,
  input  logic [159:0]            carried_row_output,
  input  logic [31:0]             eg_bp,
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

  // Survival units, each taking one array a cycle in cycles 0 to 4
  localparam int UNITS = (N_ARRAYS + 4) / 5;

  logic                    slot_end;
  logic                    slot_clk;
  logic                    kept_clk;
  logic                    weight_clk;
  logic                    issue_clk;
  logic                    select_clk;

  logic [31:0]             pin_bp;
  logic [31:0]             bp_seen;
  logic [31:0]             issue_block;
  logic [31:0]             select_block;

  logic [31:0]             carried_kept;

  logic [32*N_ARRAYS-1:0]  edge_valid;
  logic [32*N_ARRAYS-1:0]  edge_kept;
  logic [32*N_ARRAYS-1:0]  kept_next;
  logic [48*N_ARRAYS-1:0]  part_sum;
  logic [48*N_ARRAYS-1:0]  part_next;
  logic [9*N_ARRAYS-1:0]   weight_sum;
  logic [9*N_ARRAYS-1:0]   weight_next;
  logic [N_ARRAYS-1:0]     best;

  logic [31:0]             base_valid;
  logic [159:0]            base_column;
  logic [31:0]             base_used;
  logic [159:0]            base_row;

  logic [31:0]             row_valid;
  logic [159:0]            row_column;
  logic [31:0]             column_valid;
  logic [159:0]            column_row;

  logic [1023:0]           candidate;
  logic [31:0]             row_has;
  logic [31:0]             row_pick;
  logic [31:0]             pick_columns;
  logic [31:0]             column_has;
  logic [31:0]             fill_row;
  logic [31:0]             fill_columns;
  logic [31:0]             fill_column;
  logic [4:0]              fill_row_index;
  logic [4:0]              fill_column_index;

  logic [31:0]             issue_next_valid;
  logic [159:0]            issue_next_output;
  logic [31:0]             issued_column;
  logic [5:0]              edge_count;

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

  // Outputs sampled high from cycle 15 through 10 get no grant
  assign issue_block = out_mask | bp_seen | pin_bp;
  assign select_block = out_mask | bp_seen;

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

  // Find the surviving carried edges of each array. An ungranted row shows its carried
  // column in the result.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [31:0]  granted_rows;
    logic [31:0]  granted_columns;
    logic [159:0] row_columns;
    logic [31:0]  survive;

    always_comb begin
      granted_rows = '0;
      granted_columns = '0;
      row_columns = '0;
      for (int a = u; a < N_ARRAYS; a += UNITS) begin
        if (int'(cyc) == a / UNITS) begin
          granted_rows = result_row_granted[32*a +: 32];
          granted_columns = result_col_granted[32*a +: 32];
          row_columns = result_row_output[160*a +: 160];
        end
      end
      for (int i = 0; i < 32; i++)
        survive[i] = carried_kept[i] && !granted_rows[i] && !granted_columns[row_columns[5*i +: 5]];
    end

    for (genvar a = u; a < N_ARRAYS; a += UNITS) begin : g_array
      logic        edge_clk;
      logic [31:0] valid_held;

      bolan_clock_gate u_gate (
        .clk    (clk),
        .en     (int'(cyc) == a / UNITS),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (edge_clk)
      );

      always_ff @(posedge edge_clk)
        valid_held <= granted_rows | survive;

      assign edge_valid[32*a +: 32] = valid_held;
    end
  end

  // Look up every result edge in cycle 5 and add its weights in eight parts of four rows.
  // Cycles 5 and 6 see the same weights, so all rows go in cycle 5.
  always_comb begin
    part_next = '0;
    for (int a = 0; a < N_ARRAYS; a++) begin
      for (int i = 0; i < 32; i++) begin
        logic [4:0] column;
        logic [3:0] weight;

        column = result_row_output[160*a + 5*i +: 5];
        weight = edge_valid[32*a+i] ? weight_eff[4*(32*i + int'(column)) +: 4] : 4'd0;
        kept_next[32*a+i] = weight != 4'd0;
        part_next[48*a + 6*(i/4) +: 6] = part_next[48*a + 6*(i/4) +: 6] + 6'(weight);
      end
    end
  end

  bolan_clock_gate u_kept_gate (
    .clk    (clk),
    .en     (cyc == 4'd5),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    edge_kept <= kept_next;
    part_sum <= part_next;
  end

  // Total the matching weight of each array in cycle 6
  always_comb begin
    for (int a = 0; a < N_ARRAYS; a++) begin
      weight_next[9*a +: 9] = '0;
      for (int q = 0; q < 8; q++)
        weight_next[9*a +: 9] = weight_next[9*a +: 9] + 9'(part_sum[48*a + 6*q +: 6]);
    end
  end

  bolan_clock_gate u_weight_gate (
    .clk    (clk),
    .en     (cyc == 4'd6),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (weight_clk)
  );

  always_ff @(posedge weight_clk)
    weight_sum <= weight_next;

  // Choose the heaviest array, ties to the lower index, and see its columns
  always_comb begin
    best = '1;
    for (int a = 0; a < N_ARRAYS; a++) begin
      for (int b = a + 1; b < N_ARRAYS; b++) begin
        if (weight_sum[9*a +: 9] < weight_sum[9*b +: 9])
          best[a] = 1'b0;
        else
          best[b] = 1'b0;
      end
    end
    base_valid = '0;
    base_column = '0;
    for (int a = 0; a < N_ARRAYS; a++) begin
      if (best[a]) begin
        base_valid = base_valid | edge_kept[32*a +: 32];
        base_column = base_column | result_row_output[160*a +: 160];
      end
    end
    base_used = '0;
    base_row = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        if (base_valid[i] && base_column[5*i +: 5] == 5'(j)) begin
          base_used[j] = 1'b1;
          base_row[5*j +: 5] = base_row[5*j +: 5] | 5'(i);
        end
      end
    end
  end

  // Pick the lowest free input that has a free output of non-zero weight
  always_comb begin
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 32; j++)
        candidate[32*i+j] = (|weight_eff[4*(32*i+j) +: 4]) && !column_valid[j];
    for (int i = 0; i < 32; i++)
      row_has[i] = !row_valid[i] && (|candidate[32*i +: 32]);
    row_pick = row_has & (~row_has + 32'd1);
    pick_columns = '0;
    for (int i = 0; i < 32; i++)
      if (row_pick[i])
        pick_columns = pick_columns | candidate[32*i +: 32];
  end

  // Picks in cycles 8 and 10; cycle 10 sees the weights of cycle 9
  always_ff @(posedge clk) begin
    if (cyc == 4'd8 || cyc == 4'd10) begin
      fill_row <= row_pick;
      fill_columns <= pick_columns;
    end
  end

  // Take the lowest output of the picked input one cycle later
  always_comb begin
    fill_column = fill_columns & (~fill_columns + 32'd1);
    fill_row_index = '0;
    fill_column_index = '0;
    for (int k = 0; k < 32; k++) begin
      if (fill_row[k])
        fill_row_index = fill_row_index | 5'(k);
      if (fill_column[k])
        fill_column_index = fill_column_index | 5'(k);
    end
  end

  // Load the base in cycle 7, then mark each fill as it completes in cycles 9 and 11
  always_ff @(posedge clk) begin
    if (cyc == 4'd7) begin
      row_valid <= base_valid;
      row_column <= base_column;
      column_valid <= base_used;
      column_row <= base_row;
    end else begin
      if (cyc == 4'd8 || cyc == 4'd10)
        row_valid <= row_valid | row_pick;
      if (cyc == 4'd9 || cyc == 4'd11) begin
        column_valid <= column_valid | fill_column;
        for (int k = 0; k < 32; k++) begin
          if (fill_row[k])
            row_column[5*k +: 5] <= fill_column_index;
          if (fill_column[k])
            column_row[5*k +: 5] <= fill_row_index;
        end
      end
    end
  end

  // See in cycle 9 whether the second fill will find a pair, so the count is ready in
  // cycle 10
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      column_has[j] = 1'b0;
      for (int i = 0; i < 32; i++)
        column_has[j] = column_has[j] | (candidate[32*i+j] && !row_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      count_fill <= '0;
    else if (cyc == 4'd9)
      count_fill <= issue_en ? 2'(|fill_row) + 2'(|(column_has & ~fill_column)) : 2'd0;
  end

  // Check the issue against OUT_MASK and the backpressure window. The second fill
  // completes in this cycle, so its edge is checked on its own.
  always_comb begin
    logic second_blocked;
    logic second_valid;

    second_blocked = |(fill_column & issue_block);
    second_valid = issue_en && (|fill_column) && !second_blocked;
    for (int i = 0; i < 32; i++) begin
      if (fill_row[i]) begin
        issue_next_valid[i] = second_valid;
        issue_next_output[5*i +: 5] = second_valid ? fill_column_index : 5'd0;
      end else begin
        issue_next_valid[i] = issue_en && row_valid[i] && !issue_block[row_column[5*i +: 5]];
        issue_next_output[5*i +: 5] = issue_next_valid[i] ? row_column[5*i +: 5] : 5'd0;
      end
    end
    issued_column = {32{issue_en}} & column_valid & ~issue_block;
    edge_count = 6'(second_valid);
    for (int j = 0; j < 32; j++)
      edge_count = edge_count + 6'(issued_column[j]);
  end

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
    end else begin
      issue_valid <= issue_next_valid;
      issue_output <= issue_next_output;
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

  // Load the selects, the issued matching by output. In cycle 12 the backpressure
  // window without the newest sample is still the one of the issue check.
  bolan_clock_gate u_select_gate (
    .clk    (clk),
    .en     (cyc == 4'd12),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      select_valid <= '0;
      select_input <= '0;
    end else begin
      for (int j = 0; j < 32; j++) begin
        select_valid[j] <= issue_en && column_valid[j] && !select_block[j];
        select_input[5*j +: 5] <= issue_en && column_valid[j] && !select_block[j]
                                  ? column_row[5*j +: 5] : 5'd0;
      end
    end
  end

endmodule
