// Ingress port backlog pipeline

module bolan_ingress (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        cyc,
  input  logic              active,
  input  logic              clearing,
  input  logic [4:0]        clear_addr,
  input  logic              upd_valid,
  input  logic [4:0]        upd_output,
  input  logic              upd_class,
  input  logic [7:0]        upd_cells,
  output logic              upd_ready,
  input  logic              dec_valid,
  input  logic [4:0]        dec_output,
  input  logic              maint_read,
  input  logic [4:0]        maint_output,
  input  logic              maint_is_readback,
  input  logic [14*24-1:0]  thresholds,
  input  logic              par_inj,
  output logic              par_inj_used,
  output logic              wb_valid,
  output logic [4:0]        wb_output,
  output logic [3:0]        wb_weight,
  output logic              wb_flag,
  output logic              par_err,
  output logic              sat_err,
  output logic [45:0]       read_word
);

  localparam logic [19:0] GUAR_MAX = 20'hFFFFF;
  localparam logic [23:0] BEST_MAX = 24'hFFFFFF;

  logic        cycle_zero;
  logic        cycle_eight;
  logic        ready_cycle;

  logic        pin_valid;
  logic [4:0]  pin_output;
  logic        pin_class;
  logic [7:0]  pin_cells;
  logic        ready_last;

  logic        update_start;
  logic        read_start;
  logic [4:0]  read_addr;

  logic        op_clk;
  logic [4:0]  op_addr;
  logic        op_update;
  logic        op_decrement;
  logic        op_quantize;
  logic        op_class;
  logic [7:0]  op_cells;

  logic        read_valid;
  logic        count_valid;
  logic        write_valid;
  logic        quantize_valid;

  logic        word_clk;
  logic        forward;
  logic        word_forwarded;
  logic [45:0] ram_rdata;

  logic [19:0] old_guar;
  logic [23:0] old_best;
  logic        guar_enough;
  logic        guar_update;
  logic        best_update;
  logic [19:0] guar_addend;
  logic [23:0] best_addend;
  logic [20:0] guar_sum;
  logic [24:0] best_sum;
  logic        guar_full;
  logic        best_full;
  logic [19:0] guar_next;
  logic [23:0] best_next;
  logic        parity_bad;

  logic        new_clk;
  logic [19:0] new_guar;
  logic [23:0] new_best;
  logic [4:0]  new_addr;
  logic        write_inject;
  logic [45:0] write_word;

  logic        ram_ce;
  logic        ram_we;
  logic [4:0]  ram_addr;

  logic [13:0] above;
  logic [3:0]  level;
  logic [4:0]  low_sum;
  logic [3:0]  weight;
  logic        one_envelope;
  logic        bus_clk;

  // Decode the slot cycle
  assign cycle_zero = cyc == 4'd0;
  assign cycle_eight = cyc == 4'd8;
  assign ready_cycle = !cyc[0] && !(cyc[2] && cyc[1]);

  // Capture the update pins
  always_ff @(posedge clk) begin
    pin_output <= upd_output;
    pin_class <= upd_class;
    pin_cells <= upd_cells;
  end

  // Offer ready in cycles 1, 3, 5, 9, 11 and 13 once active
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      upd_ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      pin_valid <= upd_valid;
      upd_ready <= active && ready_cycle;
      ready_last <= upd_ready;
    end
  end

  // Pick the read of this even cycle
  assign update_start = pin_valid && ready_last;
  assign read_start = update_start || (cycle_zero && dec_valid) || (cycle_eight && maint_read);

  always_comb begin
    if (cycle_zero)
      read_addr = dec_output;
    else if (cycle_eight)
      read_addr = maint_output;
    else
      read_addr = pin_output;
  end

  // Hold the operation through its read and count stages
  bolan_clock_gate u_op_gate (
    .clk    (clk),
    .en     (read_start),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_addr <= read_addr;
    op_update <= update_start;
    op_decrement <= cycle_zero;
    op_quantize <= !(cycle_eight && maint_is_readback);
    op_class <= pin_class;
    op_cells <= pin_cells;
  end

  // Track the operation through the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      count_valid <= 1'b0;
      write_valid <= 1'b0;
      quantize_valid <= 1'b0;
      par_err <= 1'b0;
      sat_err <= 1'b0;
    end else begin
      read_valid <= read_start;
      count_valid <= read_valid;
      write_valid <= count_valid && (op_update || op_decrement);
      quantize_valid <= count_valid && op_quantize;
      par_err <= count_valid && !word_forwarded && parity_bad;
      sat_err <= count_valid && ((guar_update && guar_full) || (best_update && best_full));
    end
  end

  // Forward the word written this cycle when the read hit the same address
  assign forward = write_valid && (op_addr == new_addr);

  bolan_clock_gate u_word_gate (
    .clk    (clk),
    .en     (read_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= forward ? write_word : ram_rdata;
    word_forwarded <= forward;
  end

  // Check both parities of the word read
  assign old_guar = read_word[19:0];
  assign old_best = read_word[44:21];
  assign parity_bad = (^read_word[20:0]) || (^read_word[45:21]);

  // Add cells, or take one envelope with guaranteed cells first
  assign guar_enough = |old_guar[19:3];
  assign guar_update = op_update && op_class;
  assign best_update = op_update && !op_class;
  assign guar_addend = op_decrement ? 20'hFFFF8 : {12'd0, op_cells};
  assign best_addend = op_decrement ? {21'h1FFFFF, old_guar[2:0]} : {16'd0, op_cells};
  assign guar_sum = {1'b0, old_guar} + {1'b0, guar_addend};
  assign best_sum = {1'b0, old_best} + {1'b0, best_addend};
  assign guar_full = guar_sum[20] || (&guar_sum[19:0]);
  assign best_full = best_sum[24] || (&best_sum[23:0]);

  // Zero the new counts when no operation is here, which also clears the SRAM after reset
  always_comb begin
    if (!count_valid)
      guar_next = '0;
    else if (guar_update)
      guar_next = guar_full ? GUAR_MAX : guar_sum[19:0];
    else if (op_decrement)
      guar_next = guar_enough ? guar_sum[19:0] : '0;
    else
      guar_next = old_guar;
  end

  always_comb begin
    if (!count_valid)
      best_next = '0;
    else if (best_update)
      best_next = best_full ? BEST_MAX : best_sum[23:0];
    else if (op_decrement && !guar_enough)
      best_next = best_sum[24] ? best_sum[23:0] : '0;
    else
      best_next = old_best;
  end

  // Register the new counts, loading zeros in every cycle of the clear
  bolan_clock_gate u_new_gate (
    .clk    (clk),
    .en     (count_valid || clearing),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_guar <= guar_next;
    new_best <= best_next;
    new_addr <= op_addr;
    write_inject <= count_valid && (op_update || op_decrement) && par_inj;
  end

  assign par_inj_used = write_valid && write_inject;

  // Build the word to write with its parity bits
  assign write_word = {(^new_best) ^ write_inject, new_best, (^new_guar) ^ write_inject, new_guar};

  // Read the SRAM in even cycles and write it in odd cycles
  assign ram_ce = clearing || read_start || write_valid;
  assign ram_we = clearing || write_valid;

  always_comb begin
    if (clearing)
      ram_addr = clear_addr;
    else if (cyc[0])
      ram_addr = new_addr;
    else
      ram_addr = read_addr;
  end

  bolan_backlog_ram u_ram (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .ce     (ram_ce),
    .we     (ram_we),
    .addr   (ram_addr),
    .wdata  (write_word),
    .rdata  (ram_rdata)
  );

  // Compare the best-effort count with every threshold
  always_comb begin
    for (int n = 0; n < 14; n++)
      above[n] = new_best >= thresholds[24*n +: 24];
  end

  always_comb begin
    level = 4'd0;
    for (int n = 0; n < 14; n++)
      level = level + {3'd0, above[n]};
  end

  // Quantize the new counts into weight and one-envelope flag
  always_comb begin
    if (|new_guar)
      weight = 4'd15;
    else if (new_best == '0)
      weight = 4'd0;
    else if (level == 4'd0)
      weight = 4'd1;
    else
      weight = level;
  end

  assign low_sum = {1'b0, new_guar[3:0]} + {1'b0, new_best[3:0]};
  assign one_envelope = !(|new_guar[19:4]) && !(|new_best[23:4]) && low_sum <= 5'd8;

  // Load the weight bus, with (word, 0, 1) during the clear
  always_ff @(posedge clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else
      wb_valid <= quantize_valid || clearing;
  end

  bolan_clock_gate u_bus_gate (
    .clk    (clk),
    .en     (quantize_valid || clearing),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wb_output <= clearing ? clear_addr : new_addr;
    wb_weight <= weight;
    wb_flag <= one_envelope;
  end

endmodule
