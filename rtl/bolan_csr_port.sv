// Register port on the configuration clock

module bolan_csr_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        sched_in_reset
);

  localparam logic [7:0] ADDR_CFG_STATUS = 8'h1F;

  logic        ack_sync;
  logic        ack_rise;
  logic        status_access;
  logic        status_clear;
  logic        sched_reset_seen;
  logic        sched_reset;

  // Capture the request pins
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      request_level <= 1'b0;
    else
      request_level <= csr_req;
  end

  always_ff @(posedge cfg_clk) begin
    request_write <= csr_write;
    request_addr <= csr_addr;
    request_wdata <= csr_wdata;
  end

  // Bring the acknowledge back and drive the pin
  bolan_sync u_ack_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d  (ack_level),
    .q  (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      csr_ack <= 1'b0;
    else
      csr_ack <= ack_sync;
  end

  assign ack_rise = ack_sync && !csr_ack;
  assign status_access = request_addr == ADDR_CFG_STATUS;
  assign status_clear = ack_rise && status_access && request_write && request_wdata[0];

  // Load the read data on the edge that raises csr_ack
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      csr_rdata <= '0;
    else if (ack_rise)
      csr_rdata <= status_access ? {31'd0, sched_reset} : ack_rdata;
  end

  // Record a scheduler reset, letting a new reset win over a clear
  bolan_sync u_reset_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d  (sched_in_reset),
    .q  (sched_reset_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      sched_reset <= 1'b0;
    else if (sched_reset_seen)
      sched_reset <= 1'b1;
    else if (status_clear)
      sched_reset <= 1'b0;
  end

endmodule
