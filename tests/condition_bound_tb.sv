// Update to condition-bit latency

`timescale 1ns/1ps

module condition_bound_tb;

  localparam real SCHED_PERIOD = 0.909;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_FIRST_EDGE = 2.8;

  localparam int DEFAULT_LIMIT = 24;
  localparam int WATCH_CYCLES = 64;
  localparam int ACCEPT_TIMEOUT = 16;
  localparam int QUIET_CYCLES = 32;
  localparam int QUIET_TIMEOUT = 400;
  localparam int ACTIVE_TIMEOUT = 400;
  localparam int ACCESS_TIMEOUT = 200;

  localparam logic [7:0] ADDR_IN_MASK = 8'h10;
  localparam logic [7:0] ADDR_OUT_MASK = 8'h11;

  localparam int ROWS [6] = '{0, 10, 11, 21, 22, 31};
  localparam int COLUMNS [4] = '{0, 9, 20, 31};

  logic sched_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic sched_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [31:0] ig_upd_valid = '0;
  logic [31:0] ig_upd_ready;
  logic [159:0] ig_upd_output = '0;
  logic [31:0] ig_upd_class = '0;
  logic [255:0] ig_upd_cells = '0;
  logic [31:0] ig_gnt_valid;
  logic [159:0] ig_gnt_output;
  logic [31:0] xb_sel_valid;
  logic [159:0] xb_sel_input;
  logic [31:0] eg_bp = '0;

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  bolan_sched dut (.*);

  always #(SCHED_PERIOD / 2) sched_clk = !sched_clk;

  initial begin
    #(CFG_FIRST_EDGE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // The condition bits of (i, j) are its four flops loaded at the end of cycle 15, cond_low
  // (inverted) of rows 0 to 21 and cond_high of rows 22 to 31, not the staging flops. With
  // the masks open and no carried or issued edge they read 0000 for a zero weight and 1111
  // for any other. The count runs from the edge that ends the acceptance cycle c to the
  // first edge after which they are not 0000, so a load at the end of cycle x counts x - c.
  logic [127:0] cond_row [32];

  // Probe the condition-bit flops
  for (genvar i = 0; i < 32; i++) begin : g_probe
    if (i < 22) begin : g_staged
      assign cond_row[i] = ~dut.u_prepare.g_row[i].g_staged.cond_low;
    end else begin : g_direct
      assign cond_row[i] = dut.u_prepare.g_row[i].g_direct.cond_high;
    end
  end

  function automatic logic [3:0] cond_bits(int row, int column);
    return cond_row[row][4*column +: 4];
  endfunction

  function automatic logic [3:0] live_weight(int row, int column);
    return dut.u_weights.live_weight[4*(32*row+column) +: 4];
  endfunction

  function automatic bit all_quiet();
    logic [127:0] any_bit = '0;
    for (int i = 0; i < 32; i++)
      any_bit |= cond_row[i];
    return dut.u_weights.live_weight === '0 && any_bit === '0 && dut.chosen_valid === '0
           && dut.issue_valid === '0 && dut.select_valid === '0 && ig_gnt_valid === '0
           && dut.bpm === '0;
  endfunction

  function automatic string group_name(int row);
    if (row <= 10) return "rows 0-10";
    if (row <= 21) return "rows 11-21";
    return "rows 22-31";
  endfunction

  int failures = 0;
  int measured = 0;
  int worst = -1;
  int group_worst [3] = '{-1, -1, -1};
  int group_accept [3] = '{-1, -1, -1};
  int limit;

  task automatic wait_sched(int cycles);
    repeat (cycles) @(posedge sched_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Write one register over the four-phase port
  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    int waited = 0;
    @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
    csr_write = 1'b1;
    csr_addr = addr;
    csr_wdata = data;
    csr_req = 1'b1;
    while (csr_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      $display("bound: no acknowledge for address %h", addr);
      failures++;
    end
    #(CFG_PERIOD / 4);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) begin
      $display("bound: acknowledge for address %h stays high", addr);
      failures++;
    end
  endtask

  // Wait for no weight, condition bit, choice, issue, select or backpressure mask
  task automatic wait_quiet(output bit quiet);
    int run = 0;
    int waited = 0;
    quiet = 1'b0;
    while (waited < QUIET_TIMEOUT) begin
      @(negedge sched_clk);
      waited++;
      run = all_quiet() ? run + 1 : 0;
      if (run >= QUIET_CYCLES) begin
        quiet = 1'b1;
        return;
      end
    end
    $display("bound: the block is not quiet %0d cycles after the last update", QUIET_TIMEOUT);
    failures++;
  endtask

  // Offer one update of one best-effort cell and time its way to the condition bits
  task automatic measure(int row, int column, int offer);
    int accept = -1;
    int weight_edge = -1;
    int cond_edge = -1;
    int waited = 0;
    logic [3:0] bits;
    int pulses = 0;
    bit issued;

    // Raise the update a quarter cycle into the offer cycle
    do begin
      @(posedge sched_clk);
      #(SCHED_PERIOD / 4);
    end while (dut.cyc !== 4'(offer));
    if (live_weight(row, column) !== 4'd0 || cond_bits(row, column) !== 4'd0) begin
      $display("bound: (%0d, %0d) is not empty before its update: weight %h, bits %b",
               row, column, live_weight(row, column), cond_bits(row, column));
      failures++;
      return;
    end
    ig_upd_output[5*row +: 5] = 5'(column);
    ig_upd_class[row] = 1'b0;
    ig_upd_cells[8*row +: 8] = 8'd1;
    ig_upd_valid[row] = 1'b1;

    // Hold it until valid and ready meet
    while (accept < 0 && waited < ACCEPT_TIMEOUT) begin
      @(negedge sched_clk);
      if (ig_upd_ready[row] === 1'b1)
        accept = int'(dut.cyc);
      else
        waited++;
    end
    @(posedge sched_clk);
    #(SCHED_PERIOD / 4);
    ig_upd_valid[row] = 1'b0;
    if (accept < 0) begin
      $display("bound: the update on row %0d offered in cycle %0d was not accepted", row, offer);
      failures++;
      return;
    end

    // Count edges until the live weight and then the condition bits take it
    // A weight seen by the fill in cycle 8 or 9 would be issued in cycle 11 and make the
    // pair a carried edge, whose bits stay 0000. Pulse eg_bp of the column in cycle 10 of
    // every slot that already shows the weight, so the issue check drops the pair. The
    // pulse reaches BPM only in the next slot, after this slot's bits have loaded.
    for (int edges = 1; edges <= WATCH_CYCLES && cond_edge < 0; edges++) begin
      @(posedge sched_clk);
      #(SCHED_PERIOD / 4);
      if (weight_edge < 0 && live_weight(row, column) !== 4'd0)
        weight_edge = edges;
      eg_bp[column] = dut.cyc === 4'd10 && live_weight(row, column) !== 4'd0;
      pulses += int'(eg_bp[column]);
      bits = cond_bits(row, column);
      if (bits !== 4'd0) begin
        cond_edge = edges;
        issued = dut.issue_valid[row] === 1'b1 && dut.issue_output[5*row +: 5] === 5'(column);
        if (bits !== 4'hF || issued) begin
          $display("bound: (%0d, %0d) condition bits read %b%s, expected 1111 and no issue",
                   row, column, bits, issued ? " with the pair issued" : "");
          failures++;
        end
      end
    end
    eg_bp = '0;

    if (cond_edge < 0) begin
      $display("bound: (%0d, %0d) accepted in cycle %0d never reached the condition bits in %0d cycles",
               row, column, accept, WATCH_CYCLES);
      failures++;
      return;
    end
    if (live_weight(row, column) !== 4'd1) begin
      $display("bound: (%0d, %0d) live weight reads %h, expected 1", row, column, live_weight(row, column));
      failures++;
    end

    measured++;
    $display("bound: row %2d col %2d (%s) offered in cycle %2d, accepted in cycle %2d: weight +%0d, condition bits +%0d (end of cycle %0d), %0d eg_bp pulse%s",
             row, column, group_name(row), offer, accept, weight_edge, cond_edge,
             (accept + cond_edge) % 16, pulses, pulses == 1 ? "" : "s");
    if (cond_edge > group_worst[row / 11]) begin
      group_worst[row / 11] = cond_edge;
      group_accept[row / 11] = accept;
    end
    worst = cond_edge > worst ? cond_edge : worst;
  endtask

  bit quiet;
  int cases;

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = DEFAULT_LIMIT;

    // Reset both domains
    $display("bound: reset, limit %0d cycles", limit);
    wait_sched(40);
    sched_rst_n = 1'b1;
    wait_cfg(10);
    cfg_rst_n = 1'b1;
    for (int waited = 0; ig_upd_ready === '0 || $isunknown(ig_upd_ready); waited++) begin
      if (waited > ACTIVE_TIMEOUT) begin
        $display("bound: the block is not active %0d cycles after the reset", ACTIVE_TIMEOUT);
        $display("BOUND FAIL");
        $error("condition bound failed");
        $finish;
      end
      @(negedge sched_clk);
    end

    // Open every input and output
    // Any non-zero count quantizes to a non-zero weight whatever the thresholds, so they
    // keep their reset values.
    write_register(ADDR_IN_MASK, 32'h0);
    write_register(ADDR_OUT_MASK, 32'h0);

    // Measure each row at each offer cycle, one update at a time
    quiet = 1'b1;
    for (int r = 0; r < $size(ROWS) && quiet; r++) begin
      for (int offer = 0; offer < 16 && quiet; offer++) begin
        wait_quiet(quiet);
        if (quiet) begin
          cases++;
          measure(ROWS[r], COLUMNS[(offer + r) % 4], offer);
        end
      end
    end

    // Report the worst case
    $display("bound: %0d of %0d updates measured, %0d failures", measured, cases, failures);
    for (int g = 0; g < 3; g++)
      if (group_worst[g] >= 0)
        $display("bound: %s worst %0d cycles, first seen accepted in cycle %0d",
                 group_name(11 * g), group_worst[g], group_accept[g]);
    if (worst >= 0)
      $display("BOUND update_to_condition_cycles %0d", worst);
    if (failures == 0 && measured == $size(ROWS) * 16 && worst >= 0 && worst <= limit) begin
      $display("BOUND PASS");
    end else begin
      if (worst > limit)
        $display("bound: %0d cycles exceed the limit of %0d", worst, limit);
      $display("BOUND FAIL");
      $error("condition bound failed");
    end
    $finish;
  end

endmodule
