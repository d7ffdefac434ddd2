# ============================================================================
# ucf_model.py : cycle-accurate reference model of the ucf block
# ============================================================================

from collections import Counter, deque

# ============================================================================
# Micro-op format
# ============================================================================

ALU, ADDI, SHIFT, CMP, TST, BCC, B, ADRP, MOVZ, MOVK, BR = (
    0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0D)
CMPBR, TSTBR, ADRADD, SHFALU, CONST2, CONST3 = 0x20, 0x21, 0x22, 0x23, 0x24, 0x25

BRANCH_CLASSES = (BCC, B, BR, CMPBR, TSTBR)

MASK48 = (1 << 48) - 1
MASK32 = (1 << 32) - 1


def make_op(opc, rd=0, rn=0, rm=0, imm=0, length=4, off=0, tkn=0):
    return ((opc & 0x3F) << 58 | (tkn & 1) << 57 | (rd & 0x1F) << 52
            | (rn & 0x1F) << 47 | (rm & 0x1F) << 42 | (imm & 0x3FFFFFFF) << 12
            | (length & 0x3F) << 6 | (off & 0x3F))


def f_opc(op):
    return op >> 58 & 0x3F


def f_tkn(op):
    return op >> 57 & 1


def f_rd(op):
    return op >> 52 & 0x1F


def f_rn(op):
    return op >> 47 & 0x1F


def f_rm(op):
    return op >> 42 & 0x1F


def f_imm(op):
    return op >> 12 & 0x3FFFFFFF


def f_len(op):
    return op >> 6 & 0x3F


def f_off(op):
    return op & 0x3F


# ============================================================================
# Fusion
# ============================================================================

def pair_kind(a, b):
    oa, ob = f_opc(a), f_opc(b)
    if oa in (CMP, TST) and ob == BCC:
        return 0
    if oa == ADRP and ob == ADDI and f_rd(b) == f_rd(a) and f_rn(b) == f_rd(a):
        return 1
    if oa == SHIFT and ob == ALU and f_rm(b) == f_rd(a) and f_rd(b) == f_rd(a):
        return 2
    if oa == MOVZ and ob == MOVK and f_rd(b) == f_rd(a):
        return 3
    return None


def triple_match(a, b, c):
    return (f_opc(a) == MOVZ and f_opc(b) == MOVK and f_opc(c) == MOVK
            and f_rd(b) == f_rd(a) and f_rd(c) == f_rd(a))


def merge_unit(kind, ops):
    if kind is None:
        return ops[0]
    first, last = ops[0], ops[-1]
    a, b = ops[0], ops[1]
    if kind == 0:
        opc = CMPBR if f_opc(a) == CMP else TSTBR
    else:
        opc = {1: ADRADD, 2: SHFALU, 3: CONST2, 4: CONST3}[kind]
    rm = f_rn(b) if kind == 2 else f_rm(first)
    if kind == 4:
        imm = ((f_imm(ops[0]) & 0x3FF) << 20 | (f_imm(ops[1]) & 0x3FF) << 10
               | (f_imm(ops[2]) & 0x3FF))
    else:
        imm = (f_imm(a) & 0x7FFF) << 15 | (f_imm(b) & 0x7FFF)
    length = sum(f_len(op) for op in ops)
    return make_op(opc, f_rd(last), f_rn(first), rm, imm, length, f_off(first), f_tkn(last))


def is_branch_unit(op):
    return f_opc(op) in BRANCH_CLASSES


# ============================================================================
# Groups and lines
# ============================================================================

class Group:
    """Decode group as seen at the port, with the enables captured in F1."""

    def __init__(self, addr, ops, junk=None):
        self.addr = addr & MASK48
        self.ops = list(ops)
        self.junk = junk or [0] * 6
        self.enable = 0x1F

    def copy_with_enable(self, enable):
        g = Group(self.addr, self.ops, self.junk)
        g.enable = enable
        return g

    @property
    def block(self):
        return self.addr >> 6

    @property
    def slot_valid(self):
        return (1 << len(self.ops)) - 1

    def uop_bits(self):
        value = 0
        for s in range(6):
            op = self.ops[s] if s < len(self.ops) else self.junk[s]
            value |= op << (64 * s)
        return value

    def end_addr(self):
        last = self.ops[-1]
        return ((self.addr & ~0x3F) + f_off(last) + f_len(last)) & MASK48

    def ends_taken(self):
        last = self.ops[-1]
        return is_branch_unit(last) and f_tkn(last) == 1


class Line:
    def __init__(self):
        self.set = 0
        self.tag = 0
        self.entry = 0
        self.exit = 0
        self.slots = [0] * 6
        self.slot_valid = 0
        self.length = 0
        self.fused = 0
        self.ops = 0
        self.kinds = set()
        self.straddles = set()

    def key(self):
        return (self.slots_bits(), self.length, self.slot_valid, self.entry, self.exit)

    def slots_bits(self):
        value = 0
        for s in range(6):
            value |= self.slots[s] << (64 * s)
        return value

    def lookup_addr(self):
        return (self.tag << 14 | self.set << 6 | self.entry) & MASK48


def follows(older, newer):
    return (older is not None and newer is not None and not older.ends_taken()
            and newer.addr == older.end_addr())


def cut_line(older, newer, taken, window=10):
    """Cut one line from the window. Returns (line, next taken count, hint bits of
    units starting in the older group, hint bits of units starting in the newer)."""
    if older is None or taken >= len(older.ops):
        return None, 0, 0, 0
    in_sequence = follows(older, newer)
    ops = [(older.ops[i], 0, i, older.enable) for i in range(taken, min(len(older.ops), 6))]
    if in_sequence:
        ops += [(newer.ops[i], 1, i, newer.enable) for i in range(min(len(newer.ops), window - 6))]

    units = []
    i = 0
    while i < len(ops):
        if i + 2 < len(ops) and ops[i + 2][3] >> 4 & 1 and triple_match(ops[i][0], ops[i + 1][0], ops[i + 2][0]):
            units.append((4, ops[i:i + 3]))
            i += 3
            continue
        if i + 1 < len(ops):
            kind = pair_kind(ops[i][0], ops[i + 1][0])
            if kind is not None and ops[i + 1][3] >> kind & 1:
                units.append((kind, ops[i:i + 2]))
                i += 2
                continue
        units.append((None, ops[i:i + 1]))
        i += 1

    line = Line()
    line.set = older.addr >> 6 & 0xFF
    line.tag = older.addr >> 14
    line.entry = f_off(older.ops[taken])
    slot = 0
    next_taken = 0
    bits_older = 0
    bits_newer = 0
    last = None
    for kind, members in units:
        merged = merge_unit(kind, [m[0] for m in members])
        if is_branch_unit(merged) and slot < 4:
            slot = 4
        if slot == 6:
            break
        line.slots[slot] = merged
        line.slot_valid |= 1 << slot
        slot += 1
        line.length += 1
        line.ops += len(members)
        next_taken += sum(1 for m in members if m[1] == 1)
        if kind is not None:
            line.fused += 1
            line.kinds.add(kind)
            if members[0][1] != members[-1][1]:
                line.straddles.add(kind)
            first = members[0]
            if first[1] == 0:
                bits_older |= 1 << f_off(first[0])
            else:
                bits_newer |= 1 << f_off(first[0])
        last = members[-1]
    exit_offset = f_off(last[0]) + f_len(last[0])
    if last[1] == 1 and newer.block != older.block:
        exit_offset += 64
    line.exit = exit_offset & 0xFF
    return line, next_taken, bits_older, bits_newer


# ============================================================================
# Replacement
# ============================================================================

def plru_victim(state):
    b0, b1, b2 = state & 1, state >> 1 & 1, state >> 2 & 1
    if b0 == 0:
        return 1 if b1 else 0
    return 3 if b2 else 2


def plru_touch(state, way):
    b0, b1, b2 = state & 1, state >> 1 & 1, state >> 2 & 1
    if way < 2:
        b0 = 1
        b1 = 1 if way == 0 else 0
    else:
        b0 = 0
        b2 = 1 if way == 2 else 0
    return b0 | b1 << 1 | b2 << 2


# ============================================================================
# Block model
# ============================================================================

SWEEP_IDLE, SWEEP_ARMED, SWEEP_RUNNING = 0, 1, 2

COUNTER_NAMES = ("GROUPS", "LINES", "DROPS", "FUSED", "OPS", "LOOKUPS", "HITS", "FILLS")
GROUPS, LINES, DROPS, FUSED, OPS, LOOKUPS, HITS, FILLS = range(8)

ID_VALUE = 0x55434601
QUEUE_DEPTH = 64
SETS = 256
WAYS = 4


class ClkInputs:
    def __init__(self):
        self.rst_n = 0
        self.dg_valid = 0
        self.group = None
        self.lk_valid = 0
        self.lk_addr = 0


class PclkInputs:
    def __init__(self):
        self.presetn = 0
        self.psel = 0
        self.penable = 0
        self.pwrite = 0
        self.paddr = 0
        self.pwdata = 0


class Ucf:
    def __init__(self, window=10):
        self.window = window

        # clk domain: reset synchronizer (1 = released) and crossings
        self.rs = [1, 1, 1]
        self.reset_flag = 0
        self.fuse_sync = [0x1F, 0x1F]
        self.sweep_sync = [0, 0]
        self.sweep_ack = 0
        self.request_sync = [0, 0]
        self.ack = 0
        self.snapshot = [0] * 8

        # arrays keep their contents over reset
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.fill_log = []
        self.stats = Counter()
        self.clk_reset_state()

        # pclk domain
        self.ps = [1, 1, 1]
        self.sweep_ack_sync = [0, 0]
        self.ack_sync = [0, 0]
        self.reset_sync = [0, 0]
        self.busy_sync = [0, 0]
        self.pclk_reset_state()
        self.pclk_output_reset()


    # ------------------------------------------------------------------
    # clk domain
    # ------------------------------------------------------------------
    def clk_reset_state(self):
        self.ready = 0
        self.sweep_mode = SWEEP_RUNNING
        self.sweep_index = 0
        self.f1 = None
        self.older = None
        self.newer = None
        self.taken = 0
        self.collect = 0
        self.f3 = None
        self.f3_hint = None
        self.f4 = None
        self.hint = None
        self.queue = deque()
        self.reg_a = None
        self.reg_b = None
        self.l1 = None
        self.l2 = None
        self.ln = None
        self.plru = [0] * SETS
        self.counters = [0] * 8
        self.ack = 0
        self.sweep_ack = 0

    @property
    def busy(self):
        return 1 if self.sweep_mode != SWEEP_IDLE else 0

    @property
    def clk_in_reset(self):
        return 0 if self.rs[2] else 1

    def clk_edge(self, inputs, pclk_state):
        """One rising clk edge. inputs hold the port values in the ending cycle,
        pclk_state the pclk register values (fuse_en, sweep request, snapshot
        request)."""
        fuse_en, sweep_request, request = pclk_state
        rs_before = list(self.rs)
        self.rs = [inputs.rst_n, rs_before[0], rs_before[1]]

        # STATUS bit 0 leaves from a flop behind the last reset stage, so it
        # changes at the edge at which the domain takes its reset values
        self.reset_flag = 0 if rs_before[2] else 1

        # synchronizers keep sampling in reset
        request_seen = self.request_sync[1]
        sweep_seen = self.sweep_sync[1]
        fuse_seen = self.fuse_sync[1]
        self.fuse_sync = [fuse_en, self.fuse_sync[0]]
        self.sweep_sync = [sweep_request, self.sweep_sync[0]]
        self.request_sync = [request, self.request_sync[0]]

        if not rs_before[2]:
            self.clk_reset_state()
            return

        # A command is seen in the first cycle of a high request, while the
        # acknowledge that rises at this edge is still low.
        command = sweep_seen and not self.sweep_ack
        self.sweep_ack = sweep_seen

        counters_before = list(self.counters)
        counters = self.counters

        # sweep state
        mode, index = self.sweep_mode, self.sweep_index
        flush = False
        sweep_write = None
        if command and mode != SWEEP_IDLE:
            self.stats["sweep commands ignored"] += 1
        if mode == SWEEP_IDLE:
            if command:
                self.sweep_mode = SWEEP_ARMED
        elif mode == SWEEP_ARMED:
            flush = True
            self.sweep_mode = SWEEP_RUNNING
            self.sweep_index = 0
        else:
            sweep_write = index
            if index == SETS - 1:
                self.sweep_mode = SWEEP_IDLE
                self.sweep_index = 0
            else:
                self.sweep_index = index + 1

        # lookup result and hit touch
        plru_old = list(self.plru)
        hit_set = None
        if self.l2 is not None:
            addr, ways = self.l2
            set_index = addr >> 6 & 0xFF
            tag = addr >> 14
            entry = addr & 0x3F
            hits = [w for w in range(WAYS)
                    if ways[w] is not None and ways[w].tag == tag and ways[w].entry == entry]
            hit_way = hits[0] if hits else None
            if len(hits) > 1:
                self.stats["lookups with several ways hit"] += 1
            if hit_way is None:
                self.ln = ("miss",)
            else:
                self.ln = ("hit", ways[hit_way])
                hit_set = set_index
                counters[HITS] = counters[HITS] + 1 & MASK32
                self.plru[set_index] = plru_touch(self.plru[set_index], hit_way)
        else:
            self.ln = None

        # array read for the lookup in L1
        if self.l1 is not None:
            assert sweep_write is None
            set_index = self.l1 >> 6 & 0xFF
            self.l2 = (self.l1, list(self.tags[set_index]))
        else:
            self.l2 = None

        # fill write, A and B
        b_writes = self.reg_b is not None and self.l1 is None and mode == SWEEP_IDLE
        a_moves = self.reg_a is not None and (self.reg_b is None or b_writes)
        queue_count = len(self.queue)
        q_reads = queue_count > 0 and (self.reg_a is None or a_moves)
        if b_writes and hit_set == self.reg_b.set:
            self.stats["hit and fill touch one set"] += 1
        if b_writes:
            line = self.reg_b
            victim = plru_victim(plru_old[line.set])
            self.tags[line.set][victim] = line
            self.fill_log.append(line)
            self.plru[line.set] = plru_touch(self.plru[line.set], victim)
            counters[FILLS] = counters[FILLS] + 1 & MASK32
        new_b = self.reg_a if a_moves else (None if b_writes else self.reg_b)
        new_a = self.queue.popleft() if q_reads else (None if a_moves else self.reg_a)
        self.reg_a, self.reg_b = new_a, new_b

        # F4 leaves into the queue
        if self.f4 is not None and not flush:
            line = self.f4
            counters[LINES] = counters[LINES] + 1 & MASK32
            counters[FUSED] = counters[FUSED] + line.fused & MASK32
            counters[OPS] = counters[OPS] + line.ops & MASK32
            if queue_count < QUEUE_DEPTH:
                self.queue.append(line)
            else:
                counters[DROPS] = counters[DROPS] + 1 & MASK32

        # sweep write of one set
        if sweep_write is not None:
            self.tags[sweep_write] = [None] * WAYS

        # fill pipeline
        line, next_taken, bits_older, bits_newer = cut_line(self.older, self.newer, self.taken, self.window)
        self.count_line(line, next_taken, bits_older | bits_newer)
        hint = None
        if self.older is not None:
            in_sequence = follows(self.older, self.newer)
            if self.newer is None or not in_sequence or self.newer.block != self.older.block:
                hint = (self.older.block, self.collect | bits_older)
                self.collect = bits_newer
            else:
                self.collect |= bits_older | bits_newer
        self.hint = self.f3_hint
        self.f4 = self.f3
        self.f3 = line
        self.f3_hint = hint
        self.taken = next_taken
        self.older = self.newer
        self.newer = self.f1.copy_with_enable(fuse_seen) if self.f1 is not None else None
        self.f1 = None
        if inputs.dg_valid and self.ready:
            self.f1 = inputs.group
            counters[GROUPS] = counters[GROUPS] + 1 & MASK32

        if flush:
            self.f1 = None
            self.older = None
            self.newer = None
            self.taken = 0
            self.collect = 0
            self.f3 = None
            self.f3_hint = None
            self.f4 = None
            self.hint = None
            self.queue.clear()
            self.reg_a = None
            self.reg_b = None

        # lookup port
        self.l1 = None
        if inputs.lk_valid and self.ready:
            self.l1 = inputs.lk_addr & MASK48
            counters[LOOKUPS] = counters[LOOKUPS] + 1 & MASK32

        # snapshot handshake
        if request_seen and not self.ack:
            self.snapshot = counters_before
            self.ack = 1
        elif not request_seen and self.ack:
            self.ack = 0

        self.ready = 1 if rs_before[1] and self.sweep_mode == SWEEP_IDLE else 0

    def count_line(self, line, next_taken, bits):
        st = self.stats
        if self.older is None:
            return
        if line is None:
            st["group gave no line"] += 1
            return
        st["lines"] += 1
        for kind in line.kinds:
            st["lines with kind %d" % kind] += 1
        for kind in line.straddles:
            st["lines with kind %d straddling" % kind] += 1
        if next_taken:
            st["lines into the newer group"] += 1
        if line.exit >= 64:
            st["lines with exit past the block"] += 1
        valid = line.slot_valid
        if valid & 0x30 and (valid & 0x0F) != 0x0F and valid & 0x0F:
            st["lines with skipped slots"] += 1
        if valid == 0x30 or valid == 0x10:
            st["lines of branches alone"] += 1
        if valid & 0x30 == 0x30 and is_branch_unit(line.slots[4]) and is_branch_unit(line.slots[5]):
            st["lines with two branch units"] += 1
        if bits:
            st["lines with hint bits"] += 1

    def clk_outputs(self):
        hint_valid, hint_block, hint_bits = 0, 0, 0
        if self.hint is not None:
            hint_valid, hint_block, hint_bits = 1, self.hint[0], self.hint[1]
        ln_valid, ln_hit, line = 0, 0, None
        if self.ln is not None:
            ln_valid = 1
            if self.ln[0] == "hit":
                ln_hit, line = 1, self.ln[1]
        return dict(ready=self.ready, hint_valid=hint_valid, hint_block=hint_block,
                    hint_bits=hint_bits, ln_valid=ln_valid, ln_hit=ln_hit, line=line)

    # ------------------------------------------------------------------
    # pclk domain
    # ------------------------------------------------------------------
    def pclk_reset_state(self):
        self.fuse_en = 0x1F
        self.sweep_request = 0
        self.sweep_held = 0
        self.request = 0
        self.apb_state = "idle"
        self.apb_counter = 0
        self.in_psel = 0
        self.in_penable = 0
        self.in_pwrite = 0
        self.in_paddr = 0
        self.in_pwdata = 0

    def pclk_output_reset(self):
        self.prdata = 0
        self.pready = 0
        self.pslverr = 0

    def pclk_edge(self, inputs, clk_state):
        ack, sweep_ack, clk_reset, busy = clk_state
        ps_before = list(self.ps)
        self.ps = [inputs.presetn, ps_before[0], ps_before[1]]

        sweep_ack_seen = self.sweep_ack_sync[1]
        ack_seen = self.ack_sync[1]
        reset_seen = self.reset_sync[1]
        busy_seen = self.busy_sync[1]
        self.sweep_ack_sync = [sweep_ack, self.sweep_ack_sync[0]]
        self.ack_sync = [ack, self.ack_sync[0]]
        self.reset_sync = [clk_reset, self.reset_sync[0]]
        self.busy_sync = [busy, self.busy_sync[0]]

        if not ps_before[2]:
            self.pclk_reset_state()
            self.pclk_output_reset()
            return

        # STATUS bit 1 also covers a held command and an open request, so that
        # it is 1 from the transfer after the command until its sweep ends
        sweep_pending = busy_seen | self.sweep_held | self.sweep_request
        sweep_write = False

        prdata, pready, pslverr = 0, 0, 0
        start = self.in_psel and not self.in_penable
        index = self.in_paddr >> 2 & 0x3FF
        if self.apb_state == "idle" and start:
            if self.in_pwrite:
                if index == 1:
                    self.fuse_en = self.in_pwdata & 0x1F
                elif index == 2 and self.in_pwdata & 1:
                    sweep_write = True
                pready = 1
                pslverr = 1 if index > 11 else 0
            elif 4 <= index <= 11:
                self.apb_counter = index - 4
                if reset_seen:
                    pready, pslverr = 1, 1
                elif not ack_seen:
                    self.request = 1
                    self.apb_state = "wait_ack"
                else:
                    self.apb_state = "wait_low"
            else:
                pready = 1
                if index == 0:
                    prdata = ID_VALUE
                elif index == 1:
                    prdata = self.fuse_en
                elif index == 3:
                    prdata = reset_seen | sweep_pending << 1
                elif index > 11:
                    pslverr = 1
        elif self.apb_state == "wait_low":
            if reset_seen:
                pready, pslverr = 1, 1
                self.apb_state = "idle"
            elif not ack_seen:
                self.request = 1
                self.apb_state = "wait_ack"
        elif self.apb_state == "wait_ack":
            if ack_seen:
                prdata = self.snapshot[self.apb_counter]
                pready = 1
                self.request = 0
                self.apb_state = "idle"
            elif reset_seen:
                pready, pslverr = 1, 1
                self.request = 0
                self.apb_state = "idle"

        # Sweep request handshake
        # A command written while the request or the acknowledge seen is still
        # high is held, and raises the request once both are low.
        handshake_open = self.sweep_request or sweep_ack_seen
        if self.sweep_request and sweep_ack_seen:
            self.sweep_request = 0
        if not handshake_open and (sweep_write or self.sweep_held):
            self.sweep_request = 1
            self.sweep_held = 0
        elif sweep_write:
            if not self.sweep_held:
                self.stats["sweep commands held"] += 1
            self.sweep_held = 1

        self.in_psel = inputs.psel
        self.in_penable = inputs.penable
        self.in_pwrite = inputs.pwrite
        self.in_paddr = inputs.paddr & 0xFFF
        self.in_pwdata = inputs.pwdata & MASK32

        if not ps_before[1]:
            prdata, pready, pslverr = 0, 0, 0
        self.prdata, self.pready, self.pslverr = prdata, pready, pslverr

    def pclk_outputs(self):
        return dict(prdata=self.prdata, pready=self.pready, pslverr=self.pslverr)

    # ------------------------------------------------------------------
    # views for the case generator
    # ------------------------------------------------------------------
    def pclk_state(self):
        return (self.fuse_en, self.sweep_request, self.request)

    def clk_state(self):
        return (self.ack, self.sweep_ack, self.reset_flag, self.busy)
