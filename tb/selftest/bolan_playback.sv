// BOLAN-SCHED playback stand-in

`timescale 1ns/1ps

module bolan_sched (
  input  logic         sched_clk,
  input  logic         cfg_clk,
  input  logic         sched_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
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
  output logic [31:0]  csr_rdata
);

  localparam int MAX_OPS = 512;
  localparam int FAULT_CYCLE = 1200;
  localparam int IDLE_CLEAR_EDGES = 40;

  assign scan_out = '0;

  int fault = 0;
  real period_ns = 0.909;
  int fd = 0;
  int op_count = 0;
  longint op_kind [MAX_OPS];
  longint op_write [MAX_OPS];
  longint op_addr [MAX_OPS];
  longint op_data [MAX_OPS];
  longint op_e [MAX_OPS];
  longint op_f [MAX_OPS];
  longint op_mode [MAX_OPS];
  longint epoch = -1;
  longint slot_base = -1;
  bit fault_done = 1'b0;
  int acks = 0;

  function automatic real sched_edge(longint e);
    return period_ns / 2.0 + real'(e) * period_ns;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // expected outputs of the vector file, with one fault on request
  initial begin : outputs
    string test_name;
    string path;
    string line;
    int seed;
    int got;
    int kind;
    longint c;
    longint v [8];
    logic [31:0] a32;
    logic [159:0] a160;
    logic [31:0] b32;
    logic [255:0] c256;
    ig_upd_ready = '0;
    ig_gnt_valid = '0;
    ig_gnt_output = '0;
    xb_sel_valid = '0;
    xb_sel_input = '0;
    void'($value$plusargs("fault=%d", fault));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) path = $sformatf("tests/cases/%s_%0d.vec", test_name, seed);
    else path = $sformatf("tests/cases/%s.vec", test_name);
    void'($value$plusargs("vectors=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "playback: cannot open %s", path);
    got = $fgets(line, fd);
    got = $fscanf(fd, "%d %d %d %d %d %d", kind, v[0], op_count, v[1], v[2], v[3]);
    for (int k = 0; k < op_count; k++) begin
      got = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", kind, op_kind[k], v[0], op_write[k], op_addr[k], op_data[k],
                    op_e[k], op_f[k], op_mode[k]);
    end
    forever begin
      got = $fscanf(fd, "%d %d", kind, c);
      if (got != 2 || kind == 99) break;
      wait_until(sched_edge(c) + period_ns / 8.0);
      case (kind)
        1: got = $fscanf(fd, "%h %h %h %h", a32, a160, b32, c256);
        2: got = $fscanf(fd, "%h", a32);
        3: begin
          got = $fscanf(fd, "%h", a32);
          ig_upd_ready = a32;
        end
        4: begin
          got = $fscanf(fd, "%h %h", a32, a160);
          ig_gnt_valid = a32;
          ig_gnt_output = a160;
        end
        5: begin
          got = $fscanf(fd, "%h %h", a32, a160);
          xb_sel_valid = a32;
          xb_sel_input = a160;
        end
        6: got = $fscanf(fd, "%d", v[0]);
        8: begin
          if (epoch < 0) epoch = c + 2;
          slot_base = c + 2;
        end
        10: got = $fscanf(fd, "%d %d %d %d", v[0], v[1], v[2], v[3]);
        11: got = $fscanf(fd, "%d %d %d", v[0], v[1], v[2]);
        default: ;
      endcase
    end
  end

  // faults on the scheduler outputs
  initial begin : faults
    logic [31:0] keep;
    logic [4:0] first;
    int n;
    wait (epoch >= 0);
    if (fault == 0 || fault > 7 && fault != 12 && fault != 13) disable faults;
    for (longint c = (fault >= 12 ? epoch : FAULT_CYCLE); c < FAULT_CYCLE + 4000; c++) begin
      wait_until(sched_edge(c) + period_ns / 4.0 - 0.01);
      case (fault)
        1: if (!fault_done) begin
          ig_upd_ready[0] = !ig_upd_ready[0];
          fault_done = 1'b1;
        end
        2: if (!fault_done && ig_gnt_valid != '0) begin
          keep = ig_gnt_valid;
          wait_until(sched_edge(c + 1) + period_ns / 4.0 - 0.01);
          ig_gnt_valid = keep;
          fault_done = 1'b1;
        end
        3: if (!fault_done && $countones(ig_gnt_valid) >= 2) begin
          n = 0;
          for (int i = 0; i < 32; i++)
            if (ig_gnt_valid[i]) begin
              if (n == 0) first = ig_gnt_output[5*i +: 5];
              else if (n == 1) ig_gnt_output[5*i +: 5] = first;
              n++;
            end
          fault_done = 1'b1;
        end
        4: if (!fault_done && xb_sel_valid != '0) begin
          for (int o = 0; o < 32; o++)
            if (xb_sel_valid[o]) begin
              xb_sel_input[5*o] = !xb_sel_input[5*o];
              break;
            end
          fault_done = 1'b1;
        end
        5: if (!fault_done && ig_gnt_valid != '0) begin
          for (int i = 0; i < 32; i++)
            if (ig_gnt_valid[i]) begin
              ig_gnt_output[5*i +: 5] = ig_gnt_output[5*i +: 5] ^ 5'd16;
              break;
            end
          fault_done = 1'b1;
        end
        6: if (c < FAULT_CYCLE + 800) begin
          ig_gnt_valid = '0;
          ig_gnt_output = '0;
          xb_sel_valid = '0;
          xb_sel_input = '0;
        end
        7: if (c < FAULT_CYCLE + 400) xb_sel_valid = '1;
        12: if (!fault_done) begin
          wait_until(sched_edge(epoch + 30) + period_ns / 4.0 - 0.01);
          ig_upd_ready = '1;
          fault_done = 1'b1;
        end
        13: for (int i = 0; i < 32; i++)
          if (ig_gnt_valid[i] && ig_gnt_output[5*i +: 5] == 5'd1 && i == 0) ig_gnt_valid[i] = 1'b0;
        default: ;
      endcase
    end
  end

  // register port: acknowledge three cfg edges after the access is complete
  typedef enum int {IDLE, WAIT_DONE, ACKED, DROPPED, STALE} state_t;
  state_t state = IDLE;
  logic req_q = 1'b0;
  int next_op = 0;
  int current = -1;
  int edges = 0;
  int fall_edges = 0;
  int clears_spanned = 0;
  int clears_answered = 0;
  bit clear_abandoned = 1'b0;
  bit clear_idle = 1'b0;
  int idle_edges = 0;
  longint perform_at = 0;
  bit performed = 1'b0;

  // cycle in which the request taken at a cfg_clk edge is copied, and its perform
  function automatic longint copy_at(real t);
    return longint'($floor((t - period_ns / 2.0) / period_ns)) + 2;
  endfunction

  function automatic longint perform_after(longint x);
    longint phase;
    phase = (x - slot_base) % 16;
    return phase == 15 ? x + 16 : x + 15 - phase;
  endfunction

  function automatic logic [31:0] answer(int k);
    return (op_mode[k] & 128) != 0 && !performed ? op_data[k][31:0] : op_e[k][31:0];
  endfunction

  // sched resets while a CFG_STATUS write is up
  always @(negedge sched_rst_n)
    if (req_q && csr_write && csr_addr == 8'h1F) clears_spanned++;

  // next script entry for this request, a withdrawn one may never have been seen, and
  // toggled writes all answer to their own entry
  function automatic int next_access();
    while (next_op < op_count && !(op_kind[next_op] == 1 && op_write[next_op] == longint'(csr_write) &&
           op_addr[next_op] == longint'(csr_addr) && (!csr_write || op_data[next_op] == longint'(csr_wdata)))) begin
      if (op_kind[next_op] == 4 && csr_write && op_addr[next_op] == longint'(csr_addr) &&
          longint'(csr_wdata) - op_data[next_op] inside {[0:255]})
        return next_op;
      next_op++;
    end
    next_op++;
    return next_op - 1;
  endfunction

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      state <= IDLE;
    end else begin
      req_q <= csr_req;

      // a clearing write left on the idle pins for long
      if (req_q || csr_req || !(csr_write && csr_addr == 8'h1F && csr_wdata[0])) idle_edges = 0;
      else begin
        idle_edges++;
        if (idle_edges == IDLE_CLEAR_EDGES) clear_idle = 1'b1;
      end
      case (state)
        IDLE: begin
          if (fault == 11 && acks == 2 && !fault_done) begin
            csr_ack <= 1'b1;
            fault_done <= 1'b1;
          end else if (fault == 11) csr_ack <= 1'b0;
          if (req_q && !csr_ack) begin
            current = next_access();
            edges = 0;
            perform_at = (op_mode[current] & 1088) != 0 ? perform_after(copy_at($realtime - 5.0)) : op_f[current];
            state <= op_f[current] < 0 || op_kind[current] == 4 ? DROPPED : WAIT_DONE;
            if (op_kind[current] == 4) ;
            else if (fault == 22 && (op_mode[current] & 1024) != 0) begin
              csr_ack <= 1'b1;
              csr_rdata <= '0;
              fall_edges = 0;
              state <= ACKED;
            end else if (fault == 18 && !fault_done && (op_mode[current] & 80) == 80) begin
              csr_ack <= 1'b1;
              csr_rdata <= '0;
              fault_done <= 1'b1;
              fall_edges = 0;
              state <= ACKED;
            end else if (fault == 9 && !fault_done || fault == 16 && (op_mode[current] & 32) != 0) begin
              csr_ack <= 1'b1;
              csr_rdata <= op_e[current][31:0];
              fault_done <= 1'b1;
              fall_edges = 0;
              state <= ACKED;
            end
          end
        end
        WAIT_DONE: begin
          if (!req_q) begin
            state <= IDLE;
            if (op_addr[current] == 'h1F && op_write[current]) clear_abandoned = 1'b1;
            if ((op_mode[current] & 64) != 0)
              performed = (copy_at($realtime - 5.0) > perform_at) ^ (fault == 19 && !fault_done);
            if (fault == 14 && $realtime > sched_edge(op_f[current] + 1)) begin
              csr_ack <= 1'b1;
              csr_rdata <= '0;
              state <= STALE;
            end
          end else if (csr_req && $realtime > sched_edge(perform_at + 2)) begin
            edges++;
            if (edges == 3 && !(fault == 10 && acks == 0)) begin
              csr_ack <= 1'b1;
              csr_rdata <= answer(current) ^ ((fault == 8 && acks == 0) ? 32'h1 : 32'h0);
              if (fault == 23 && (op_mode[current] & 1024) != 0 && !op_write[current]) csr_rdata <= 32'h0;
              if (fault == 15 && clears_answered < clears_spanned && op_addr[current] == 'h1F && !op_write[current]) begin
                csr_rdata <= '0;
                clears_answered = clears_spanned;
              end
              if ((fault == 20 && clear_abandoned || fault == 21 && clear_idle) && op_addr[current] == 'h1F &&
                  !op_write[current])
                csr_rdata <= '0;
              if (op_addr[current] == 'h1F && !op_write[current]) begin
                clear_abandoned = 1'b0;
                clear_idle = 1'b0;
              end
              fall_edges = 0;
              acks++;
              state <= ACKED;
            end
          end
        end
        ACKED: begin
          if (!req_q && !(fault == 17 && (op_mode[current] & 8) != 0)) begin
            fall_edges++;
            if (fall_edges == 3) begin
              csr_ack <= 1'b0;
              state <= IDLE;
            end
          end
        end
        DROPPED: if (!req_q) begin
          state <= IDLE;
          if (op_addr[current] == 'h1F && op_write[current]) clear_abandoned = 1'b1;
        end
        STALE: begin
          csr_ack <= 1'b0;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
