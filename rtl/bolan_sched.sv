// BOLAN-SCHED crossbar scheduler top

module bolan_sched #(
  parameter int N_ARRAYS = 1
) (
  input  logic [31:0]  ig_upd_valid,
  output logic [31:0]  ig_upd_ready,
  input  logic [159:0] ig_upd_output,
  input  logic [31:0]  ig_upd_class,
  input  logic [255:0] ig_upd_cells,
  output logic [31:0]  ig_gnt_valid,
  output logic [159:0] ig_gnt_output,
  output logic [31:0]  xb_sel_valid,
  output logic [159:0] xb_sel_input,
  input  logic [31:0]  eg_bp,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         sched_clk,
  input  logic         cfg_clk,
  input  logic         sched_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                      sched_rst;
  logic                      cfg_rst;

  logic [3:0]                cyc;
  logic                      clearing;
  logic [4:0]                clear_addr;
  logic                      issue_en;
  logic                      active;
  logic                      reset_hold;

  logic [14*24-1:0]          thresholds;
  logic [31:0]               in_mask;
  logic [31:0]               out_mask;
  logic [31:0]               par_inj;
  logic [31:0]               par_inj_used;
  logic [31:0]               par_err;
  logic [31:0]               sat_err;
  logic [46*32-1:0]          read_word;
  logic [31:0]               maint_read;
  logic [4:0]                maint_output;
  logic                      maint_is_readback;

  logic [31:0]               wb_valid;
  logic [159:0]              wb_output;
  logic [127:0]              wb_weight;
  logic [31:0]               wb_flag;

  logic [4095:0]             live_weight;
  logic [1023:0]             several;
  logic [31:0]               row_open;
  logic [31:0]               column_open;
  logic [31:0]               bpm;
  logic [5*N_ARRAYS-1:0]     lead;

  logic [2815:0]             cond_staged;
  logic [1279:0]             cond_direct_low;
  logic [31:0]               carried_row_kept;
  logic [159:0]              carried_row_output;
  logic [31:0]               carried_col_kept;
  logic [159:0]              carried_col_input;

  logic [32*N_ARRAYS-1:0]    result_row_granted;
  logic [160*N_ARRAYS-1:0]   result_row_output;
  logic [32*N_ARRAYS-1:0]    result_col_granted;

  logic [31:0]               chosen_valid;
  logic [159:0]              chosen_output;
  logic [31:0]               issue_valid;
  logic [159:0]              issue_output;
  logic [31:0]               select_valid;
  logic [159:0]              select_input;
  logic                      count_slot;
  logic [5:0]                count_edges;
  logic [1:0]                count_fill;

  logic                      request_level;
  logic                      request_write;
  logic [7:0]                request_addr;
  logic [31:0]               request_wdata;
  logic                      ack_level;
  logic [31:0]               ack_rdata;

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // Resets
  bolan_reset_sync u_sched_reset (
    .clk      (sched_clk),
    .rst_n_pin(sched_rst_n),
    .test_mode(test_mode),
    .rst      (sched_rst)
  );

  bolan_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_pin(cfg_rst_n),
    .test_mode(test_mode),
    .rst      (cfg_rst)
  );

  // Slot timing
  bolan_slot_timer u_slot_timer (
    .clk       (sched_clk),
    .rst       (sched_rst),
    .cyc       (cyc),
    .clearing  (clearing),
    .clear_addr(clear_addr),
    .issue_en  (issue_en),
    .active    (active),
    .reset_hold(reset_hold)
  );

  // Ingress ports
  for (genvar i = 0; i < 32; i++) begin : g_ingress
    bolan_ingress u_ingress (
      .clk              (sched_clk),
      .rst              (sched_rst),
      .scan_en          (scan_en),
      .cyc              (cyc),
      .active           (active),
      .clearing         (clearing),
      .clear_addr       (clear_addr),
      .upd_valid        (ig_upd_valid[i]),
      .upd_output       (ig_upd_output[5*i +: 5]),
      .upd_class        (ig_upd_class[i]),
      .upd_cells        (ig_upd_cells[8*i +: 8]),
      .upd_ready        (ig_upd_ready[i]),
      .dec_valid        (issue_valid[i]),
      .dec_output       (issue_output[5*i +: 5]),
      .maint_read       (maint_read[i]),
      .maint_output     (maint_output),
      .maint_is_readback(maint_is_readback),
      .thresholds       (thresholds),
      .par_inj          (par_inj[i]),
      .par_inj_used     (par_inj_used[i]),
      .wb_valid         (wb_valid[i]),
      .wb_output        (wb_output[5*i +: 5]),
      .wb_weight        (wb_weight[4*i +: 4]),
      .wb_flag          (wb_flag[i]),
      .par_err          (par_err[i]),
      .sat_err          (sat_err[i]),
      .read_word        (read_word[46*i +: 46])
    );
  end

  // Live and effective weights
  bolan_weights u_weights (
    .clk        (sched_clk),
    .rst        (sched_rst),
    .scan_en    (scan_en),
    .wb_valid   (wb_valid),
    .wb_output  (wb_output),
    .wb_weight  (wb_weight),
    .wb_flag    (wb_flag),
    .in_mask    (in_mask),
    .out_mask   (out_mask),
    .bpm        (bpm),
    .live_weight(live_weight),
    .several    (several),
    .row_open   (row_open),
    .column_open(column_open)
  );

  // Leading waves
  bolan_diag_sum #(
    .N_ARRAYS(N_ARRAYS)
  ) u_diag_sum (
    .clk        (sched_clk),
    .rst        (sched_rst),
    .scan_en    (scan_en),
    .cyc        (cyc),
    .live_weight(live_weight),
    .row_open   (row_open),
    .column_open(column_open),
    .lead       (lead)
  );

  // Carried matching and condition bits
  bolan_prepare u_prepare (
    .clk               (sched_clk),
    .rst               (sched_rst),
    .scan_en           (scan_en),
    .cyc               (cyc),
    .live_weight       (live_weight),
    .several           (several),
    .row_open          (row_open),
    .column_open       (column_open),
    .chosen_valid      (chosen_valid),
    .chosen_output     (chosen_output),
    .issue_valid       (issue_valid),
    .issue_output      (issue_output),
    .select_valid      (select_valid),
    .select_input      (select_input),
    .cond_staged       (cond_staged),
    .cond_direct_low   (cond_direct_low),
    .carried_row_kept  (carried_row_kept),
    .carried_row_output(carried_row_output),
    .carried_col_kept  (carried_col_kept),
    .carried_col_input (carried_col_input)
  );

  // Wavefront arrays
  for (genvar a = 0; a < N_ARRAYS; a++) begin : g_array
    bolan_wavefront u_wavefront (
      .clk               (sched_clk),
      .rst               (sched_rst),
      .scan_en           (scan_en),
      .cyc               (cyc),
      .lead              (lead[5*a +: 5]),
      .cond_staged       (cond_staged),
      .cond_direct_low   (cond_direct_low),
      .carried_row_kept  (carried_row_kept),
      .carried_row_output(carried_row_output),
      .carried_col_kept  (carried_col_kept),
      .carried_col_input (carried_col_input),
      .result_row_granted(result_row_granted[32*a +: 32]),
      .result_row_output (result_row_output[160*a +: 160]),
      .result_col_granted(result_col_granted[32*a +: 32])
    );
  end

  // Merge, fill, issue and selects
  bolan_merge #(
    .N_ARRAYS(N_ARRAYS)
  ) u_merge (
    .clk               (sched_clk),
    .rst               (sched_rst),
    .scan_en           (scan_en),
    .cyc               (cyc),
    .issue_en          (issue_en),
    .live_weight       (live_weight),
    .row_open          (row_open),
    .column_open       (column_open),
    .result_row_granted(result_row_granted),
    .result_row_output (result_row_output),
    .result_col_granted(result_col_granted),
    .carried_row_kept  (carried_row_kept),
    .eg_bp             (eg_bp),
    .chosen_valid      (chosen_valid),
    .chosen_output     (chosen_output),
    .issue_valid       (issue_valid),
    .issue_output      (issue_output),
    .select_valid      (select_valid),
    .select_input      (select_input),
    .ig_gnt_valid      (ig_gnt_valid),
    .ig_gnt_output     (ig_gnt_output),
    .xb_sel_valid      (xb_sel_valid),
    .xb_sel_input      (xb_sel_input),
    .bpm               (bpm),
    .count_slot        (count_slot),
    .count_edges       (count_edges),
    .count_fill        (count_fill)
  );

  // Register file
  bolan_csr u_csr (
    .clk              (sched_clk),
    .rst              (sched_rst),
    .scan_en          (scan_en),
    .cyc              (cyc),
    .active           (active),
    .request_level    (request_level),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .ack_level        (ack_level),
    .ack_rdata        (ack_rdata),
    .thresholds       (thresholds),
    .in_mask          (in_mask),
    .out_mask         (out_mask),
    .par_inj          (par_inj),
    .par_inj_used     (par_inj_used),
    .par_err          (par_err),
    .sat_err          (sat_err),
    .read_word        (read_word),
    .maint_read       (maint_read),
    .maint_output     (maint_output),
    .maint_is_readback(maint_is_readback),
    .count_slot       (count_slot),
    .count_edges      (count_edges),
    .count_fill       (count_fill)
  );

  // Register port
  bolan_csr_port u_csr_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .request_level (request_level),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack_level     (ack_level),
    .ack_rdata     (ack_rdata),
    .sched_in_reset(reset_hold)
  );

endmodule
