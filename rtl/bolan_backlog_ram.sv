// Backlog SRAM with its own clock gate

module bolan_backlog_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic ram_clk;

  // Clock the macro only in cycles that access it
  bolan_clock_gate u_gate (
    .clk    (clk),
    .en     (ce),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (ram_clk)
  );

  fakeram_32x46 u_ram (
    .clk    (ram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
