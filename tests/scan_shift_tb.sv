// Scan shift through all chains

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths from the chain report and inversions from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_REPORTS = 4;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [31:0] ig_upd_ready;
  logic [31:0] ig_gnt_valid;
  logic [159:0] ig_gnt_output;
  logic [31:0] xb_sel_valid;
  logic [159:0] xb_sel_input;
  logic csr_ack;
  logic [31:0] csr_rdata;

  // Both clock ports take the one shift clock, so the lockup latch sees its own clock
  bolan_sched dut (
    .ig_upd_valid (32'h0),
    .ig_upd_ready (ig_upd_ready),
    .ig_upd_output(160'h0),
    .ig_upd_class (32'h0),
    .ig_upd_cells (256'h0),
    .ig_gnt_valid (ig_gnt_valid),
    .ig_gnt_output(ig_gnt_output),
    .xb_sel_valid (xb_sel_valid),
    .xb_sel_input (xb_sel_input),
    .eg_bp        (32'h0),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (8'h0),
    .csr_wdata    (32'h0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .sched_clk    (shift_clock),
    .cfg_clk      (shift_clock),
    .sched_rst_n  (1'b1),
    .cfg_rst_n    (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  bit pattern [CHAINS][PATTERN_BITS];
  int early [CHAINS];
  int wrong [CHAINS];
  int right [CHAINS];
  int longest;
  int shifts;
  int failed_chains;
  int position;
  logic expected;
  bit good;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
        pattern[chain][bit_index] = 1'($urandom_range(0, 1));
    end
    shifts = longest + PATTERN_BITS - 1;
    $display("scan: %0d chains, longest %0d flops, %0d shifts of %0d random bits each",
             CHAINS, longest, shifts, PATTERN_BITS);

    // Edge e loads bit e into the first flop, so after it the last of L flops holds bit e-L+1
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_index < PATTERN_BITS ? pattern[chain][edge_index] : 1'b0;
      #(PERIOD / 4);
      shift_clock = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = edge_index - CHAIN_LENGTH[chain] + 1;
        if (position < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
            if (early[chain] <= MAX_REPORTS)
              $display("scan: chain %0d shows %b after shift %0d, before its %0d flops are filled",
                       chain, scan_out[chain], edge_index + 1, CHAIN_LENGTH[chain]);
          end
        end else if (position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ CHAIN_INVERT[chain];
          if (scan_out[chain] === expected) begin
            right[chain]++;
          end else begin
            wrong[chain]++;
            if (wrong[chain] <= MAX_REPORTS)
              $display("scan: chain %0d shows %b after shift %0d, expected bit %0d of its pattern as %b",
                       chain, scan_out[chain], edge_index + 1, position, expected);
          end
        end
      end
      #(PERIOD / 4);
      shift_clock = 1'b0;
      if ((edge_index + 1) % 256 == 0)
        $display("scan: %0d of %0d shifts", edge_index + 1, shifts);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = early[chain] == 0 && wrong[chain] == 0 && right[chain] == PATTERN_BITS;
      $display("scan: chain %0d %s, %0d flops, %s, %0d of %0d bits right, %0d wrong, %0d known too early",
               chain, good ? "ok" : "FAILED", CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain] ? "inverting" : "not inverting",
               right[chain], PATTERN_BITS, wrong[chain], early[chain]);
      if (!good)
        failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failed_chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
