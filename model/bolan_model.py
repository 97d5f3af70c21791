#!/usr/bin/env python3
# BOLAN-SCHED reference model

PORTS = 32
SLOT = 16
READY_CYCLES = (1, 3, 5, 9, 11, 13)
UPDATE_READ_CYCLES = {2: 1, 4: 3, 6: 5, 10: 9, 12: 11, 14: 13}
G_MAX = (1 << 20) - 1
B_MAX = (1 << 24) - 1
FIRST_ISSUE_SLOT = 4
ACTIVE_CYCLE = FIRST_ISSUE_SLOT * SLOT + 12
COND_BOUND = 24
ROW_GROUPS = ((13, range(0, 11)), (14, range(11, 22)), (15, range(22, 32)))
ALL_PORTS = (1 << PORTS) - 1

RESET_THRESHOLDS = [8 << n for n in range(14)]

ADDR_IN_MASK = 0x10
ADDR_OUT_MASK = 0x11
ADDR_RB_ADDR = 0x12
ADDR_RB_GUAR = 0x13
ADDR_RB_BEST = 0x14
ADDR_PAR_ERR = 0x15
ADDR_SAT_ERR = 0x16
ADDR_PAR_INJ = 0x17
ADDR_ISSUE_SLOTS = 0x18
ADDR_ISSUE_EDGES = 0x19
ADDR_FILL_EDGES = 0x1A
ADDR_SWEEP = 0x1B
ADDR_CFG_STATUS = 0x1F

MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


def parity(value):
    return value.bit_count() & 1


def quantize(g, b, thresholds):
    if g > 0:
        weight = 15
    elif b == 0:
        weight = 0
    else:
        weight = 0
        for threshold in thresholds:
            if b >= threshold:
                weight += 1
        if weight == 0:
            weight = 1
    flag = 1 if g + b <= 8 else 0
    return weight, flag


def decrement(g, b):
    if g >= 8:
        return g - 8, b
    return 0, max(0, b - (8 - g))


def run_array(lead, cond, carried_col, carried_row):
    # Wavefront array of one pass, two diagonals a cycle
    row_granted = [-1] * PORTS
    col_granted = [False] * PORTS
    alive = [c >= 0 for c in carried_col]
    rows = range(PORTS)
    for t in range(SLOT):
        d1 = (lead + 2 * t) % PORTS
        d2 = (d1 + 1) % PORTS

        # alive carried edges as seen in this cycle
        row_alive = [1 if alive[i] else 0 for i in rows]
        col_alive = [2 if (r >= 0 and alive[r]) else 0 for r in carried_row]

        # decide the first diagonal
        grants1 = [False] * PORTS
        for i in rows:
            if row_granted[i] >= 0:
                continue
            j = (i + d1) & 31
            bits = cond[i][j]
            if bits and not col_granted[j] and (bits >> (row_alive[i] | col_alive[j])) & 1:
                grants1[i] = True

        # decide the second diagonal
        grants2 = [False] * PORTS
        for i in rows:
            if row_granted[i] >= 0:
                continue
            j = (i + d2) & 31
            bits = cond[i][j]
            if bits and not col_granted[j] and not grants1[i] and not grants1[(i + 1) & 31] \
                    and (bits >> (row_alive[i] | col_alive[j])) & 1:
                grants2[i] = True

        # retire carried edges seen granted during this cycle
        for i in rows:
            if alive[i] and (row_granted[i] >= 0 or col_granted[carried_col[i]]):
                alive[i] = False

        # record the grants of this cycle
        for i in rows:
            if grants1[i]:
                j = (i + d1) & 31
                row_granted[i] = j
                col_granted[j] = True
            elif grants2[i]:
                j = (i + d2) & 31
                row_granted[i] = j
                col_granted[j] = True

    result = []
    for i in rows:
        if row_granted[i] >= 0:
            result.append((i, row_granted[i]))
        else:
            c = carried_col[i]
            if c >= 0 and not col_granted[c]:
                result.append((i, c))
    return result


class Access:
    def __init__(self, x, addr, write, data):
        self.x = x
        self.addr = addr & 0xFF
        self.write = 1 if write else 0
        self.data = data & MASK32
        self.performed = None
        self.complete = None
        self.rdata = None


class Op:
    __slots__ = ("kind", "addr", "read_cycle", "word", "cls", "cells", "accept_cycle")

    def __init__(self, kind, addr, read_cycle, word, cls=0, cells=0, accept_cycle=-1):
        self.kind = kind
        self.addr = addr
        self.read_cycle = read_cycle
        self.word = word
        self.cls = cls
        self.cells = cells
        self.accept_cycle = accept_cycle


class BolanModel:
    def __init__(self, n_arrays=4):
        if n_arrays < 1 or n_arrays > PORTS:
            raise ModelError("n_arrays out of range: %d" % n_arrays)
        self.n_arrays = n_arrays
        self.hazards = []
        self.fill_log = []
        self.cond_latency_max = 0
        self.reset()

    def reset(self):
        self.cycle = 0

        # SRAM words as (g, gp, b, bp). The clear of slots 0 and 1 is taken as done at
        # once, because nothing reads a word or a live weight before cycle 37.
        self.sram = [[(0, 0, 0, 0)] * PORTS for _ in range(PORTS)]
        self.live_w = [[0] * PORTS for _ in range(PORTS)]
        self.live_f = [[1] * PORTS for _ in range(PORTS)]
        self.live_loads = {}

        # register file
        self.thresholds = list(RESET_THRESHOLDS)
        self.in_mask = ALL_PORTS
        self.out_mask = ALL_PORTS
        self.rb_addr = 0
        self.rb_guar = 0
        self.rb_best = 0
        self.par_err = 0
        self.sat_err = 0
        self.par_inj = 0
        self.issue_slots = 0
        self.issue_edges = 0
        self.fill_edges = 0
        self.sweep_busy = 0
        self.sweep_ptr = 0
        self.rb_due = False

        # ingress pipelines
        self.accepted = []
        self.in_flight = []
        self.last_write = [None] * PORTS

        # backpressure
        self.bpm = 0
        self.bpm_acc = 0
        self.issue_bp = 0

        # slot pipeline
        self.pass_results = None
        self.merge_results = None
        self.merge_kept = None
        self.merge_weight = None
        self.base = None
        self.chosen = None
        self.fill_count = 0
        self.issued = [-1] * PORTS
        self.sel = [-1] * PORTS
        self.pass_carried = []
        self.merge_carried = []
        self.displaced = []

        # register accesses and bound tracking
        self.accesses = []
        self.pending_cond = []
        self.cond_captured = []
        self.staged_cond = [[0] * PORTS for _ in range(PORTS)]
        self.end_actions = []

    # pin outputs of the current cycle
    def outputs(self):
        n = self.cycle
        t = n % SLOT
        ready = ALL_PORTS if (n >= ACTIVE_CYCLE and t in READY_CYCLES) else 0
        gnt_valid = 0
        gnt_output = [0] * PORTS
        if t == 12 and n >= ACTIVE_CYCLE:
            for i, j in enumerate(self.issued):
                if j >= 0:
                    gnt_valid |= 1 << i
                    gnt_output[i] = j
        sel_valid = 0
        sel_input = [0] * PORTS
        for j, i in enumerate(self.sel):
            if i >= 0:
                sel_valid |= 1 << j
                sel_input[j] = i
        return ready, gnt_valid, gnt_output, sel_valid, sel_input

    def add_access(self, x, addr, write, data):
        access = Access(x, addr, write, data)
        if x < self.cycle:
            raise ModelError("access copied in cycle %d, model already at %d" % (x, self.cycle))
        self.accesses.append(access)
        return access

    def counts(self, i, j):
        g, _, b, _ = self.sram[i][j]
        return g, b

    def effective(self):
        cols = self.out_mask | self.bpm
        rows = []
        for i in range(PORTS):
            if (self.in_mask >> i) & 1:
                rows.append([0] * PORTS)
            elif cols == 0:
                rows.append(list(self.live_w[i]))
            else:
                w = self.live_w[i]
                rows.append([0 if (cols >> j) & 1 else w[j] for j in range(PORTS)])
        return rows

    def hazard(self, text):
        self.hazards.append((self.cycle, text))

    # one sched_clk cycle: inputs sampled in this cycle, then the closing edge
    def step(self, upd_valid, upd_output, upd_class, upd_cells, eg_bp):
        n = self.cycle
        t = n % SLOT
        self.end_actions = []
        self.flag_actions = []
        self.flag_sets = (0, 0, 0)

        # sample backpressure
        if t <= 10:
            self.issue_bp |= eg_bp

        # accept updates
        if n >= ACTIVE_CYCLE and t in READY_CYCLES and upd_valid:
            for i in range(PORTS):
                if (upd_valid >> i) & 1:
                    self.accepted.append((i, upd_output[i] & 31, (upd_class >> i) & 1,
                                          upd_cells[i] & 0xFF, n))

        # finish operations read three cycles ago
        self.finish_ops(n)

        # start SRAM reads
        if t % 2 == 0:
            self.start_reads(n, t)

        # slot schedule
        if t == 5:
            self.diagonal_sums()
            self.merge_rows(0, 16)
        elif t == 6:
            self.merge_rows(16, 32)
        elif t == 7:
            self.choose()
        elif t == 8:
            self.fill_step()
        elif t == 9:
            self.fill_step()
            self.chosen = self.base
            if n >= FIRST_ISSUE_SLOT * SLOT:
                self.fill_edges = (self.fill_edges + self.fill_count) & MASK32
        elif t == 11:
            self.issue(n)
        elif t == 12:
            self.prepare_carried()
        elif t in (13, 14):
            self.condition_group(n, t)
        elif t == 15:
            self.condition_group(n, t)
            self.slot_end(n, eg_bp)

        # close the cycle
        for action in self.end_actions + self.flag_actions:
            action()
        if t == 15:
            self.issue_bp = eg_bp
            self.bpm_acc = eg_bp
        else:
            self.bpm_acc |= eg_bp
        self.cycle = n + 1
        loads = self.live_loads.pop(self.cycle, None)
        if loads:
            for i, j, w, f in loads:
                self.live_w[i][j] = w
                self.live_f[i][j] = f

    def start_reads(self, n, t):
        if t == 0:
            for i in range(PORTS):
                j = self.issued[i]
                if j >= 0:
                    self.in_flight.append((i, Op("dec", j, n, self.sram[i][j])))
        elif t in UPDATE_READ_CYCLES:
            keep = []
            for i, j, cls, cells, accept in self.accepted:
                if accept == n - 1:
                    self.in_flight.append((i, Op("upd", j, n, self.sram[i][j], cls, cells, accept)))
                else:
                    keep.append((i, j, cls, cells, accept))
            self.accepted = keep
        elif t == 8:
            if self.rb_due:
                self.rb_due = False
                i = (self.rb_addr >> 5) & 31
                j = self.rb_addr & 31
                self.in_flight.append((i, Op("rb", j, n, self.sram[i][j])))
            elif self.sweep_busy:
                j = self.sweep_ptr
                for i in range(PORTS):
                    self.in_flight.append((i, Op("sweep", j, n, self.sram[i][j])))
                self.sweep_ptr += 1
                if self.sweep_ptr == PORTS:
                    self.sweep_busy = 0
        if self.accepted:
            for item in self.accepted:
                if item[4] < n - 1:
                    raise ModelError("update accepted in cycle %d was never read" % item[4])

    def finish_ops(self, n):
        if not self.in_flight:
            return
        keep = []
        done = []
        for item in self.in_flight:
            if item[1].read_cycle == n - 3:
                done.append(item)
            else:
                keep.append(item)
        self.in_flight = keep
        if not done:
            return
        par_set = 0
        sat_set = 0
        inj_used = 0
        for i, op in done:
            r = op.read_cycle

            # read data, forwarded from the write two reads earlier
            last = self.last_write[i]
            if last is not None and last[0] == r - 2 and last[1] == op.addr:
                g, gp, b, bp = last[2]
                forwarded = True
            else:
                g, gp, b, bp = op.word
                forwarded = False
                if parity(g) ^ gp or parity(b) ^ bp:
                    par_set |= 1 << i

            # new counts
            if op.kind == "upd":
                if op.cls:
                    total = g + op.cells
                    if total >= G_MAX:
                        sat_set |= 1 << i
                        if total == G_MAX:
                            self.hazard("g of (%d,%d) reaches its maximum exactly" % (i, op.addr))
                    g = min(total, G_MAX)
                else:
                    total = b + op.cells
                    if total >= B_MAX:
                        sat_set |= 1 << i
                        if total == B_MAX:
                            self.hazard("b of (%d,%d) reaches its maximum exactly" % (i, op.addr))
                    b = min(total, B_MAX)
            elif op.kind == "dec":
                g, b = decrement(g, b)

            if op.kind == "rb":
                self.rb_guar = g | (gp << 31)
                self.rb_best = b | (bp << 31)
                self.rb_complete(n - 1)
                continue

            # write back with fresh or injected parity
            if op.kind in ("upd", "dec"):
                inject = (self.par_inj >> i) & 1
                if inject:
                    inj_used |= 1 << i
                word = (g, parity(g) ^ inject, b, parity(b) ^ inject)
                self.sram[i][op.addr] = word
                self.last_write[i] = (r, op.addr, word)

            # quantize into the weight bus
            w, f = quantize(g, b, self.thresholds)
            self.live_loads.setdefault(n + 2, []).append((i, op.addr, w, f))
            if op.kind == "upd":
                self.pending_cond.append((op.accept_cycle, n + 2, i))

        # error flags win over a clear at the same edge, a PAR_INJ write wins over its use
        if par_set or sat_set or inj_used:
            def clear_injection():
                self.par_inj &= ~inj_used

            def set_flags():
                self.par_err |= par_set
                self.sat_err |= sat_set
            self.end_actions.append(clear_injection)
            self.flag_actions.append(set_flags)
            self.flag_sets = (par_set, sat_set, inj_used)

    def rb_complete(self, cycle):
        for access in self.accesses:
            if access.addr == ADDR_RB_ADDR and access.write and access.performed is not None \
                    and access.complete is None:
                access.complete = cycle

    def diagonal_sums(self):
        we = self.effective()
        sums = []
        for d in range(PORTS):
            sums.append(sum(we[i][(i + d) % PORTS] for i in range(PORTS)))
        order = sorted(range(PORTS), key=lambda d: (-sums[d], d))
        self.next_rank = order[:self.n_arrays]

    def merge_rows(self, first, last):
        we = self.effective()
        if first == 0:
            self.merge_kept = [[] for _ in range(self.n_arrays)]
            self.merge_weight = [0] * self.n_arrays
        if self.merge_results is None:
            return
        for a, result in enumerate(self.merge_results):
            for i, j in result:
                if first <= i < last and we[i][j] != 0:
                    self.merge_kept[a].append((i, j))
                    self.merge_weight[a] += we[i][j]

    def choose(self):
        best = 0
        for a in range(1, self.n_arrays):
            if self.merge_weight[a] > self.merge_weight[best]:
                best = a
        self.base = dict(self.merge_kept[best])
        self.fill_count = 0
        result = set(self.merge_results[best]) if self.merge_results else set()
        self.displaced = [edge for edge in self.merge_carried if edge not in result]

    def fill_step(self):
        we = self.effective()
        used_cols = set(self.base.values())
        for i in range(PORTS):
            if i in self.base:
                continue
            row = we[i]
            for j in range(PORTS):
                if row[j] > 0 and j not in used_cols:
                    self.base[i] = j
                    self.fill_count += 1
                    self.fill_log.append((self.cycle, i, j, list(self.displaced)))
                    return

    def issue(self, n):
        blocked = self.out_mask | self.issue_bp
        issued = [-1] * PORTS
        if n >= FIRST_ISSUE_SLOT * SLOT and self.chosen:
            for i, j in self.chosen.items():
                if not (blocked >> j) & 1:
                    issued[i] = j
        self.issued = issued
        edges = sum(1 for j in issued if j >= 0)
        if edges:
            self.issue_slots = (self.issue_slots + 1) & MASK32
            self.issue_edges = (self.issue_edges + edges) & MASK32

    def prepare_carried(self):
        we = self.effective()
        self.next_carried_col = [-1] * PORTS
        self.next_carried_row = [-1] * PORTS
        self.next_cr = [0] * PORTS
        self.next_cc = [0] * PORTS
        for i, c in enumerate(self.issued):
            if c < 0:
                continue
            if self.live_f[i][c] == 1 or we[i][c] == 0:
                continue
            self.next_carried_col[i] = c
            self.next_carried_row[c] = i
            self.next_cr[i] = we[i][c]
            self.next_cc[c] = we[i][c]
        self.next_issued_col = list(self.issued)

    def condition_group(self, n, t):
        """Condition bits of one row group, from the effective weights seen in cycle t."""
        we = self.effective()
        rows = dict(ROW_GROUPS)[t]
        cr = self.next_cr
        cc = self.next_cc
        carried = self.next_issued_col
        if t == 13:
            self.staged_cond = [None] * PORTS
            self.cond_captured = []
        for i in rows:
            row = []
            wrow = we[i]
            cri = cr[i]
            skip = carried[i]
            for j in range(PORTS):
                v = wrow[j]
                if j == skip or v == 0:
                    row.append(0)
                    continue
                ccj = cc[j]
                bits = 1
                if v > cri:
                    bits |= 2
                if v > ccj:
                    bits |= 4
                if v > cri + ccj:
                    bits |= 8
                row.append(bits)
            self.staged_cond[i] = row

        # updates whose live weight this group takes
        keep = []
        for accept, visible, i in self.pending_cond:
            if visible <= n and i in rows:
                self.cond_captured.append(accept)
            else:
                keep.append((accept, visible, i))
        self.pending_cond = keep

    def slot_end(self, n, eg_bp):
        cond = self.staged_cond

        # run the arrays of the next pass
        results = []
        for a in range(self.n_arrays):
            results.append(run_array(self.next_rank[a], cond, self.next_carried_col,
                                     self.next_carried_row))
        self.merge_results = self.pass_results
        self.pass_results = results
        self.merge_carried = self.pass_carried
        self.pass_carried = [(i, c) for i, c in enumerate(self.next_carried_col) if c >= 0]

        # bound from update to condition bits
        for accept in self.cond_captured:
            latency = n + 1 - accept
            self.cond_latency_max = max(self.cond_latency_max, latency)
            if latency > COND_BOUND:
                raise ModelError("update accepted in cycle %d reached the condition bits after %d cycles"
                                 % (accept, latency))
        self.cond_captured = []

        # selects and backpressure mask
        sel = [-1] * PORTS
        if n >= ACTIVE_CYCLE:
            for i, j in enumerate(self.issued):
                if j >= 0:
                    sel[j] = i
        new_bpm = self.bpm_acc

        def load_slot_registers():
            self.sel = sel
            self.bpm = new_bpm
        self.end_actions.append(load_slot_registers)

        # register access
        if n >= ACTIVE_CYCLE:
            ready = [a for a in self.accesses if a.performed is None and a.x < n]
            if len(ready) > 1:
                raise ModelError("two register accesses pending in cycle %d" % n)
            if ready:
                self.perform(ready[0], n)

    def read_register(self, addr):
        if addr <= 0x0D:
            return self.thresholds[addr]
        values = {
            ADDR_IN_MASK: self.in_mask,
            ADDR_OUT_MASK: self.out_mask,
            ADDR_RB_ADDR: self.rb_addr,
            ADDR_RB_GUAR: self.rb_guar,
            ADDR_RB_BEST: self.rb_best,
            ADDR_PAR_ERR: self.par_err,
            ADDR_SAT_ERR: self.sat_err,
            ADDR_PAR_INJ: self.par_inj,
            ADDR_ISSUE_SLOTS: self.issue_slots,
            ADDR_ISSUE_EDGES: self.issue_edges,
            ADDR_FILL_EDGES: self.fill_edges,
            ADDR_SWEEP: self.sweep_busy,
        }
        if addr == ADDR_CFG_STATUS:
            return None
        return values.get(addr, 0)

    def perform(self, access, n):
        access.performed = n
        access.complete = n
        if not access.write:
            access.rdata = self.read_register(access.addr)
            return
        addr = access.addr
        data = access.data
        par_set, sat_set, inj_used = self.flag_sets

        # write lands at the closing edge of cycle 15
        if addr <= 0x0D:
            value = data & 0xFFFFFF

            def write():
                self.thresholds[addr] = value
                self.sweep_ptr = 0
                self.sweep_busy = 1
            self.end_actions.append(write)
        elif addr == ADDR_IN_MASK:
            self.end_actions.append(lambda: setattr(self, "in_mask", data))
        elif addr == ADDR_OUT_MASK:
            self.end_actions.append(lambda: setattr(self, "out_mask", data))
        elif addr == ADDR_RB_ADDR:
            access.complete = None

            def write():
                self.rb_addr = data & 0x3FF
                self.rb_due = True
            self.end_actions.append(write)
        elif addr == ADDR_PAR_ERR:
            if data & par_set:
                self.hazard("PAR_ERR set and cleared at one edge, mask %08x" % (data & par_set))
            self.end_actions.append(lambda: setattr(self, "par_err", self.par_err & ~data))
        elif addr == ADDR_SAT_ERR:
            if data & sat_set:
                self.hazard("SAT_ERR set and cleared at one edge, mask %08x" % (data & sat_set))
            self.end_actions.append(lambda: setattr(self, "sat_err", self.sat_err & ~data))
        elif addr == ADDR_PAR_INJ:
            if inj_used & data:
                self.hazard("PAR_INJ written while used at one edge, mask %08x" % (inj_used & data))
            self.end_actions.append(lambda: setattr(self, "par_inj", data))
        elif addr in (ADDR_ISSUE_SLOTS, ADDR_ISSUE_EDGES, ADDR_FILL_EDGES):
            name = {ADDR_ISSUE_SLOTS: "issue_slots", ADDR_ISSUE_EDGES: "issue_edges",
                    ADDR_FILL_EDGES: "fill_edges"}[addr]
            self.end_actions.append(lambda: setattr(self, name, 0))


def main():
    import random
    import time

    # time a 10,000-cycle random case
    model = BolanModel(4)
    rng = random.Random(1)
    model.add_access(71, ADDR_IN_MASK, 1, 0)
    model.add_access(87, ADDR_OUT_MASK, 1, 0)
    started = time.time()
    grants = 0
    for _ in range(10000):
        ready, gnt_valid, _, _, _ = model.outputs()
        grants += gnt_valid.bit_count()
        valid = ready & rng.getrandbits(32)
        outputs = [rng.getrandbits(5) for _ in range(PORTS)]
        cells = [rng.getrandbits(5) for _ in range(PORTS)]
        model.step(valid, outputs, rng.getrandbits(32), cells, 0)
    print("10000 cycles in %.2f s, %d grants, update to condition bits at most %d cycles"
          % (time.time() - started, grants, model.cond_latency_max))


if __name__ == "__main__":
    main()
