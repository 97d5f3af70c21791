// Four-state start-up check

`timescale 1ns/1ps

module startup_tb;

  localparam real SCHED_PERIOD = 0.909;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_FIRST_EDGE = 2.8;

  // Two synchronizer stages and the output flop, plus one cycle of margin
  localparam int SETTLE = 4;

  localparam int ACCESS_TIMEOUT = 200;
  localparam int ACTIVE_TIMEOUT = 200;
  localparam int MAX_REPORTS = 10;

  localparam logic [7:0] ADDR_THRESH0 = 8'h00;
  localparam logic [7:0] ADDR_IN_MASK = 8'h10;
  localparam logic [7:0] ADDR_OUT_MASK = 8'h11;
  localparam logic [7:0] ADDR_CFG_STATUS = 8'h1F;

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

  // Cycle counts and checks
  int sched_cycle = 0;
  int cfg_cycle = 0;
  int sched_check_from = -1;
  int cfg_check_from = -1;
  int sched_checks = 0;
  int cfg_checks = 0;
  int unknown = 0;
  int ready_seen = 0;
  int grants_seen = 0;
  int selects_seen = 0;
  int acks_seen = 0;
  int failures = 0;
  bit started_unknown = 1'b0;
  bit traffic = 1'b0;
  string phase = "both resets";

  always @(posedge sched_clk) sched_cycle <= sched_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  task automatic report_unknown(string name, logic [159:0] value);
    unknown++;
    if (unknown <= MAX_REPORTS)
      $display("startup: %s is unknown at %0.3f ns (%s): %h", name, $realtime, phase, value);
  endtask

  // Sample the scheduler outputs in the middle of each cycle
  always @(negedge sched_clk) begin
    if (sched_cycle == 1 && $isunknown(ig_upd_ready))
      started_unknown = 1'b1;
    if (sched_check_from >= 0 && sched_cycle >= sched_check_from) begin
      sched_checks++;
      if ($isunknown(ig_upd_ready)) report_unknown("ig_upd_ready", ig_upd_ready);
      if ($isunknown(ig_gnt_valid)) report_unknown("ig_gnt_valid", ig_gnt_valid);
      if ($isunknown(xb_sel_valid)) report_unknown("xb_sel_valid", xb_sel_valid);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      if ($isunknown(ig_gnt_output)) report_unknown("ig_gnt_output", ig_gnt_output);
      if ($isunknown(xb_sel_input)) report_unknown("xb_sel_input", xb_sel_input);
      if (!$isunknown(ig_upd_ready) && ig_upd_ready != 0) ready_seen++;
      if (!$isunknown(ig_gnt_valid)) grants_seen += $countones(ig_gnt_valid);
      if (!$isunknown(xb_sel_valid) && xb_sel_valid != 0) selects_seen++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_check_from >= 0 && cfg_cycle >= cfg_check_from) begin
      cfg_checks++;
      if ($isunknown(csr_ack)) report_unknown("csr_ack", csr_ack);
      if ($isunknown(csr_rdata)) report_unknown("csr_rdata", csr_rdata);
    end
  end

  // Random update traffic and backpressure, a quarter cycle after each edge
  always @(posedge sched_clk) begin
    #(SCHED_PERIOD / 4);
    if (traffic) begin
      for (int i = 0; i < 32; i++) begin
        ig_upd_valid[i] = $urandom_range(0, 3) != 0;
        ig_upd_output[5*i +: 5] = 5'($urandom_range(0, 31));
        ig_upd_class[i] = 1'($urandom_range(0, 1));
        ig_upd_cells[8*i +: 8] = 8'($urandom_range(0, 255));
        eg_bp[i] = $urandom_range(0, 15) == 0;
      end
    end else begin
      ig_upd_valid = '0;
      eg_bp = '0;
    end
  end

  task automatic wait_sched(int cycles);
    repeat (cycles) @(posedge sched_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Four-phase register access, giving up after ACCESS_TIMEOUT cfg_clk cycles
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      $display("startup: no csr_ack for address %h within %0d cfg_clk cycles (%s)", addr, ACCESS_TIMEOUT, phase);
      failures++;
    end else begin
      acks_seen++;
    end
    #(CFG_PERIOD / 4);
    rdata = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) begin
      $display("startup: csr_ack stays up for address %h (%s)", addr, phase);
      failures++;
    end
  endtask

  task automatic wait_active();
    int waited = 0;
    while (ig_upd_ready === '0 || $isunknown(ig_upd_ready)) begin
      @(negedge sched_clk);
      waited++;
      if (waited > ACTIVE_TIMEOUT) begin
        $display("startup: the block is not active %0d cycles after the reset (%s)", ACTIVE_TIMEOUT, phase);
        failures++;
        return;
      end
    end
    $display("startup: active at sched_clk cycle %0d (%s)", sched_cycle, phase);
  endtask

  task automatic open_masks();
    logic [31:0] rdata;
    access(1'b1, ADDR_IN_MASK, 32'h0, rdata);
    access(1'b1, ADDR_OUT_MASK, 32'h0, rdata);
  endtask

  logic [31:0] rdata;
  int grants_before;

  initial begin
    // Both resets from an unknown start
    $display("startup: both resets from X");
    sched_check_from = SETTLE;
    cfg_check_from = SETTLE;
    wait_sched(40);
    sched_rst_n = 1'b1;
    wait_cfg(10);
    cfg_rst_n = 1'b1;
    wait_active();
    open_masks();
    traffic = 1'b1;
    wait_sched(30 * 16);
    access(1'b0, ADDR_THRESH0, 32'h0, rdata);
    if (rdata !== 32'h8) begin
      $display("startup: THRESH0 reads %h, expected 00000008", rdata);
      failures++;
    end
    $display("startup: %0d grants after the first reset", grants_seen);
    if (grants_seen == 0) begin
      $display("startup: no grant after the first reset, the stimulus did not reach the scheduler");
      failures++;
    end

    // Scheduler reset alone, in traffic, with a write waiting on it
    phase = "sched_rst_n alone";
    $display("startup: sched_rst_n alone");
    grants_before = grants_seen;
    @(posedge sched_clk);
    #(SCHED_PERIOD * 0.3);
    sched_rst_n = 1'b0;
    fork
      begin
        wait_sched(8);
        sched_rst_n = 1'b1;
      end
      access(1'b1, ADDR_IN_MASK, 32'h0, rdata);
    join
    wait_active();
    access(1'b1, ADDR_OUT_MASK, 32'h0, rdata);
    access(1'b0, ADDR_CFG_STATUS, 32'h0, rdata);
    if (rdata !== 32'h1) begin
      $display("startup: CFG_STATUS reads %h after a scheduler reset, expected 00000001", rdata);
      failures++;
    end
    access(1'b1, ADDR_CFG_STATUS, 32'h1, rdata);
    wait_sched(20 * 16);
    if (grants_seen == grants_before) begin
      $display("startup: no grant after the scheduler reset");
      failures++;
    end

    // Register port reset alone, in traffic
    phase = "cfg_rst_n alone";
    $display("startup: cfg_rst_n alone");
    grants_before = grants_seen;
    @(posedge cfg_clk);
    #(CFG_PERIOD * 0.6);
    cfg_rst_n = 1'b0;
    wait_cfg(6);
    #(CFG_PERIOD * 0.3);
    cfg_rst_n = 1'b1;
    wait_cfg(2);
    access(1'b0, ADDR_OUT_MASK, 32'h0, rdata);
    if (rdata !== 32'h0) begin
      $display("startup: OUT_MASK reads %h after a register port reset, expected 00000000", rdata);
      failures++;
    end
    wait_sched(20 * 16);
    if (grants_seen == grants_before) begin
      $display("startup: no grant after the register port reset");
      failures++;
    end

    traffic = 1'b0;
    wait_sched(4);
    $display("startup: %0d sched_clk and %0d cfg_clk cycles checked, %0d with ready, %0d grants, %0d with selects, %0d acknowledges",
             sched_checks, cfg_checks, ready_seen, grants_seen, selects_seen, acks_seen);
    $display("startup: %0d unknown outputs, %0d other failures", unknown, failures);
    if (!started_unknown) begin
      $display("startup: ig_upd_ready was known before the reset acted, so the run did not start from X");
      failures++;
    end
    if (unknown == 0 && failures == 0 && sched_checks > 0 && cfg_checks > 0) begin
      $display("STARTUP PASS");
    end else begin
      $display("STARTUP FAIL");
      $error("start-up check failed");
    end
    $finish;
  end

endmodule
