// BOLAN-SCHED testbench

`timescale 1ns/1ps

module bolan_sched_tb;

  localparam int PORTS = 32;
  localparam int SLOT = 16;
  localparam int ACTIVE_OFFSET = 76;
  localparam int MAX_OPS = 512;
  localparam int MAX_PAIR_CHECKS = 128;
  localparam int MAX_MASK_EVENTS = 256;
  localparam int MAX_REPORTS = 5;

  localparam int CHECK_COMPARE = 0;
  localparam int CHECK_RESET = 1;
  localparam int CHECK_READY = 2;
  localparam int CHECK_GRANT_CYCLE = 3;
  localparam int CHECK_MATCHING = 4;
  localparam int CHECK_EMPTY = 5;
  localparam int CHECK_SELECT = 6;
  localparam int CHECK_BACKPRESSURE = 7;
  localparam int CHECK_IDLE = 8;
  localparam int CHECK_PAIR = 9;
  localparam int CHECK_PORT = 10;
  localparam int CHECK_FILE = 11;
  localparam int CHECK_EDGES = 12;
  localparam int CHECK_FOLLOWER = 13;
  localparam int CHECK_READBACK = 14;
  localparam int CHECK_STATUS = 15;
  localparam int CHECK_TOGGLE = 16;
  localparam int CHECKS = 17;

  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_FIRST_EDGE = 2.8;

  // least time from the rise of the acknowledge level to the next cfg_clk edge, in ns
  localparam real ACK_LEAD = 0.1;

  // An update accepted in cycle c of slot s on an idle input and output, with nothing
  // else in its row or column, is granted by cycle 12 of slot s+3 at the latest. Its
  // live weight shows in cycle c+6, and its row group's condition bits (rows 0-10 in
  // cycle 13, 11-21 in 14, 22-31 in 15) take it in the first such cycle at or after
  // c+6; every group loads at the end of cycle 15. That pass runs in the next slot,
  // every array grants the crosspoint because its row and column see no other weight,
  // and the merge and issue follow one slot later with the grant in cycle 12. The worst
  // case is c = 9 on rows 0-10: live weight in cycle 15 of slot s, after the group's
  // cycle 13, so condition bits at the end of slot s+1, pass in slot s+2, grant in
  // cycle 12 of slot s+3, which is 48 + 12 - 9 = 51 cycles later. The fill step can
  // only make the grant earlier.
  localparam int IDLE_GRANT_BOUND = 51;

  // Backpressure sampled in cycle p keeps the output out of the last slot that starts
  // at most 21 cycles after p. A slot starting in cycle S is that slot for every p
  // from S-21 to S-6.
  localparam int BP_FIRST = 21;
  localparam int BP_LAST = 6;

  localparam int REC_INPUT = 1;
  localparam int REC_BP = 2;
  localparam int REC_READY = 3;
  localparam int REC_GRANT = 4;
  localparam int REC_SELECT = 5;
  localparam int REC_COMPARE = 6;
  localparam int REC_RESET_ASSERT = 7;
  localparam int REC_RESET_RELEASE = 8;
  localparam int REC_PAIR_MIN = 10;
  localparam int REC_PAIR_NEVER = 11;
  localparam int REC_HEADER = 90;
  localparam int REC_OP = 92;
  localparam int REC_END = 99;

  localparam int OP_WAIT = 0;
  localparam int OP_ACCESS = 1;
  localparam int OP_CFG_RESET = 2;
  localparam int OP_RELEASE = 3;
  localparam int OP_TOGGLE = 4;

  localparam int MODE_CHECK = 1;
  localparam int MODE_AFTER_RESET = 2;
  localparam int MODE_NO_WAIT = 4;
  localparam int MODE_KEEP_ACK = 8;
  localparam int MODE_AT_ONCE = 16;
  localparam int MODE_ACROSS_RESET = 32;
  localparam int MODE_DECIDED = 64;
  localparam int MODE_EITHER = 128;
  localparam int MODE_EXACT = 256;
  localparam int MODE_NO_CLEAR = 512;
  localparam int MODE_TOGGLED = 1024;
  localparam int MODE_AGREE = 2048;

  // slots searched for a cfg_clk edge that gives an exact copy cycle
  localparam int EXACT_SLOTS = 10;

  localparam int RELEASE_AFTER_RESET = 1;
  localparam int RELEASE_AT_EDGE = 2;

  localparam int CASE_OTHER = 0;
  localparam int CASE_ONE_EDGE = 1;
  localparam int CASE_BEFORE_ACK = 2;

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

  bolan_sched dut (
    .sched_clk     (sched_clk),
    .cfg_clk       (cfg_clk),
    .sched_rst_n   (sched_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ig_upd_valid  (ig_upd_valid),
    .ig_upd_ready  (ig_upd_ready),
    .ig_upd_output (ig_upd_output),
    .ig_upd_class  (ig_upd_class),
    .ig_upd_cells  (ig_upd_cells),
    .ig_gnt_valid  (ig_gnt_valid),
    .ig_gnt_output (ig_gnt_output),
    .xb_sel_valid  (xb_sel_valid),
    .xb_sel_input  (xb_sel_input),
    .eg_bp         (eg_bp),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata)
  );

  real period_ns = 0.909;
  string test_name = "workload";
  string path = "";
  int seed = 0;
  int fd = 0;
  bit header_done = 1'b0;
  bit sched_done = 1'b0;
  bit ops_done = 1'b0;
  int errors = 0;
  int mismatches = 0;
  int reports [CHECKS];

  longint end_cycle = 0;
  longint release_cycle = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint cycle_now = -1;
  int op_count = 0;

  // register script
  int op_kind [MAX_OPS];
  longint op_a [MAX_OPS];
  longint op_b [MAX_OPS];
  longint op_c [MAX_OPS];
  longint op_d [MAX_OPS];
  longint op_e [MAX_OPS];
  longint op_f [MAX_OPS];
  longint op_g [MAX_OPS];

  // mask writes seen by the idle-update check
  int mask_events = 0;
  longint mask_cycle [MAX_MASK_EVENTS];
  int mask_addr [MAX_MASK_EVENTS];
  logic [31:0] mask_value [MAX_MASK_EVENTS];

  // record stream
  int rec_kind = 0;
  longint rec_cycle = 0;

  // expected outputs
  bit compare_on = 1'b0;
  logic [31:0] exp_ready = '0;
  logic [31:0] exp_gnt_valid = '0;
  logic [159:0] exp_gnt_output = '0;
  logic [31:0] exp_sel_valid = '0;
  logic [159:0] exp_sel_input = '0;

  // scheduler state seen at the pins
  longint epoch_start = -1;
  longint reset_at = -1;
  bit in_reset = 1'b1;
  longint count [PORTS][PORTS];
  logic [31:0] in_mask = '1;
  logic [31:0] out_mask = '1;
  int next_mask_event = 0;
  logic [31:0] last_gnt_valid = '0;
  logic [4:0] last_gnt_output [PORTS];
  logic [31:0] sel_exp_valid = '0;
  logic [4:0] sel_exp_input [PORTS];
  logic [31:0] bp_history [64];
  logic [31:0] bp_block = '0;
  longint last_grant_in [PORTS];
  longint last_grant_out [PORTS];
  longint last_bp [PORTS];
  longint watch_cycle [PORTS];
  int watch_output [PORTS];
  longint grants_total = 0;
  longint accepted_total = 0;
  longint window_matchings = 0;
  longint window_edges = 0;
  longint idle_checked = 0;

  // pair checks from the vector file
  int pair_checks = 0;
  longint pair_from [MAX_PAIR_CHECKS];
  longint pair_to [MAX_PAIR_CHECKS];
  int pair_in [MAX_PAIR_CHECKS];
  int pair_out [MAX_PAIR_CHECKS];
  int pair_min [MAX_PAIR_CHECKS];
  int pair_seen [MAX_PAIR_CHECKS];
  bit pair_done [MAX_PAIR_CHECKS];

  // register port state
  bit ack_allowed = 1'b0;
  bit ack_ignore = 1'b1;
  longint planned_capture = -1;
  longint accesses_done = 0;
  int last_access = -1;
  longint last_capture = -1;
  longint withdrawal_edge = -1;
  real ack_time = 0.0;

  // withdrawals at cfg_clk edges
  int edge_releases = 0;
  int followers_planned = 0;
  bit withdrawn_performed = 1'b0;
  int withdrawal_case = CASE_OTHER;
  int last_withdrawn = -1;
  int cases_seen [3][2];

  // requests toggled through a sched_rst_n reset
  int toggle_groups = 0;
  logic [31:0] toggle_first = '0;
  int toggle_count = 0;
  logic [31:0] toggle_earlier = '0;
  bit toggle_read = 1'b0;
  logic [31:0] toggle_value = '0;

  // last access left without csr_ack, or values left on idle pins
  string unacknowledged = "nothing";

  function automatic real sched_edge(longint e);
    return period_ns / 2.0 + real'(e) * period_ns;
  endfunction

  function automatic real cfg_edge(longint m);
    return CFG_FIRST_EDGE + real'(m) * CFG_PERIOD;
  endfunction

  function automatic longint cfg_index_now();
    return longint'($floor(($realtime - CFG_FIRST_EDGE) / CFG_PERIOD));
  endfunction

  // sched cycle in which a request captured at cfg edge m is first seen synchronized
  function automatic longint copy_cycle(longint m);
    longint first;
    first = longint'($floor((cfg_edge(m) - period_ns / 2.0) / period_ns)) + 1;
    return first + 1;
  endfunction

  // cycle 15 in which an access copied in cycle x is performed, the block being active
  function automatic longint perform_cycle(longint x);
    longint phase;
    phase = (x - epoch_start) % SLOT;
    return phase == SLOT - 1 ? x + SLOT : x + SLOT - 1 - phase;
  endfunction

  function automatic longint choose_capture(longint target, longint earliest);
    longint best;
    longint best_distance;
    longint x;
    best = -1;
    best_distance = 1000;
    for (longint m = earliest; m < earliest + 100000; m++) begin
      x = copy_cycle(m);
      if (x > target + 4) break;
      if (x >= target - 4 && (x > target ? x - target : target - x) < best_distance) begin
        best = m;
        best_distance = x > target ? x - target : target - x;
      end
    end
    return best;
  endfunction

  // last capture edge whose copy is at or before the target
  function automatic longint latest_capture(longint target, longint earliest);
    longint m;
    if (copy_cycle(earliest) > target) return -1;
    m = earliest;
    while (copy_cycle(m + 1) <= target) m++;
    return m;
  endfunction

  // the planned cycle of the first slot in reach that a capture edge gives exactly
  function automatic longint exact_capture(longint target, longint earliest);
    longint m;
    for (int s = 0; s < EXACT_SLOTS; s++) begin
      m = latest_capture(target + s * SLOT, earliest);
      if (m >= 0 && copy_cycle(m) == target + s * SLOT) return m;
    end
    return latest_capture(target, earliest);
  endfunction

  function automatic int phase_of(longint c);
    return epoch_start >= 0 ? int'((c - epoch_start) % SLOT) : -1;
  endfunction

  // first few reports of each check
  task automatic report(int check, string text);
    errors++;
    reports[check]++;
    if (reports[check] <= MAX_REPORTS) $display("ERROR %s", text);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  function automatic string where(longint c);
    if (epoch_start >= 0 && c >= epoch_start)
      return $sformatf("cycle %0d (slot %0d phase %0d)", c, (c - epoch_start) / SLOT, (c - epoch_start) % SLOT);
    return $sformatf("cycle %0d", c);
  endfunction

  // clocks
  initial begin : sched_clock
    real p;
    if (!$value$plusargs("period_ns=%f", p)) p = 0.909;
    for (longint e = 0; e >= 0; e++) begin
      wait_until(p / 2.0 + real'(e) * p);
      sched_clk = 1'b1;
      wait_until(real'(e + 1) * p);
      sched_clk = 1'b0;
    end
  end

  initial begin : cfg_clock
    for (longint m = 0; m >= 0; m++) begin
      wait_until(cfg_edge(m));
      cfg_clk = 1'b1;
      wait_until(cfg_edge(m) + CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
    end
  end

  // stop here, the calling process must not run on in the last time step
  task automatic fail_now(string text);
    $display("ERROR %s", text);
    $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  // vector file header and register script
  task automatic read_header();
    string line;
    int got;
    int kind;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) path = $sformatf("tests/cases/%s_%0d.vec", test_name, seed);
    else path = $sformatf("tests/cases/%s.vec", test_name);
    void'($value$plusargs("vectors=%s", path));
    $display("bench: test %s, vectors %s, sched_clk period %0.3f ns", test_name, path, period_ns);
    fd = $fopen(path, "r");
    if (fd == 0) fail_now($sformatf("cannot open %s", path));
    got = $fgets(line, fd);
    if (got == 0 || line.substr(0, 0) != "#") fail_now("vector file has no title line");
    got = $fscanf(fd, "%d %d %d %d %d %d", kind, end_cycle, op_count, window_start, window_end, release_cycle);
    if (got != 6 || kind != REC_HEADER) fail_now("unparsed vector header");
    if (op_count > MAX_OPS) fail_now("register script too long");
    for (int k = 0; k < op_count; k++) begin
      got = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", kind, op_kind[k], op_a[k], op_b[k], op_c[k],
                    op_d[k], op_e[k], op_f[k], op_g[k]);
      if (got != 9 || kind != REC_OP) fail_now($sformatf("unparsed register script line %0d", k));
      if (op_kind[k] == OP_ACCESS && op_b[k] == 1 && op_f[k] >= 0 && (op_c[k] == 'h10 || op_c[k] == 'h11)) begin
        if (mask_events == MAX_MASK_EVENTS) fail_now("too many mask writes");
        mask_cycle[mask_events] = op_f[k] + 1;
        mask_addr[mask_events] = int'(op_c[k]);
        mask_value[mask_events] = op_d[k][31:0];
        mask_events++;
      end
      if (op_kind[k] == OP_ACCESS && (op_g[k] & (MODE_AT_ONCE | MODE_DECIDED)) == (MODE_AT_ONCE | MODE_DECIDED))
        followers_planned++;
    end
    read_record();
    header_done = 1'b1;
  endtask

  task automatic read_record();
    int got;
    got = $fscanf(fd, "%d %d", rec_kind, rec_cycle);
    if (got != 2) fail_now("unparsed vector record");
  endtask

  // apply the records of one cycle: inputs now, expectations for this cycle's sample
  task automatic apply_records(longint c);
    int got;
    logic [31:0] a32;
    logic [159:0] a160;
    logic [31:0] b32;
    logic [255:0] c256;
    longint v0;
    longint v1;
    longint v2;
    longint v3;
    while (rec_cycle == c && rec_kind != REC_END) begin
      case (rec_kind)
        REC_INPUT: begin
          got = $fscanf(fd, "%h %h %h %h", a32, a160, b32, c256);
          if (got != 4) fail_now("unparsed input record");
          ig_upd_valid = a32;
          ig_upd_output = a160;
          ig_upd_class = b32;
          ig_upd_cells = c256;
        end
        REC_BP: begin
          got = $fscanf(fd, "%h", a32);
          if (got != 1) fail_now("unparsed backpressure record");
          eg_bp = a32;
        end
        REC_READY: begin
          got = $fscanf(fd, "%h", a32);
          if (got != 1) fail_now("unparsed ready record");
          exp_ready = a32;
        end
        REC_GRANT: begin
          got = $fscanf(fd, "%h %h", a32, a160);
          if (got != 2) fail_now("unparsed grant record");
          exp_gnt_valid = a32;
          exp_gnt_output = a160;
        end
        REC_SELECT: begin
          got = $fscanf(fd, "%h %h", a32, a160);
          if (got != 2) fail_now("unparsed select record");
          exp_sel_valid = a32;
          exp_sel_input = a160;
        end
        REC_COMPARE: begin
          got = $fscanf(fd, "%d", v0);
          if (got != 1) fail_now("unparsed compare record");
          compare_on = v0 != 0;
        end
        REC_RESET_ASSERT: begin
          sched_rst_n = 1'b0;
          in_reset = 1'b1;
          reset_at = c;
          epoch_start = -1;
          $display("bench: %s: sched_rst_n asserted", where(c));
        end
        REC_RESET_RELEASE: begin
          sched_rst_n = 1'b1;
          epoch_start = c + 2;
          $display("bench: cycle %0d: sched_rst_n released, slot 0 starts in cycle %0d", c, c + 2);
        end
        REC_PAIR_MIN, REC_PAIR_NEVER: begin
          if (rec_kind == REC_PAIR_MIN) got = $fscanf(fd, "%d %d %d %d", v0, v1, v2, v3);
          else begin
            got = $fscanf(fd, "%d %d %d", v0, v1, v2);
            v3 = -1;
            got = got + 1;
          end
          if (got != 4) fail_now("unparsed pair check");
          if (pair_checks == MAX_PAIR_CHECKS) fail_now("too many pair checks");
          pair_from[pair_checks] = c;
          pair_to[pair_checks] = v0;
          pair_in[pair_checks] = int'(v1);
          pair_out[pair_checks] = int'(v2);
          pair_min[pair_checks] = int'(v3);
          pair_seen[pair_checks] = 0;
          pair_done[pair_checks] = 1'b0;
          pair_checks++;
        end
        default: fail_now($sformatf("unknown record kind %0d", rec_kind));
      endcase
      read_record();
    end
    if (rec_cycle < c && rec_kind != REC_END) fail_now("vector records out of order");
  endtask

  task automatic start_epoch(longint c);
    in_reset = 1'b0;
    in_mask = '1;
    out_mask = '1;
    last_gnt_valid = '0;
    sel_exp_valid = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) count[i][j] = 0;
      last_grant_in[i] = -1000;
      last_grant_out[i] = -1000;
      last_bp[i] = -1000;
      watch_cycle[i] = -1;
      sel_exp_input[i] = '0;
      last_gnt_output[i] = '0;
    end
    while (next_mask_event < mask_events && mask_cycle[next_mask_event] <= c) next_mask_event++;
  endtask

  task automatic compare_outputs(longint c);
    if (ig_upd_ready !== exp_ready) begin
      mismatches++;
      report(CHECK_COMPARE, $sformatf("%s: ig_upd_ready expected %h got %h", where(c), exp_ready, ig_upd_ready));
    end
    if (ig_gnt_valid !== exp_gnt_valid) begin
      mismatches++;
      report(CHECK_COMPARE, $sformatf("%s: ig_gnt_valid expected %h got %h", where(c), exp_gnt_valid, ig_gnt_valid));
    end
    if (ig_gnt_output !== exp_gnt_output) begin
      mismatches++;
      report(CHECK_COMPARE, $sformatf("%s: ig_gnt_output expected %h got %h", where(c), exp_gnt_output, ig_gnt_output));
    end
    if (xb_sel_valid !== exp_sel_valid) begin
      mismatches++;
      report(CHECK_COMPARE, $sformatf("%s: xb_sel_valid expected %h got %h", where(c), exp_sel_valid, xb_sel_valid));
    end
    if (xb_sel_input !== exp_sel_input) begin
      mismatches++;
      report(CHECK_COMPARE, $sformatf("%s: xb_sel_input expected %h got %h", where(c), exp_sel_input, xb_sel_input));
    end
  endtask

  // checks that follow from the specification alone
  task automatic check_rules(longint c);
    int phase;
    logic [31:0] used;
    logic [31:0] accepted;
    int j;
    int cells;
    bit idle;

    // outputs stay low from the reset until the block is active
    if ((in_reset && reset_at >= 0 && c >= reset_at + 3) ||
        (!in_reset && epoch_start >= 0 && c < epoch_start + ACTIVE_OFFSET)) begin
      if (ig_upd_ready !== '0 || ig_gnt_valid !== '0 || ig_gnt_output !== '0 ||
          xb_sel_valid !== '0 || xb_sel_input !== '0)
        report(CHECK_RESET, $sformatf("%s: output active before the block is active", where(c)));
    end
    if (in_reset || epoch_start < 0 || c < epoch_start) return;
    phase = int'((c - epoch_start) % SLOT);

    // apply performed mask writes
    while (next_mask_event < mask_events && mask_cycle[next_mask_event] <= c) begin
      for (int p = 0; p < PORTS; p++) begin
        if (mask_addr[next_mask_event] == 'h10 && mask_value[next_mask_event][p] != in_mask[p]) watch_cycle[p] = -1;
        if (mask_addr[next_mask_event] == 'h11 && mask_value[next_mask_event][p] != out_mask[p])
          for (int i = 0; i < PORTS; i++) if (watch_output[i] == p) watch_cycle[i] = -1;
      end
      if (mask_addr[next_mask_event] == 'h10) in_mask = mask_value[next_mask_event];
      else out_mask = mask_value[next_mask_event];
      next_mask_event++;
    end

    // ready pattern once active
    if (c >= epoch_start + ACTIVE_OFFSET) begin
      if (phase inside {1, 3, 5, 9, 11, 13}) begin
        if (ig_upd_ready !== '1) report(CHECK_READY, $sformatf("%s: ig_upd_ready low in a ready cycle", where(c)));
      end else if (ig_upd_ready !== '0) report(CHECK_READY, $sformatf("%s: ig_upd_ready high outside a ready cycle", where(c)));
    end

    // grants: cycle 12 only, a matching, never to an empty pair
    if (ig_gnt_valid !== '0 && phase != 12) report(CHECK_GRANT_CYCLE, $sformatf("%s: ig_gnt_valid outside cycle 12", where(c)));
    used = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (ig_gnt_valid[i] !== 1'b1) begin
        if (ig_gnt_output[5*i +: 5] !== '0) report(CHECK_MATCHING, $sformatf("%s: ig_gnt_output[%0d] not 0 without a grant", where(c), i));
        continue;
      end
      j = int'(ig_gnt_output[5*i +: 5]);
      if (used[j]) report(CHECK_MATCHING, $sformatf("%s: two grants to output %0d", where(c), j));
      used[j] = 1'b1;
      if (count[i][j] == 0) report(CHECK_EMPTY, $sformatf("%s: grant to empty pair (%0d,%0d)", where(c), i, j));
      count[i][j] = count[i][j] > 8 ? count[i][j] - 8 : 0;
      grants_total++;
      last_grant_in[i] = c;
      last_grant_out[j] = c;
      if (watch_cycle[i] >= 0 && watch_output[i] == j) begin
        idle_checked++;
        watch_cycle[i] = -1;
      end
      for (int k = 0; k < pair_checks; k++)
        if (!pair_done[k] && c >= pair_from[k] && c < pair_to[k] && pair_in[k] == i && pair_out[k] == j)
          pair_seen[k]++;
    end
    if (phase == 12) begin
      last_gnt_valid = ig_gnt_valid;
      for (int i = 0; i < PORTS; i++) last_gnt_output[i] = ig_gnt_output[5*i +: 5];
      if (c >= window_start && c < window_end && ig_gnt_valid != '0) begin
        window_matchings++;
        window_edges += $countones(ig_gnt_valid);
      end
    end

    // selects hold the grants of cycle 12 of the previous slot
    if (phase == 0) begin
      sel_exp_valid = '0;
      for (int i = 0; i < PORTS; i++) sel_exp_input[i] = '0;
      for (int i = 0; i < PORTS; i++)
        if (last_gnt_valid[i]) begin
          sel_exp_valid[last_gnt_output[i]] = 1'b1;
          sel_exp_input[last_gnt_output[i]] = 5'(i);
        end
      last_gnt_valid = '0;
      bp_block = '0;
      for (longint p = c - BP_FIRST; p <= c - BP_LAST; p++)
        if (p >= epoch_start) bp_block |= bp_history[p % 64];
    end
    for (int o = 0; o < PORTS; o++) begin
      if (xb_sel_valid[o] !== sel_exp_valid[o] || xb_sel_input[5*o +: 5] !== sel_exp_input[o]) begin
        report(CHECK_SELECT, $sformatf("%s: select of output %0d is not the grant of the previous slot", where(c), o));
        break;
      end
    end
    if ((xb_sel_valid & bp_block) != '0)
      report(CHECK_BACKPRESSURE, $sformatf("%s: select %h held against backpressure %h", where(c), xb_sel_valid, bp_block));

    // backpressure history
    bp_history[c % 64] = eg_bp;
    for (int o = 0; o < PORTS; o++)
      if (eg_bp[o]) begin
        last_bp[o] = c;
        for (int i = 0; i < PORTS; i++) if (watch_cycle[i] >= 0 && watch_output[i] == o) watch_cycle[i] = -1;
      end

    // accepted updates, and the idle update to grant bound
    accepted = ig_upd_valid & ig_upd_ready;
    for (int i = 0; i < PORTS; i++) begin
      if (!accepted[i]) continue;
      j = int'(ig_upd_output[5*i +: 5]);
      cells = int'(ig_upd_cells[8*i +: 8]);
      accepted_total++;
      idle = !in_mask[i] && !out_mask[j] && cells > 0 && c - last_grant_in[i] > 40 &&
             c - last_grant_out[j] > 40 && c - last_bp[j] > 40;
      for (int k = 0; k < PORTS; k++) begin
        if (count[i][k] != 0 || count[k][j] != 0) idle = 1'b0;
        if (watch_cycle[k] >= 0 && (k == i || watch_output[k] == j)) begin
          watch_cycle[k] = -1;
          idle = 1'b0;
        end
      end
      count[i][j] += cells;
      if (idle) begin
        watch_cycle[i] = c;
        watch_output[i] = j;
      end
    end
    for (int i = 0; i < PORTS; i++)
      if (watch_cycle[i] >= 0 && c > watch_cycle[i] + IDLE_GRANT_BOUND) begin
        report(CHECK_IDLE, $sformatf("%s: update on idle pair (%0d,%0d) from cycle %0d not granted within %0d cycles",
                         where(c), i, watch_output[i], watch_cycle[i], IDLE_GRANT_BOUND));
        watch_cycle[i] = -1;
      end
  endtask

  task automatic check_pairs(longint c);
    for (int k = 0; k < pair_checks; k++) begin
      if (pair_done[k] || c + 1 < pair_to[k]) continue;
      pair_done[k] = 1'b1;
      if (pair_min[k] < 0 && pair_seen[k] != 0)
        report(CHECK_PAIR, $sformatf("pair (%0d,%0d) granted %0d times in cycles %0d to %0d, expected never",
                         pair_in[k], pair_out[k], pair_seen[k], pair_from[k], pair_to[k]));
      if (pair_min[k] >= 0 && pair_seen[k] < pair_min[k])
        report(CHECK_PAIR, $sformatf("pair (%0d,%0d) granted %0d times in cycles %0d to %0d, expected at least %0d",
                         pair_in[k], pair_out[k], pair_seen[k], pair_from[k], pair_to[k], pair_min[k]));
    end
  endtask

  // scheduler side: drive a quarter period after the edge, sample three quarters after
  initial begin : sched_side
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) count[i][j] = 0;
      watch_cycle[i] = -1;
      watch_output[i] = 0;
      last_grant_in[i] = -1000;
      last_grant_out[i] = -1000;
      last_bp[i] = -1000;
      sel_exp_input[i] = '0;
      last_gnt_output[i] = '0;
    end
    for (int k = 0; k < 64; k++) bp_history[k] = '0;
    for (int k = 0; k < CHECKS; k++) reports[k] = 0;
    read_header();
    for (longint c = 0; c < end_cycle; c++) begin
      @(posedge sched_clk);
      cycle_now = c;
      wait_until(sched_edge(c) + period_ns / 4.0);
      apply_records(c);
      if (epoch_start == c) start_epoch(c);
      wait_until(sched_edge(c) + 3.0 * period_ns / 4.0);
      if (compare_on) compare_outputs(c);
      check_rules(c);
      check_pairs(c);
      if (c > 0 && c % 2000 == 0)
        $display("bench: cycle %0d: %0d updates accepted, %0d grants, %0d register accesses, %0d errors",
                 c, accepted_total, grants_total, accesses_done, errors);
    end
    if (rec_kind != REC_END) report(CHECK_FILE, "vector file not read to its end");
    sched_done = 1'b1;
  end

  // register port on cfg_clk
  task automatic drive_at(longint m);
    wait_until(cfg_edge(m) + CFG_PERIOD / 4.0);
  endtask

  task automatic sample_at(longint m);
    wait_until(cfg_edge(m) + 3.0 * CFG_PERIOD / 4.0);
  endtask

  function automatic string access_name(int k);
    return $sformatf("access %0d (%s %02h)", k, op_b[k] != 0 ? "write" : "read", op_c[k][7:0]);
  endfunction

  task automatic run_access(int k);
    longint m;
    longint x;
    longint complete;
    real earliest;
    real latest;
    bit seen;
    string name;
    string after;
    logic [31:0] expected;
    name = access_name(k);
    after = "";
    if ((op_g[k] & MODE_AFTER_RESET) != 0) begin
      m = planned_capture;
      if (m < 0) fail_now($sformatf("%s: no cfg reset before it", name));
    end else if ((op_g[k] & MODE_AT_ONCE) != 0) begin
      // raise it just after the edge that took the withdrawal, so one edge sees it low
      if (withdrawal_edge < 0) fail_now($sformatf("%s: no withdrawal before it", name));
      m = withdrawal_edge + 1;
      after = $sformatf(", after the withdrawal of access %0d", last_access);
      x = copy_cycle(m);
      if ((op_g[k] & MODE_DECIDED) != 0) cases_seen[withdrawal_case][op_b[k] != 0]++;
      else if (epoch_start < 0 || (x - epoch_start) / SLOT != (op_a[k] - epoch_start) / SLOT ||
               (x - epoch_start) % SLOT == SLOT - 1)
        report(CHECK_PORT, $sformatf("%s: copied in %s, outside the slot planned for it", name, where(x)));
    end else if ((op_g[k] & MODE_TOGGLED) != 0) begin
      // raise it just after the edge that saw the last toggled request low
      if (withdrawal_edge < 0) fail_now($sformatf("%s: no toggled requests before it", name));
      m = withdrawal_edge + 1;
      after = ", after requests toggled through a sched_rst_n reset";
    end else begin
      if ((op_g[k] & MODE_EXACT) != 0) m = exact_capture(op_a[k], cfg_index_now() + 2);
      else if ((op_g[k] & MODE_DECIDED) != 0) m = latest_capture(op_a[k], cfg_index_now() + 2);
      else m = choose_capture(op_a[k], cfg_index_now() + 2);
      if (m < 0) begin
        report(CHECK_PORT, $sformatf("%s: cannot reach its copy cycle %0d, previous access too slow", name, op_a[k]));
        m = cfg_index_now() + 2;
      end
    end
    x = copy_cycle(m);
    drive_at(m - 1);
    if (csr_ack !== 1'b0)
      report((op_g[k] & MODE_TOGGLED) != 0 ? CHECK_TOGGLE : (op_g[k] & MODE_DECIDED) != 0 ? CHECK_FOLLOWER : CHECK_PORT,
             $sformatf("%s: csr_ack high before the request%s", name, after));
    csr_req = 1'b1;
    csr_write = op_b[k] != 0;
    csr_addr = op_c[k][7:0];
    csr_wdata = op_b[k] != 0 ? op_d[k][31:0] : '0;
    ack_allowed = 1'b1;
    last_access = k;
    last_capture = m;
    if ((op_g[k] & MODE_NO_WAIT) != 0) return;

    // acknowledge only after the access has been performed
    complete = (op_g[k] & (MODE_DECIDED | MODE_TOGGLED)) != 0 ? perform_cycle(x) : op_f[k];
    earliest = sched_edge(complete + 1) + 2.0 * CFG_PERIOD - 0.01;
    latest = sched_edge(complete + 1) + 4.0 * period_ns + 5.0 * CFG_PERIOD;

    // A request raised at once is planned for a copy as late as cycle 14, and the port
    // may hold it until the withdrawn request is seen low on both sides, so allow its
    // perform two slots later.
    if ((op_g[k] & (MODE_AT_ONCE | MODE_TOGGLED)) != 0) latest += 2.0 * real'(SLOT) * period_ns;

    // A sched_rst_n reset that catches the acknowledge crossing leaves the request to be
    // copied again, so either perform may answer it.
    if ((op_g[k] & MODE_ACROSS_RESET) != 0) begin
      if (epoch_start < 0) fail_now($sformatf("%s: raised in a reset", name));
      earliest = sched_edge(perform_cycle(x) + 1) + 2.0 * CFG_PERIOD - 0.01;
    end
    seen = 1'b0;
    for (longint e = m; cfg_edge(e) <= latest; e++) begin
      sample_at(e);
      if (csr_ack === 1'b1) begin
        seen = 1'b1;
        m = e;
        break;
      end
    end
    if (!seen) report(CHECK_PORT, $sformatf("%s: no csr_ack by %0.1f ns (performed in cycle %0d)", name, latest, complete));
    else if (cfg_edge(m) < earliest && (op_g[k] & MODE_TOGGLED) != 0)
      report(CHECK_TOGGLE, $sformatf("%s: csr_ack at %0.1f ns with csr_rdata %h, before its own perform (cycle %0d) allows%s",
                                     name, cfg_edge(m), csr_rdata, complete, after));
    else if (cfg_edge(m) < earliest && (op_g[k] & MODE_DECIDED) != 0)
      report(CHECK_FOLLOWER, $sformatf("%s: csr_ack at %0.1f ns, before its own perform (cycle %0d) allows%s",
                       name, cfg_edge(m), complete, after));
    else if (cfg_edge(m) < earliest)
      report(CHECK_PORT, $sformatf("%s: csr_ack at %0.1f ns, before its access (cycle %0d) could be acknowledged%s",
                       name, cfg_edge(m), complete, after));
    else begin
      expected = (op_g[k] & MODE_EITHER) != 0 && !withdrawn_performed ? op_d[k][31:0] : op_e[k][31:0];
      if ((op_g[k] & MODE_AGREE) != 0 && toggle_read) expected = toggle_value;
      if ((op_g[k] & MODE_CHECK) != 0 && csr_rdata !== expected) begin
        if ((op_g[k] & MODE_EITHER) != 0)
          report(CHECK_READBACK, $sformatf("%s: csr_rdata expected %h got %h, access %0d having been %s", name, expected,
                                       csr_rdata, last_withdrawn, withdrawn_performed ? "performed" : "dropped"));
        else if ((op_g[k] & MODE_AGREE) != 0)
          report(CHECK_TOGGLE, $sformatf("%s: csr_rdata expected %h got %h, the value of the %s held after requests toggled through a sched_rst_n reset",
                                     name, expected, csr_rdata, held_kind()));
        else if ((op_g[k] & MODE_NO_CLEAR) != 0)
          report(CHECK_STATUS, $sformatf("%s: CFG_STATUS %h, expected %h, cleared without a csr_ack after %s", name,
                                     csr_rdata, expected, unacknowledged));
        else report(CHECK_PORT, $sformatf("%s: csr_rdata expected %h got %h", name, expected, csr_rdata));
      end
      accesses_done++;
    end
    ack_time = cfg_edge(m);

    // keep what a held read returned for the read-back, and it must be a value written
    if ((op_g[k] & MODE_TOGGLED) != 0) begin
      $display("bench: %s: csr_ack at %0.1f ns, %0.1f ns after its own perform allows, csr_rdata %h", name, cfg_edge(m),
               cfg_edge(m) - earliest, csr_rdata);
      toggle_read = op_b[k] == 0;
      toggle_value = csr_rdata;
      if (seen && toggle_read && csr_rdata !== toggle_earlier &&
          !(csr_rdata >= toggle_first && csr_rdata - toggle_first < 32'(toggle_count)))
        report(CHECK_TOGGLE, $sformatf("%s: csr_rdata %h is neither a toggled write (%h to %h) nor the earlier value %h%s",
                                       name, csr_rdata, toggle_first, toggle_first + 32'(toggle_count) - 1,
                                       toggle_earlier, after));
    end
    if ((op_g[k] & MODE_KEEP_ACK) != 0) return;

    // four-phase release
    drive_at(m + 1);
    csr_req = 1'b0;
    seen = 1'b0;
    for (longint e = m + 1; e < m + 10; e++) begin
      sample_at(e);
      if (csr_ack === 1'b0) begin
        seen = 1'b1;
        break;
      end
    end
    if (!seen) report(CHECK_PORT, $sformatf("%s: csr_ack did not fall", name));
    ack_allowed = 1'b0;
  endtask

  // lower csr_req of the last access in a planned cycle, acknowledged or not
  task automatic run_release(int k);
    int a;
    real t;
    longint fall;
    longint seen;
    string name;
    bit low;
    a = last_access;
    if (a < 0 || csr_req !== 1'b1) fail_now($sformatf("release %0d: no request up", k));
    name = access_name(a);
    if ((op_b[k] & RELEASE_AT_EDGE) != 0) begin
      release_at_edge(k);
      return;
    end

    // never before the request was taken once
    t = sched_edge(op_a[k]) + period_ns / 4.0;
    if (t < cfg_edge(last_capture) + CFG_PERIOD / 4.0) t = cfg_edge(last_capture) + CFG_PERIOD / 4.0;
    wait_until(t);
    fall = longint'($floor((t - CFG_FIRST_EDGE) / CFG_PERIOD)) + 1;

    // acknowledged and held: the acknowledge must fall
    if ((op_g[a] & MODE_KEEP_ACK) != 0) begin
      if ((op_b[k] & RELEASE_AFTER_RESET) != 0 && !(reset_at >= 0 && sched_edge(reset_at) > ack_time))
        report(CHECK_PORT, $sformatf("%s: no sched_rst_n between its csr_ack and its release", name));
      csr_req = 1'b0;
      low = 1'b0;
      for (longint e = fall; e < fall + 10; e++) begin
        sample_at(e);
        if (csr_ack === 1'b0) begin
          low = 1'b1;
          break;
        end
      end
      if (!low) report(CHECK_PORT, $sformatf("%s: csr_ack did not fall", name));
      ack_allowed = 1'b0;
      return;
    end

    // withdrawn: no acknowledge from here on
    if (csr_ack !== 1'b0) report(CHECK_PORT, $sformatf("%s: csr_ack high at its withdrawal", name));
    csr_req = 1'b0;
    ack_allowed = 1'b0;
    withdrawal_edge = fall;
    unacknowledged = $sformatf("the withdrawal of %s", name);
    seen = copy_cycle(fall);
    if (op_f[a] >= 0 && seen <= op_f[a])
      report(CHECK_PORT, $sformatf("%s: withdrawal seen in cycle %0d, before its perform in cycle %0d", name, seen,
                                   op_f[a]));
    if (op_f[a] < 0 && seen >= perform_cycle(copy_cycle(last_capture)))
      report(CHECK_PORT, $sformatf("%s: withdrawal seen in cycle %0d, not before its perform in cycle %0d", name, seen,
                                   perform_cycle(copy_cycle(last_capture))));
  endtask

  // lower csr_req after its capture edge and a given number more, but no later than the
  // second edge after the acknowledge level rose, and decide whether it was performed
  task automatic release_at_edge(int k);
    int a;
    longint x;
    longint done;
    longint first;
    longint last_high;
    longint seen;
    string name;
    a = last_access;
    name = access_name(a);
    if (epoch_start < 0) fail_now($sformatf("%s: withdrawn in a reset", name));
    x = copy_cycle(last_capture);
    done = perform_cycle(x);

    // The acknowledge level rises on the sched_clk edge after the one that performs the
    // access, and csr_ack would follow on the third cfg_clk edge after that.
    first = longint'($floor((sched_edge(done + 2) - CFG_FIRST_EDGE) / CFG_PERIOD)) + 1;
    last_high = last_capture + op_c[k];
    if (last_high > first + 1) last_high = first + 1;
    drive_at(last_high);
    if (csr_ack !== 1'b0) report(CHECK_PORT, $sformatf("%s: csr_ack high at its withdrawal", name));
    csr_req = 1'b0;
    ack_allowed = 1'b0;
    withdrawal_edge = last_high + 1;
    unacknowledged = $sformatf("the withdrawal of %s", name);
    seen = copy_cycle(last_high + 1);
    withdrawn_performed = seen > done;
    last_withdrawn = a;
    edge_releases++;
    withdrawal_case = CASE_OTHER;
    if (last_high == last_capture && phase_of(x) == SLOT - 2 && withdrawn_performed) withdrawal_case = CASE_ONE_EDGE;
    if (last_high == first + 1) withdrawal_case = CASE_BEFORE_ACK;
    $display("bench: %s: %s copied, high at %0d cfg_clk edges, seen low in cycle %0d, %s", where(x), name,
             last_high - last_capture + 1, seen,
             withdrawn_performed ? $sformatf("performed in cycle %0d", done) : "dropped");
    if (withdrawal_case == CASE_BEFORE_ACK) $display("bench: lowered after the second edge that follows its acknowledge level rise");
  endtask

  function automatic string held_kind();
    string kind;
    if (toggle_read) kind = "read";
    else kind = "write";
    return kind;
  endfunction

  // perform cycle of a request high at edge m alone, if it is performed with the block
  // active and early enough that its acknowledge level is up before edge m+1, else -1
  function automatic longint early_perform(longint m, longint epoch);
    longint x;
    longint phase;
    longint done;
    x = copy_cycle(m);
    if (x < epoch) return -1;
    phase = (x - epoch) % SLOT;
    done = phase == SLOT - 1 ? x + SLOT : x + SLOT - 1 - phase;
    if (done < epoch + ACTIVE_OFFSET || sched_edge(done + 2) + ACK_LEAD > cfg_edge(m + 1)) return -1;
    return done;
  endfunction

  // first such edge among every other edge from m, up to the given slot
  function automatic longint aimed_edge(longint m, longint epoch, longint slots);
    for (longint e = m; copy_cycle(e) < epoch + (slots + 1) * SLOT; e += 2)
      if (early_perform(e, epoch) >= 0) return e;
    return -1;
  endfunction

  // Raise a write at every other cfg_clk edge from inside a sched_rst_n reset, each
  // lowered at the next edge, until one is performed early in the cfg_clk cycle after
  // its capture edge A. Its acknowledge level is then up before edge A+1, where the
  // request is already low, and the next request is raised just after A+1. Of the first
  // two edges after the given cycle, the one that reaches such a request sooner starts.
  task automatic run_toggle(int k);
    longint m;
    longint first;
    longint aim;
    longint other;
    longint done;
    string name;
    name = $sformatf("toggle %0d", k);
    if (csr_req !== 1'b0) fail_now($sformatf("%s: a request is up", name));
    first = longint'($floor((sched_edge(op_a[k]) - CFG_FIRST_EDGE) / CFG_PERIOD)) + 1;
    aim = aimed_edge(first, op_g[k] + 2, op_f[k]);
    other = aimed_edge(first + 1, op_g[k] + 2, op_f[k]);
    if (cfg_edge(first + 1) < sched_edge(op_g[k]) && other >= 0 && (aim < 0 || other < aim)) begin
      aim = other;
      first++;
    end
    if (aim < 0) fail_now($sformatf("%s: no request performed early in a cfg_clk cycle by slot %0d", name, op_f[k]));
    if (cfg_edge(first) >= sched_edge(op_g[k])) fail_now($sformatf("%s: first request after sched_rst_n rose", name));
    if (cfg_edge(first - 1) + CFG_PERIOD / 4.0 < $realtime) fail_now($sformatf("%s: previous access too slow", name));
    toggle_first = op_d[k][31:0];
    toggle_earlier = op_e[k][31:0];
    toggle_count = 0;
    ack_allowed = 1'b0;
    unacknowledged = $sformatf("the requests of %s", name);
    for (m = first; m <= aim; m += 2) begin
      drive_at(m - 1);
      csr_req = 1'b1;
      csr_write = op_b[k] != 0;
      csr_addr = op_c[k][7:0];
      csr_wdata = toggle_first + 32'(toggle_count);
      toggle_count++;
      drive_at(m);
      csr_req = 1'b0;
    end
    if (epoch_start != op_g[k] + 2) fail_now($sformatf("%s: sched_rst_n not released in cycle %0d", name, op_g[k]));
    withdrawal_edge = aim + 1;
    toggle_groups++;
    done = early_perform(aim, epoch_start);
    $display("bench: %s: %0d writes of %02h toggled, the last copied in cycle %0d and performed in %s, %0.2f ns after its capture edge",
             where(cycle_now), toggle_count, op_c[k][7:0], copy_cycle(aim), where(done), sched_edge(done + 1) - cfg_edge(aim));
  endtask

  // wait for a cycle, with direction, address and data left on the idle pins if given
  task automatic run_wait(int k);
    if (op_b[k] != 0) begin
      if (csr_req !== 1'b0) fail_now($sformatf("wait %0d: pins to be set with a request up", k));
      drive_at(cfg_index_now() + 1);
      csr_write = op_c[k] != 0;
      csr_addr = op_d[k][7:0];
      csr_wdata = op_e[k][31:0];
      unacknowledged = $sformatf("csr_write %0d, csr_addr %02h and csr_wdata %h left on the idle pins", csr_write, csr_addr,
                                 csr_wdata);
      $display("bench: cycle %0d: csr_req low, csr_write %0d, csr_addr %02h and csr_wdata %h left until cycle %0d",
               cycle_now, csr_write, csr_addr, csr_wdata, op_a[k]);
    end
    while (cycle_now < op_a[k]) sample_at(cfg_index_now() + 1);
  endtask

  task automatic run_cfg_reset(int k);
    longint a;
    longint release_edge;
    if (op_c[k] >= 0) begin
      while (cycle_now < op_c[k]) sample_at(cfg_index_now() + 1);
      wait_until(sched_edge(op_c[k] + 1));
    end
    a = cfg_index_now() + 1;
    drive_at(a);
    cfg_rst_n = 1'b0;
    csr_req = 1'b0;
    ack_ignore = 1'b1;
    ack_allowed = 1'b0;
    if (op_b[k] >= 0) begin
      planned_capture = choose_capture(op_b[k], a + op_a[k] + 3);
      if (planned_capture < 0) fail_now($sformatf("cfg reset %0d: no slot for the next access", k));
      release_edge = planned_capture - 3;
    end else begin
      planned_capture = -1;
      release_edge = a + op_a[k];
    end
    $display("bench: cycle %0d: cfg_rst_n asserted for %0d cfg cycles", cycle_now, release_edge - a);
    drive_at(release_edge);
    cfg_rst_n = 1'b1;
    drive_at(release_edge + 2);
    if (csr_ack !== 1'b0 || csr_rdata !== '0) report(CHECK_PORT, $sformatf("cfg reset %0d: csr_ack or csr_rdata not cleared", k));
    ack_ignore = 1'b0;
  endtask

  initial begin : cfg_side
    longint m;
    wait (header_done);

    // release the cfg reset after the sched reset has been seen ending
    m = longint'($floor((sched_edge(release_cycle) + 25.0 - CFG_FIRST_EDGE) / CFG_PERIOD)) + 1;
    if (cfg_edge(m) < 40.0) fail_now("resets too short for the cfg clock");
    drive_at(m);
    cfg_rst_n = 1'b1;
    drive_at(m + 2);
    ack_ignore = 1'b0;

    for (int k = 0; k < op_count; k++) begin
      case (op_kind[k])
        OP_WAIT: run_wait(k);
        OP_ACCESS: run_access(k);
        OP_CFG_RESET: run_cfg_reset(k);
        OP_RELEASE: run_release(k);
        OP_TOGGLE: run_toggle(k);
        default: fail_now($sformatf("unknown register script entry %0d", op_kind[k]));
      endcase
    end
    ops_done = 1'b1;
  end

  // acknowledge never rises without a request
  initial begin : ack_monitor
    wait (header_done);
    for (longint e = 1; e > 0; e++) begin
      sample_at(e);
      if (!ack_ignore && !ack_allowed && csr_ack !== 1'b0) report(CHECK_PORT, $sformatf("unexpected csr_ack at %0.1f ns", $realtime));
    end
  end

  initial begin : watchdog
    wait (header_done);
    wait_until(sched_edge(end_cycle) + 200.0 * period_ns + 20.0 * CFG_PERIOD);
    fail_now("watchdog expired");
  end

  initial begin : final_report
    real window_ns;
    string follower;
    wait (header_done);
    wait (sched_done);
    if (!ops_done) report(CHECK_FILE, "register script did not finish");

    // the faults that the edge withdrawals before a follower are aimed at must have been reached
    if (edge_releases > 0) $display("bench: requests lowered at a chosen cfg_clk edge: %0d", edge_releases);
    if (toggle_groups > 0) $display("bench: groups of requests toggled through a sched_rst_n reset: %0d", toggle_groups);
    if (followers_planned > 0)
      for (int w = 0; w < 2; w++) begin
        if (w != 0) follower = "write";
        else follower = "read";
        $display("bench: edge withdrawals before a %s: %0d at one edge in cycle 14, %0d up to the acknowledge, %0d others",
                 follower, cases_seen[CASE_ONE_EDGE][w], cases_seen[CASE_BEFORE_ACK][w], cases_seen[CASE_OTHER][w]);
        if (cases_seen[CASE_ONE_EDGE][w] == 0)
          report(CHECK_EDGES, $sformatf("no request high at one cfg_clk edge only, copied in cycle 14 and performed, before a %s",
                                        follower));
        if (cases_seen[CASE_BEFORE_ACK][w] == 0)
          report(CHECK_EDGES, $sformatf("no request lowered on the second cfg_clk edge after its acknowledge level rose, before a %s",
                                        follower));
      end
    if (window_end > window_start) begin
      window_ns = real'(window_end - window_start) * period_ns;
      $display("FIGURE port_gbps %0.2f", 4096.0 * real'(window_matchings) / window_ns);
      $display("FIGURE mean_matching %0.2f",
               window_matchings > 0 ? real'(window_edges) / real'(window_matchings) : 0.0);
    end
    $display("bench: %0d cycles, %0d updates accepted, %0d grants, %0d register accesses, %0d idle-update bounds checked",
             end_cycle, accepted_total, grants_total, accesses_done, idle_checked);
    for (int check = 0; check < CHECKS; check++)
      if (reports[check] > MAX_REPORTS)
        $display("bench: check %0d failed %0d times, the first %0d shown", check, reports[check], MAX_REPORTS);
    $display("bench: %0d output mismatches, %0d errors", mismatches, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
