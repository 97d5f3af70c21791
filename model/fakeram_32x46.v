// Backlog SRAM macro model

module fakeram_32x46 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [4:0]  addr_in,
  input      [45:0] wd_in,
  output reg [45:0] rd_out
);

  reg [45:0] mem [0:31];

  // Replace the word on a write and hold the read port between reads
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
