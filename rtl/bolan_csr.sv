// Register file and access sequencing

module bolan_csr (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        cyc,
  input  logic              active,
  input  logic              request_level,
  input  logic              request_write,
  input  logic [7:0]        request_addr,
  input  logic [31:0]       request_wdata,
  output logic              ack_level,
  output logic [31:0]       ack_rdata,
  output logic [14*24-1:0]  thresholds,
  output logic [31:0]       in_mask,
  output logic [31:0]       out_mask,
  output logic [31:0]       par_inj,
  input  logic [31:0]       par_inj_used,
  input  logic [31:0]       par_err,
  input  logic [31:0]       sat_err,
  input  logic [46*32-1:0]  read_word,
  output logic [31:0]       maint_read,
  output logic [4:0]        maint_output,
  output logic              maint_is_readback,
  input  logic              count_slot,
  input  logic [5:0]        count_edges,
  input  logic [1:0]        count_fill
);

  localparam logic [7:0] ADDR_IN_MASK = 8'h10;
  localparam logic [7:0] ADDR_OUT_MASK = 8'h11;
  localparam logic [7:0] ADDR_RB_ADDR = 8'h12;
  localparam logic [7:0] ADDR_RB_GUAR = 8'h13;
  localparam logic [7:0] ADDR_RB_BEST = 8'h14;
  localparam logic [7:0] ADDR_PAR_ERR = 8'h15;
  localparam logic [7:0] ADDR_SAT_ERR = 8'h16;
  localparam logic [7:0] ADDR_PAR_INJ = 8'h17;
  localparam logic [7:0] ADDR_ISSUE_SLOTS = 8'h18;
  localparam logic [7:0] ADDR_ISSUE_EDGES = 8'h19;
  localparam logic [7:0] ADDR_FILL_EDGES = 8'h1A;
  localparam logic [7:0] ADDR_SWEEP = 8'h1B;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_PENDING,
    ACCESS_READBACK,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;

  logic        request_sync;
  logic        request_last;
  logic        request_rise;
  logic        copy;
  logic        perform;
  logic        write_strobe;
  logic        slot_end;

  logic        access_clk;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  logic [23:0] threshold_value;
  logic [31:0] read_value;
  logic        ack_clk;

  logic [13:0] threshold_write;
  logic        threshold_written;
  logic        in_mask_clk;
  logic        out_mask_clk;
  logic        rb_addr_clk;
  logic [9:0]  rb_addr;
  logic        readback_pending;
  logic        readback_load;
  logic        rb_data_clk;
  logic [45:0] rb_word;
  logic [20:0] rb_guar;
  logic [24:0] rb_best;
  logic [31:0] par_err_status;
  logic [31:0] sat_err_status;
  logic [31:0] clear_bits;

  logic        fills_count;
  logic        edges_count;
  logic        slots_count;
  logic        slot_issued;
  logic [31:0] counter_base;
  logic [5:0]  counter_step;
  logic [31:0] counter_sum;
  logic        slots_clk;
  logic        edges_clk;
  logic        fills_clk;
  logic        slots_write;
  logic        edges_write;
  logic        fills_write;
  logic [31:0] issue_slots;
  logic [31:0] issue_edges;
  logic [31:0] fill_edges;

  logic        sweep_running;
  logic [4:0]  sweep_pointer;
  logic        sweep_step;

  assign slot_end = cyc == 4'd15;

  // Synchronize the request and find its rising edge
  bolan_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (request_level),
    .q  (request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      request_last <= 1'b0;
    else
      request_last <= request_sync;
  end

  assign request_rise = request_sync && !request_last;

  // Copy, perform and acknowledge one access at a time
  assign copy = access_state == ACCESS_IDLE && request_rise;
  assign perform = access_state == ACCESS_PENDING && request_sync && active && slot_end;
  assign write_strobe = perform && access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_rise)
            access_state <= ACCESS_PENDING;
        end
        ACCESS_PENDING: begin
          if (!request_sync)
            access_state <= ACCESS_IDLE;
          else if (perform && access_write && access_addr == ADDR_RB_ADDR)
            access_state <= ACCESS_READBACK;
          else if (perform)
            access_state <= ACCESS_DONE;
        end
        ACCESS_READBACK: begin
          if (!request_sync)
            access_state <= ACCESS_IDLE;
          else if (readback_load)
            access_state <= ACCESS_DONE;
        end
        default: begin
          if (!request_sync)
            access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Raise the acknowledge a cycle after the read data settle
  always_ff @(posedge clk) begin
    if (rst)
      ack_level <= 1'b0;
    else
      ack_level <= access_state == ACCESS_DONE && request_sync;
  end

  // Copy the request from the register port flops
  bolan_clock_gate u_access_gate (
    .clk    (clk),
    .en     (copy),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // Select the addressed threshold
  always_comb begin
    threshold_value = '0;
    for (int n = 0; n < 14; n++)
      threshold_value = threshold_value | (thresholds[24*n +: 24] & {24{access_addr == 8'(n)}});
  end

  // Read the addressed register as it is in cycle 15
  always_comb begin
    read_value = '0;
    if (access_addr < 8'd14) begin
      read_value[23:0] = threshold_value;
    end else begin
      case (access_addr)
        ADDR_IN_MASK: read_value = in_mask;
        ADDR_OUT_MASK: read_value = out_mask;
        ADDR_RB_ADDR: read_value[9:0] = rb_addr;
        ADDR_RB_GUAR: read_value = {rb_guar[20], 11'd0, rb_guar[19:0]};
        ADDR_RB_BEST: read_value = {rb_best[24], 7'd0, rb_best[23:0]};
        ADDR_PAR_ERR: read_value = par_err_status;
        ADDR_SAT_ERR: read_value = sat_err_status;
        ADDR_PAR_INJ: read_value = par_inj;
        ADDR_ISSUE_SLOTS: read_value = issue_slots;
        ADDR_ISSUE_EDGES: read_value = issue_edges;
        ADDR_FILL_EDGES: read_value = fill_edges;
        ADDR_SWEEP: read_value[0] = sweep_running;
        default: read_value = '0;
      endcase
    end
  end

  bolan_clock_gate u_ack_gate (
    .clk    (clk),
    .en     (perform),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (ack_clk)
  );

  // Return zero data for a write
  always_ff @(posedge ack_clk) begin
    ack_rdata <= access_write ? 32'd0 : read_value;
  end

  // Thresholds, each with its own gate
  for (genvar n = 0; n < 14; n++) begin : g_threshold
    logic threshold_clk;
    logic [23:0] threshold;

    assign threshold_write[n] = write_strobe && access_addr == 8'(n);

    bolan_clock_gate u_gate (
      .clk    (clk),
      .en     (threshold_write[n]),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (rst)
        threshold <= 24'(8 << n);
      else
        threshold <= access_wdata[23:0];
    end

    assign thresholds[24*n +: 24] = threshold;
  end

  assign threshold_written = |threshold_write;

  // Input and output masks
  bolan_clock_gate u_in_mask_gate (
    .clk    (clk),
    .en     (write_strobe && access_addr == ADDR_IN_MASK),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (in_mask_clk)
  );

  always_ff @(posedge in_mask_clk) begin
    if (rst)
      in_mask <= '1;
    else
      in_mask <= access_wdata;
  end

  bolan_clock_gate u_out_mask_gate (
    .clk    (clk),
    .en     (write_strobe && access_addr == ADDR_OUT_MASK),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (out_mask_clk)
  );

  always_ff @(posedge out_mask_clk) begin
    if (rst)
      out_mask <= '1;
    else
      out_mask <= access_wdata;
  end

  // Readback address and the readback it starts
  bolan_clock_gate u_rb_addr_gate (
    .clk    (clk),
    .en     (write_strobe && access_addr == ADDR_RB_ADDR),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (rb_addr_clk)
  );

  always_ff @(posedge rb_addr_clk) begin
    if (rst)
      rb_addr <= '0;
    else
      rb_addr <= access_wdata[9:0];
  end

  assign readback_load = readback_pending && cyc == 4'd10;

  always_ff @(posedge clk) begin
    if (rst)
      readback_pending <= 1'b0;
    else if (write_strobe && access_addr == ADDR_RB_ADDR)
      readback_pending <= 1'b1;
    else if (readback_load)
      readback_pending <= 1'b0;
  end

  // Load the word read in cycle 8 at the end of cycle 10
  always_comb begin
    rb_word = '0;
    for (int i = 0; i < 32; i++)
      rb_word = rb_word | (read_word[46*i +: 46] & {46{rb_addr[9:5] == 5'(i)}});
  end

  bolan_clock_gate u_rb_data_gate (
    .clk    (clk),
    .en     (readback_load),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (rb_data_clk)
  );

  always_ff @(posedge rb_data_clk) begin
    if (rst) begin
      rb_guar <= '0;
      rb_best <= '0;
    end else begin
      rb_guar <= rb_word[20:0];
      rb_best <= rb_word[45:21];
    end
  end

  // Keep error bits until cleared, letting a new error win over a clear on the same edge
  assign clear_bits = access_wdata & {32{write_strobe}};

  always_ff @(posedge clk) begin
    if (rst) begin
      par_err_status <= '0;
      sat_err_status <= '0;
    end else begin
      par_err_status <= (par_err_status & ~(clear_bits & {32{access_addr == ADDR_PAR_ERR}})) | par_err;
      sat_err_status <= (sat_err_status & ~(clear_bits & {32{access_addr == ADDR_SAT_ERR}})) | sat_err;
    end
  end

  // Arm parity injection, letting a write win over a use on the same edge
  always_ff @(posedge clk) begin
    if (rst)
      par_inj <= '0;
    else if (write_strobe && access_addr == ADDR_PAR_INJ)
      par_inj <= access_wdata;
    else
      par_inj <= par_inj & ~par_inj_used;
  end

  // Share one adder among the issue counters, which count in cycles 10, 12 and 13
  assign fills_count = cyc == 4'd10;
  assign edges_count = cyc == 4'd12;
  assign slots_count = cyc == 4'd13 && slot_issued;

  always_ff @(posedge clk) begin
    if (rst)
      slot_issued <= 1'b0;
    else
      slot_issued <= edges_count && count_slot;
  end

  assign counter_base = (fill_edges & {32{fills_count}}) | (issue_edges & {32{edges_count}}) | (issue_slots & {32{cyc == 4'd13}});
  assign counter_step = (fills_count ? {4'd0, count_fill} : 6'd0) | (edges_count ? count_edges : 6'd0) | {5'd0, cyc == 4'd13};
  assign counter_sum = counter_base + {26'd0, counter_step};

  // Clear a counter on any write to it
  assign slots_write = write_strobe && access_addr == ADDR_ISSUE_SLOTS;
  assign edges_write = write_strobe && access_addr == ADDR_ISSUE_EDGES;
  assign fills_write = write_strobe && access_addr == ADDR_FILL_EDGES;

  bolan_clock_gate u_slots_gate (
    .clk    (clk),
    .en     (slots_count || slots_write),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    if (rst || slots_write)
      issue_slots <= '0;
    else
      issue_slots <= counter_sum;
  end

  bolan_clock_gate u_edges_gate (
    .clk    (clk),
    .en     (edges_count || edges_write),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (edges_clk)
  );

  always_ff @(posedge edges_clk) begin
    if (rst || edges_write)
      issue_edges <= '0;
    else
      issue_edges <= counter_sum;
  end

  bolan_clock_gate u_fills_gate (
    .clk    (clk),
    .en     (fills_count || fills_write),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (fills_clk)
  );

  always_ff @(posedge fills_clk) begin
    if (rst || fills_write)
      fill_edges <= '0;
    else
      fill_edges <= counter_sum;
  end

  // Sweep all 32 addresses after a threshold write, one per slot without a readback
  assign sweep_step = cyc == 4'd8 && sweep_running && !readback_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_running <= 1'b0;
      sweep_pointer <= '0;
    end else if (threshold_written) begin
      sweep_running <= 1'b1;
      sweep_pointer <= '0;
    end else if (sweep_step) begin
      sweep_running <= sweep_pointer != 5'd31;
      sweep_pointer <= sweep_pointer + 5'd1;
    end
  end

  // Schedule the cycle-8 maintenance read
  always_ff @(posedge clk) begin
    if (rst)
      maint_read <= '0;
    else if (cyc != 4'd7)
      maint_read <= '0;
    else if (readback_pending)
      maint_read <= 32'd1 << rb_addr[9:5];
    else
      maint_read <= {32{sweep_running}};
  end

  always_ff @(posedge clk) begin
    maint_output <= readback_pending ? rb_addr[4:0] : sweep_pointer;
    maint_is_readback <= readback_pending;
  end

endmodule
