// Slot counter and start-up sequence

module bolan_slot_timer (
  input  logic       clk,
  input  logic       rst,
  output logic [3:0] cyc,
  output logic       clearing,
  output logic [4:0] clear_addr,
  output logic       issue_en,
  output logic       active,
  output logic       reset_hold
);

  logic slot_odd;
  logic slot_end;

  assign slot_end = cyc == 4'd15;

  // Count cycles of the slot
  always_ff @(posedge clk) begin
    if (rst)
      cyc <= 4'd0;
    else
      cyc <= cyc + 4'd1;
  end

  // Step through the clear (slots 0 and 1), issue from slot 4
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_odd <= 1'b0;
      clearing <= 1'b1;
      issue_en <= 1'b0;
      active <= 1'b0;
    end else begin
      if (slot_end)
        slot_odd <= !slot_odd;
      if (slot_end && slot_odd)
        clearing <= 1'b0;
      if (slot_end && slot_odd && !clearing)
        issue_en <= 1'b1;
      if (issue_en && cyc == 4'd11)
        active <= 1'b1;
    end
  end

  assign clear_addr = {slot_odd, cyc};

  // Hold the reset indication four cycles longer, so that the slower
  // configuration clock cannot miss a reset of the minimum length
  always_ff @(posedge clk) begin
    if (rst)
      reset_hold <= 1'b1;
    else if (cyc == 4'd3)
      reset_hold <= 1'b0;
  end

endmodule
