#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench vector generator for the ucf runs
# ============================================================================

import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ucf_model import (  # noqa: E402
    f_len, f_off, ALU, ADDI, SHIFT, CMP, TST, BCC, B, ADRP, MOVZ, MOVK, BR, CMPBR, TSTBR,
    MASK48, COUNTER_NAMES, HITS, SETS, SWEEP_IDLE, SWEEP_RUNNING, ClkInputs, PclkInputs, Group, Ucf,
    make_op, plru_touch, plru_victim)

# ============================================================================
# Clocks as the testbench generates them (ps)
# ============================================================================

CLK_PERIOD = 1111
CLK_HIGH = 555
CLK_LOW = CLK_PERIOD - CLK_HIGH
PCLK_PERIOD = 10000
CLK_DRIVE = 100
PCLK_DRIVE = 1000
EDGE_MARGIN = 120

FORMAT_ID = 0x55CF0001

REG_ID, REG_FUSE_EN, REG_CTRL, REG_STATUS = 0x000, 0x004, 0x008, 0x00C
REG_COUNTER = {name: 0x010 + 4 * i for i, name in enumerate(COUNTER_NAMES)}

# post-run checks of the testbench
CHECK_NONE, CHECK_FULLQUEUE, CHECK_BRANCHY = 0, 1, 2


def clk_edge_time(k):
    return CLK_LOW + k * CLK_PERIOD


def first_clk_cycle_after(t):
    """Index of the first clk edge strictly after time t."""
    k = max(0, (t - CLK_LOW) // CLK_PERIOD)
    while clk_edge_time(k) <= t:
        k += 1
    return k


# ============================================================================
# Runner: both clock domains in time order
# ============================================================================

class Runner:
    def __init__(self, name, seed, pclk_first):
        self.name = name
        self.rng = random.Random(seed)
        self.m = Ucf()
        self.pclk_first = pclk_first
        self.k = 0
        self.j = 0
        self.cin = ClkInputs()
        self.pin = PclkInputs()
        self.rst_schedule = {}
        self.presetn_schedule = {}
        self.clk_rows = []
        self.pclk_rows = []
        self.clk_checking = False
        self.pclk_checking = False
        self.last_clk_out = None
        self.last_pclk_out = None
        self.group_accepted = False
        self.lookup_accepted = False
        self.flags = {}
        self.meta = {}
        self.clk_proc = None
        self.pclk_proc = None
        self.clk_done = False
        self.pclk_done = False
        self.reset_edges = []

        # Sweep handshake events. A command seen is kept with whether it
        # started a sweep, and each pclk edge with the STATUS bit 1 terms
        # (sweep running seen, command held, request) that it reads.
        self.sweep_commands = []
        self.sweep_ends = []
        self.sweep_rises = []
        self.sweep_terms = []

    def pclk_edge_time(self, j):
        return self.pclk_first + j * PCLK_PERIOD

    def check_phase(self, j):
        t = self.pclk_edge_time(j)
        phase = (t - CLK_LOW) % CLK_PERIOD
        assert EDGE_MARGIN <= phase <= CLK_PERIOD - EDGE_MARGIN, \
            "pclk edge %d at %d ps lies within %d ps of a clk edge" % (j, t, EDGE_MARGIN)

    def copy_clk_inputs(self):
        c = ClkInputs()
        c.__dict__.update(self.cin.__dict__)
        return c

    def copy_pclk_inputs(self):
        p = PclkInputs()
        p.__dict__.update(self.pin.__dict__)
        return p

    def run(self, clk_proc, pclk_proc):
        self.clk_proc = clk_proc
        self.pclk_proc = pclk_proc
        self.advance_clk_proc()
        self.advance_pclk_proc()
        while not (self.clk_done and self.pclk_done):
            tc = clk_edge_time(self.k)
            tp = self.pclk_edge_time(self.j)
            if tc < tp:
                self.clk_step()
            else:
                self.check_phase(self.j)
                self.pclk_step()
        return self

    def clk_step(self):
        m = self.m
        if self.k in self.rst_schedule:
            self.cin.rst_n = self.rst_schedule[self.k]
        out = m.clk_outputs()
        self.clk_rows.append((self.copy_clk_inputs(), out, self.clk_checking))
        self.last_clk_out = out
        self.group_accepted = bool(self.cin.dg_valid and out["ready"])
        self.lookup_accepted = bool(self.cin.lk_valid and out["ready"])
        in_reset = not m.rs[2]
        command = m.rs[2] and m.sweep_sync[1] and not m.sweep_ack
        mode = m.sweep_mode
        m.clk_edge(self.cin, m.pclk_state())
        if command:
            self.sweep_commands.append((self.k, mode == SWEEP_IDLE))
        if mode == SWEEP_RUNNING and m.sweep_mode == SWEEP_IDLE:
            self.sweep_ends.append(self.k)
        if in_reset:
            self.clk_checking = True
            self.reset_edges.append(self.k)
        self.k += 1
        self.cin = self.copy_clk_inputs()
        if self.k in self.rst_schedule:
            self.cin.rst_n = self.rst_schedule[self.k]
        self.advance_clk_proc()

    def pclk_step(self):
        m = self.m
        if self.j in self.presetn_schedule:
            self.pin.presetn = self.presetn_schedule[self.j]
        out = m.pclk_outputs()
        self.pclk_rows.append((self.copy_pclk_inputs(), out, self.pclk_checking))
        self.last_pclk_out = out
        output_reset = not m.ps[1]
        request = m.sweep_request
        self.sweep_terms.append((m.busy_sync[1], m.sweep_held, m.sweep_request))
        m.pclk_edge(self.pin, m.clk_state())
        if m.sweep_request and not request:
            self.sweep_rises.append(self.j)
        if output_reset:
            self.pclk_checking = True
        self.j += 1
        self.pin = self.copy_pclk_inputs()
        self.pin.capture = 0
        if self.j in self.presetn_schedule:
            self.pin.presetn = self.presetn_schedule[self.j]
        self.advance_pclk_proc()

    def advance_clk_proc(self):
        if self.clk_done:
            return
        try:
            next(self.clk_proc)
        except StopIteration:
            self.clk_done = True

    def advance_pclk_proc(self):
        if self.pclk_done:
            return
        try:
            next(self.pclk_proc)
        except StopIteration:
            self.pclk_done = True


# ============================================================================
# Program generation
# ============================================================================

OTHER_CLASSES = (0x00, 0x0B, 0x0C, 0x0E, 0x10, 0x1F, 0x26, 0x3F)


class Program:
    """Walks a synthetic instruction stream and cuts it into decode groups."""

    def __init__(self, rng, start, fusion=0.5, branch=0.15, taken=0.5, redirect=0.03,
                 near_miss=0.15, targets=None, sizes=(1, 2, 3, 4, 5, 6, 6, 6),
                 lengths=(1, 2, 3, 4, 4, 4, 5, 6, 8, 11, 15), junk=0.3, odd_classes=0.02):
        self.rng = rng
        self.pc = start & MASK48
        self.fusion = fusion
        self.branch = branch
        self.taken = taken
        self.redirect = redirect
        self.near_miss = near_miss
        self.targets = targets or [start]
        self.sizes = sizes
        self.lengths = lengths
        self.junk = junk
        self.odd_classes = odd_classes
        self.pending = []

    def reg(self):
        return self.rng.randrange(32)

    def imm(self):
        return self.rng.getrandbits(30)

    def idiom(self):
        rng = self.rng
        kind = rng.randrange(6)
        miss = rng.random() < self.near_miss
        r = self.reg()
        other = (r + 1 + rng.randrange(31)) % 32
        if kind == 0:
            first = rng.choice((CMP, TST))
            return [(first, self.reg(), self.reg(), self.reg(), 0),
                    (BCC, self.reg(), self.reg(), self.reg(), None)]
        if kind == 1:
            return [(ADRP, r, self.reg(), self.reg(), 0),
                    (ADDI, other if miss else r, r, self.reg(), 0)]
        if kind == 2:
            return [(SHIFT, r, self.reg(), self.reg(), 0),
                    (ALU, r, self.reg(), other if miss else r, 0)]
        if kind == 3:
            return [(MOVZ, r, self.reg(), self.reg(), 0),
                    (MOVK, other if miss else r, self.reg(), self.reg(), 0)]
        if kind == 4:
            return [(MOVZ, r, self.reg(), self.reg(), 0),
                    (MOVK, r, self.reg(), self.reg(), 0),
                    (MOVK, other if miss else r, self.reg(), self.reg(), 0)]
        return [(MOVZ, r, 0, 0, 0), (MOVK, r, 0, 0, 0), (MOVK, r, 0, 0, 0),
                (MOVK, r, 0, 0, 0)]

    def single(self):
        rng = self.rng
        x = rng.random()
        if x < self.branch:
            opc = rng.choice((BCC, BCC, B, BR))
            return (opc, self.reg(), self.reg(), self.reg(), None)
        if x < self.branch + self.odd_classes:
            return (rng.choice((CMPBR, TSTBR, 0x22, 0x23, 0x24, 0x25)), self.reg(), self.reg(),
                    self.reg(), None)
        opc = rng.choice((ALU, ADDI, SHIFT, CMP, TST, ADRP, MOVZ, MOVK) + OTHER_CLASSES)
        return (opc, self.reg(), self.reg(), self.reg(), 0)

    def next_spec(self):
        if not self.pending:
            if self.rng.random() < self.fusion:
                self.pending = self.idiom()
            else:
                self.pending = [self.single()]
        return self.pending.pop(0)

    def group(self):
        rng = self.rng
        addr = self.pc
        off = addr & 0x3F
        size = rng.choice(self.sizes)
        ops = []
        taken = False
        while len(ops) < size and off < 64:
            opc, rd, rn, rm, tkn = self.next_spec()
            length = min(rng.choice(self.lengths), 64 - off)
            branch = opc in (BCC, B, BR, CMPBR, TSTBR)
            if tkn is None:
                if branch:
                    tkn = 1 if rng.random() < self.taken else 0
                    if opc in (B, BR) and rng.random() < 0.8:
                        tkn = 1
                else:
                    tkn = 1 if rng.random() < 0.06 else 0
            if branch and tkn and len(ops) + 1 < size and rng.random() < 0.3:
                tkn = 0
            ops.append(make_op(opc, rd, rn, rm, self.imm(), length, off, tkn))
            off += length
            if branch and tkn:
                taken = True
                break
        junk = [0] * 6
        if rng.random() < self.junk:
            junk = [rng.getrandbits(64) for _ in range(6)]
        group = Group(addr, ops, junk)
        if taken and rng.random() < 0.15:
            # a taken branch to the next byte: the next group is at the end
            # address, yet it must not join the line
            self.pc = group.end_addr()
        elif taken or rng.random() < self.redirect:
            self.pc = rng.choice(self.targets)
        else:
            self.pc = group.end_addr()
        return group


def random_address(rng):
    return rng.getrandbits(48) & ~0x3 | rng.randrange(4)


def spread_targets(rng, count, sets=None):
    """Addresses in distinct sets with a few tags, so lines stay resident."""
    targets = []
    for i in range(count):
        set_index = sets[i % len(sets)] if sets else rng.randrange(256)
        tag = rng.choice((0x1234, 0x0ABCD, 0x3FFFFFFFF, 0x0, rng.getrandbits(34)))
        off = rng.choice((0, 0, 4, 16, 32, 40, 60, rng.randrange(64)))
        targets.append((tag << 14 | set_index << 6 | off) & MASK48)
    return targets


# ============================================================================
# Lookup sources
# ============================================================================

class LookupSource:
    def __init__(self, runner, hit=0.7, near=0.1):
        self.r = runner
        self.hit = hit
        self.near = near

    def __call__(self):
        rng = self.r.rng
        log = self.r.m.fill_log
        x = rng.random()
        if log and x < self.hit:
            line = log[-1 - min(len(log) - 1, int(rng.expovariate(1 / 40.0)))]
            return line.lookup_addr()
        if log and x < self.hit + self.near:
            line = rng.choice(log[-200:])
            addr = line.lookup_addr()
            return addr ^ (1 << rng.randrange(48))
        return random_address(rng)


# ============================================================================
# clk domain processes
# ============================================================================

def traffic(r, cycles, groups=None, lookups=None, dg_rate=1.0, lk_rate=1.0, hook=None):
    """Present groups and lookups for a number of cycles. groups is a callable
    returning the next group; each one is held until accepted."""
    current = None
    for i in range(cycles):
        if hook:
            hook(r, i)
        if groups is not None:
            if current is None and r.rng.random() < dg_rate:
                current = groups()
            r.cin.dg_valid = 1 if current is not None else 0
            if current is not None:
                r.cin.group = current
        else:
            r.cin.dg_valid = 0
        if lookups is not None and r.rng.random() < lk_rate:
            r.cin.lk_valid = 1
            r.cin.lk_addr = lookups()
        else:
            r.cin.lk_valid = 0
            r.cin.lk_addr = random_address(r.rng) if r.rng.random() < 0.3 else r.cin.lk_addr
        yield
        if r.group_accepted:
            current = None
    if current is not None and r.cin.dg_valid:
        # drop a group that was never accepted
        r.cin.dg_valid = 0


def idle(r, cycles):
    r.cin.dg_valid = 0
    r.cin.lk_valid = 0
    for _ in range(cycles):
        yield


def feed_groups(r, groups, gap=0.0, lookups=None, lk_rate=0.0):
    """Present a fixed list of groups in order, each held until accepted."""
    for g in groups:
        while r.rng.random() < gap:
            r.cin.dg_valid = 0
            set_lookup(r, lookups, lk_rate)
            yield
        r.cin.dg_valid = 1
        r.cin.group = g
        while True:
            set_lookup(r, lookups, lk_rate)
            yield
            if r.group_accepted:
                break
    r.cin.dg_valid = 0


def set_lookup(r, lookups, rate):
    if lookups is not None and r.rng.random() < rate:
        r.cin.lk_valid = 1
        r.cin.lk_addr = lookups()
    else:
        r.cin.lk_valid = 0


def lookup_list(r, addresses, gap=0.0):
    r.cin.dg_valid = 0
    for a in addresses:
        while r.rng.random() < gap:
            r.cin.lk_valid = 0
            yield
        r.cin.lk_valid = 1
        r.cin.lk_addr = a
        while True:
            yield
            if r.lookup_accepted:
                break
    r.cin.lk_valid = 0


def drain(r, extra=8):
    """Wait until the fill path and the queue are empty."""
    r.cin.dg_valid = 0
    r.cin.lk_valid = 0
    m = r.m
    while (m.f1 or m.older or m.newer or m.f3 or m.f4 or m.queue or m.reg_a or m.reg_b
           or m.l1 or m.l2):
        yield
    for _ in range(extra):
        yield


def lookup_built(r, lines, extra_misses=0):
    addresses = []
    for line in lines:
        addresses.append(line.lookup_addr())
    for _ in range(extra_misses):
        addresses.append(random_address(r.rng))
    r.rng.shuffle(addresses)
    yield from lookup_list(r, addresses, gap=0.2)


def wait_flag(r, name):
    r.cin.dg_valid = 0
    r.cin.lk_valid = 0
    while not r.flags.get(name):
        yield


def clk_reset(r, length=32):
    """Drive rst_n low for length cycles starting with the next cycle."""
    start = r.k + 1
    for i in range(length):
        r.rst_schedule[start + i] = 0
    r.rst_schedule[start + length] = 1
    return start


# ============================================================================
# pclk domain processes
# ============================================================================

def apb(r, write, addr, data=0, capture=0, abandon_in_reset=True):
    """One APB transfer. Returns (prdata, pslverr) or None when abandoned."""
    p = r.pin
    p.psel, p.penable, p.pwrite, p.paddr, p.pwdata = 1, 0, write, addr & 0xFFF, data & 0xFFFFFFFF
    p.capture = capture
    yield
    r.pin.penable = 1
    r.pin.capture = capture
    cycles = 0
    while True:
        yield
        cycles += 1
        assert cycles < 100, "APB transfer at pclk cycle %d never ends" % r.j
        out = r.last_pclk_out
        if out["pready"]:
            result = (out["prdata"], out["pslverr"])
            break
        if abandon_in_reset and not r.m.ps[2]:
            result = None
            break
        r.pin.capture = capture
    q = r.pin
    q.psel, q.penable, q.pwrite = 0, 0, 0
    q.paddr = r.rng.getrandbits(12)
    q.pwdata = r.rng.getrandbits(32)
    q.capture = 0
    r.apb_result = result
    return result


def apb_write(r, addr, data):
    return (yield from apb(r, 1, addr, data))


def apb_read(r, addr, capture=0):
    return (yield from apb(r, 0, addr, 0, capture))


def pidle(r, cycles):
    r.pin.psel = 0
    r.pin.penable = 0
    for _ in range(cycles):
        yield


def pwait_flag(r, name):
    while not r.flags.get(name):
        yield


def apb_random_reads(r, count, gap=3):
    for _ in range(count):
        addr = r.rng.choice([REG_ID, REG_FUSE_EN, REG_STATUS, REG_CTRL] + list(REG_COUNTER.values()))
        yield from apb_read(r, addr | r.rng.randrange(4))
        yield from pidle(r, r.rng.randrange(gap + 1))


def set_fuse_en(r, value):
    yield from apb_write(r, REG_FUSE_EN, value)
    # the clk side needs three pclk cycles at most
    yield from pidle(r, 4)


def read_all_counters(r, capture_base=0):
    for i, name in enumerate(COUNTER_NAMES):
        yield from apb_read(r, REG_COUNTER[name], capture_base + i if capture_base else 0)


def presetn_pulse(r, length=4, start=None):
    if start is None:
        start = r.j + 1
    for i in range(length):
        r.presetn_schedule[start + i] = 0
    r.presetn_schedule[start + length] = 1
    r.presetn_release = start + length
    return start


def pclk_wait_out_of_reset(r):
    """Wait for the first pclk cycle whose logic is out of reset."""
    r.pin.psel = 0
    r.pin.penable = 0
    while r.j <= r.presetn_release or r.m.ps[2] == 0:
        yield


# ============================================================================
# Runs
# ============================================================================

def start_reset(r):
    r.rst_schedule[0] = 0
    r.rst_schedule[40] = 1
    r.presetn_schedule[0] = 0
    r.presetn_schedule[6] = 1


def clk_start(r):
    while not r.m.ready:
        yield


def pclk_start(r):
    r.presetn_release = 6
    yield from pclk_wait_out_of_reset(r)
    yield from pidle(r, 2)


def fusion_groups(r, count, start, **kw):
    prog = Program(r.rng, start, **kw)
    return [prog.group() for _ in range(count)]


def run_fusion(r):
    """Every fusion kind with enables on and off, checked through lookups and hints."""
    rng = r.rng
    enables = [0x1F, 0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x0F, 0x17, 0x1E, 0x1F]
    sets = list(range(256))
    rng.shuffle(sets)

    def clk(r):
        yield from clk_start(r)
        for phase, value in enumerate(enables):
            r.flags["want"] = phase + 1
            while r.flags.get("done") != phase + 1:
                yield
            start_sets = sets[(phase * 20) % 256:(phase * 20) % 256 + 20]
            targets = spread_targets(rng, 12, start_sets)
            groups = fusion_groups(r, 45, targets[0], fusion=0.85, branch=0.08, taken=0.3,
                                   redirect=0.08, targets=targets, sizes=(1, 2, 3, 4, 5, 6, 6))
            mark = len(r.m.fill_log)
            yield from feed_groups(r, groups, gap=0.15 if phase % 2 else 0.0)
            yield from drain(r)
            yield from lookup_built(r, r.m.fill_log[mark:], extra_misses=4)
            yield from drain(r)
        # enable change while groups stream, straddling candidates in every cycle
        targets = spread_targets(rng, 16)
        prog = Program(rng, targets[0], fusion=0.9, branch=0.05, taken=0.2, redirect=0.05,
                       targets=targets, sizes=(2, 3, 4, 5, 6))
        r.flags["stream"] = 1
        mark = len(r.m.fill_log)
        yield from traffic(r, 400, groups=prog.group, lookups=LookupSource(r, hit=0.8), dg_rate=1.0,
                           lk_rate=0.25)
        yield from drain(r)
        yield from lookup_built(r, r.m.fill_log[mark:][:150])
        r.flags["clk_end"] = 1
        yield from drain(r, 20)

    def pclk(r):
        yield from pclk_start(r)
        for phase, value in enumerate(enables):
            while r.flags.get("want") != phase + 1:
                yield
            yield from set_fuse_en(r, value)
            yield from apb_read(r, REG_FUSE_EN)
            r.flags["done"] = phase + 1
        yield from pwait_flag(r, "stream")
        for value in (0x00, 0x1F, 0x0B, 0x14, 0x1F):
            yield from apb_write(r, REG_FUSE_EN, value)
            yield from pidle(r, rng.randrange(3, 8))
        yield from pwait_flag(r, "clk_end")
        yield from read_all_counters(r)

    return clk, pclk


def branch_program_groups(rng):
    """Hand-built groups for the branch rules."""
    groups = []
    base = 0x5A5A5A5A0000 & MASK48

    def op(opc, off, length=4, tkn=0, rd=3, rn=4, rm=5):
        return make_op(opc, rd, rn, rm, rng.getrandbits(30), length, off, tkn)

    # taken jump into another block: the line must stop at the jump
    a = base | 0x40
    g1 = Group(a, [op(ALU, 0), op(ADDI, 4), op(SHIFT, 8), op(MOVK, 12), op(B, 16, 4, 1)])
    g2 = Group((base + 0x2040) | 0x0, [op(ALU, 0), op(ALU, 4), op(TST, 8), op(BCC, 12, 2, 1)])
    g3 = Group((base + 0x3000) | 0x10, [op(MOVZ, 0x10, rd=7), op(MOVK, 0x14, rd=7),
                                        op(MOVK, 0x18, rd=7), op(BCC, 0x1C, 4, 0), op(ALU, 0x20)])
    groups += [g1, g2, g3]

    # not-taken branches in early slots move to slot 4
    b2 = base + 0x4000
    g4 = Group(b2, [op(BCC, 0, 2, 0), op(ALU, 2), op(ALU, 6), op(BCC, 10, 2, 0), op(ALU, 12),
                    op(ALU, 16)])
    g5 = Group(b2 + 20, [op(ALU, 20), op(B, 24, 4, 0), op(BR, 28, 2, 0), op(ALU, 30)])
    groups += [g4, g5]

    # a small group wholly taken by the previous line
    b3 = base + 0x5000
    g6 = Group(b3 + 8, [op(ALU, 8), op(ALU, 12)])
    g7 = Group(b3 + 16, [op(ADRP, 16, rd=9), op(ADDI, 20, rd=9, rn=9)])
    g8 = Group(b3 + 24, [op(ALU, 24), op(CMP, 28)])
    g9 = Group(b3 + 32, [op(BCC, 32, 4, 1)])
    groups += [g6, g7, g8, g9]

    # non-sequential group in the same block, and a fall-through into the next block
    b4 = base + 0x6000
    g10 = Group(b4 + 40, [op(ALU, 40, 12), op(MOVZ, 52, 12, rd=1)])
    g11 = Group(b4 + 64, [op(MOVK, 0, 4, rd=1), op(MOVK, 4, 4, rd=1), op(ALU, 8)])
    g12 = Group(b4 + 64 + 32, [op(ALU, 32), op(CMP, 36)])
    g13 = Group(b4 + 64 + 48, [op(BCC, 48, 4, 0), op(ALU, 52)])
    groups += [g10, g11, g12, g13]

    # taken branches whose target is the next byte, also straddling a compare
    b5 = base + 0x7000
    g14 = Group(b5, [op(ALU, 0), op(ADRP, 4, rd=2), op(ADDI, 8, rd=2, rn=2), op(B, 12, 4, 1)])
    g15 = Group(b5 + 16, [op(ALU, 16), op(CMP, 20), op(BCC, 24, 4, 1)])
    g16 = Group(b5 + 28, [op(MOVZ, 28, rd=6), op(MOVK, 32, rd=6), op(BR, 36, 4, 1)])
    g17 = Group(b5 + 40, [op(MOVK, 40, rd=6), op(ALU, 44), op(CMP, 48)])
    g18 = Group(b5 + 52, [op(BCC, 52, 4, 1)])
    g19 = Group(b5 + 56, [op(ALU, 56), op(ALU, 60, 4)])
    g20 = Group(b5 + 64, [op(ALU, 0), op(B, 4, 4, 1)])
    groups += [g14, g15, g16, g17, g18, g19, g20]

    # the taken bit on ops that are no branch ends nothing
    b6 = base + 0x8000
    g21 = Group(b6, [op(ALU, 0, tkn=1), op(ALU, 4), op(CMP, 8, tkn=1)])
    g22 = Group(b6 + 12, [op(BCC, 12, 4, 0), op(MOVZ, 16, rd=8, tkn=1)])
    g23 = Group(b6 + 20, [op(MOVK, 20, rd=8), op(SHIFT, 24, rd=9, tkn=1)])
    g24 = Group(b6 + 28, [op(ALU, 28, rd=9, rm=9), op(ADDI, 32, tkn=1)])
    g25 = Group(b6 + 36, [op(ALU, 36), op(0x10, 40, tkn=1)])
    g26 = Group(b6 + 44, [op(ALU, 44), op(ALU, 48)])
    groups += [g21, g22, g23, g24, g25, g26]
    return groups


def branchy_groups(rng, start, count):
    """Straight-line code repeating A B C CMP B.cc, the conditional branch not taken."""
    prog_ops = []
    pc = start
    while len(prog_ops) < count * 6:
        for opc in (ALU, ADDI, SHIFT, CMP, BCC):
            prog_ops.append(opc)
    groups = []
    i = 0
    while len(groups) < count:
        off = pc & 0x3F
        ops = []
        while len(ops) < 6 and off + 4 <= 64:
            ops.append(make_op(prog_ops[i], 2, 3, 4, rng.getrandbits(30), 4, off, 0))
            i += 1
            off += 4
        g = Group(pc, ops)
        groups.append(g)
        pc = g.end_addr()
    return groups


def same_set_conflicts(r, set_index, count=70):
    """Fills and hits on one set, so that a hit and a fill touch it at one edge."""
    rng = r.rng
    prog = Program(rng, 0, fusion=0.5, branch=0.0)
    groups = []
    for i in range(count):
        tag = rng.choice((0x11, 0x22, 0x33, 0x44, 0x55, 0x66))
        addr = tag << 14 | set_index << 6 | rng.choice((0, 8, 16))
        prog.pc = addr
        g = prog.group()
        last = g.ops[-1]
        g.ops[-1] = make_op(B, 1, 2, 3, 0, f_len(last), f_off(last), 1)
        groups.append(g)
    yield from feed_groups(r, groups[:6])
    yield from drain(r)
    resident = [t.lookup_addr() for t in r.m.tags[set_index] if t is not None]
    feed = feed_groups(r, groups[6:], gap=0.4)
    cycle = 0
    for _ in feed:
        # lookups in every other cycle leave the port free at each hit's touch edge
        if cycle % 2 == 0 and resident:
            r.cin.lk_valid = 1
            r.cin.lk_addr = rng.choice(resident)
        else:
            r.cin.lk_valid = 0
        cycle += 1
        yield
        resident = [t.lookup_addr() for t in r.m.tags[set_index] if t is not None] or resident
    yield from drain(r)


def run_branches(r):
    rng = r.rng
    counts = {}

    def clk(r):
        yield from clk_start(r)
        mark = len(r.m.fill_log)
        hand = branch_program_groups(rng)
        yield from feed_groups(r, hand)
        yield from drain(r)
        yield from feed_groups(r, hand, gap=0.5)
        yield from drain(r)
        yield from lookup_built(r, r.m.fill_log[mark:], extra_misses=0)
        yield from lookup_list(r, [g.addr for g in hand])
        yield from drain(r)
        yield from same_set_conflicts(r, 0x5D)

        # branch-heavy random code, line by line
        targets = spread_targets(rng, 24)
        for taken in (0.9, 0.3, 0.0):
            mark = len(r.m.fill_log)
            groups = fusion_groups(r, 60, targets[0], fusion=0.5, branch=0.35, taken=taken,
                                   redirect=0.1, targets=targets)
            yield from feed_groups(r, groups, gap=0.2)
            yield from drain(r)
            yield from lookup_built(r, r.m.fill_log[mark:])
            yield from drain(r)

        # branchy loop body with compare-branch fusion on, then off
        for phase in ("on", "off"):
            r.flags["branchy_" + phase] = 1
            yield from wait_flag(r, "branchy_" + phase + "_ready")
            groups = branchy_groups(rng, 0x0000CAFE0000 + (0x1000 if phase == "off" else 0), 40)
            counts[phase] = sum(len(g.ops) for g in groups)
            mark = len(r.m.fill_log)
            yield from feed_groups(r, groups)
            yield from drain(r)
            yield from lookup_built(r, r.m.fill_log[mark:][:30])
            yield from drain(r)
            r.flags["branchy_" + phase + "_done"] = 1
            yield from wait_flag(r, "branchy_" + phase + "_read")
        r.meta["branchy_ops_on"] = counts["on"]
        r.meta["branchy_ops_off"] = counts["off"]

    def pclk(r):
        yield from pclk_start(r)
        for phase, value, capture in (("on", 0x1F, 5), ("off", 0x1E, 6)):
            yield from pwait_flag(r, "branchy_" + phase)
            yield from set_fuse_en(r, value)
            yield from apb_read(r, REG_COUNTER["OPS"], capture + 4)
            r.flags["branchy_" + phase + "_ready"] = 1
            yield from pwait_flag(r, "branchy_" + phase + "_done")
            yield from apb_read(r, REG_COUNTER["OPS"], capture)
            yield from apb_read(r, REG_COUNTER["LINES"])
            r.flags["branchy_" + phase + "_read"] = 1
        yield from read_all_counters(r)

    r.meta["check"] = CHECK_BRANCHY
    return clk, pclk


def workload_program(rng):
    targets = spread_targets(rng, 64, list(range(0, 256, 4)))
    return Program(rng, targets[0], fusion=0.45, branch=0.12, taken=0.5, redirect=0.02,
                   targets=targets, sizes=(4, 5, 6, 6, 6))


def run_workload(r):
    rng = r.rng

    def clk(r):
        yield from clk_start(r)
        prog = workload_program(rng)
        yield from traffic(r, 40, groups=prog.group, lookups=LookupSource(r), lk_rate=0.3)
        yield from drain(r)
        r.meta["group_window"] = (r.k, r.k + 2200)
        yield from traffic(r, 2200, groups=prog.group, lookups=None)
        yield from drain(r)
        r.meta["line_window"] = (r.k, r.k + 2200)
        yield from traffic(r, 2200, groups=None, lookups=LookupSource(r, hit=0.85), lk_rate=1.0)
        yield from traffic(r, 600, groups=prog.group, lookups=LookupSource(r), dg_rate=0.8, lk_rate=0.6)
        r.flags["clk_end"] = 1
        yield from drain(r, 20)

    def pclk(r):
        yield from pclk_start(r)
        while not r.flags.get("clk_end"):
            yield from apb_random_reads(r, 1, gap=12)
        yield from read_all_counters(r)

    return clk, pclk


def run_fullqueue(r):
    rng = r.rng

    def clk(r):
        yield from clk_start(r)
        prog = workload_program(rng)
        r.meta["balance_window"] = (r.k, r.k + 2300)
        yield from traffic(r, 2300, groups=prog.group, lookups=LookupSource(r, hit=0.5), lk_rate=1.0)
        yield from traffic(r, 100, groups=prog.group, lookups=None)
        yield from drain(r)
        yield from lookup_built(r, r.m.fill_log[-64:])
        yield from drain(r)
        r.flags["clk_end"] = 1
        yield from idle(r, 60)

    def pclk(r):
        yield from pclk_start(r)
        while not r.flags.get("clk_end"):
            yield from apb_read(r, REG_COUNTER[rng.choice(("DROPS", "LINES", "FILLS", "GROUPS"))])
            yield from pidle(r, rng.randrange(6))
        yield from apb_read(r, REG_COUNTER["LINES"], 1)
        yield from apb_read(r, REG_COUNTER["DROPS"], 2)
        yield from apb_read(r, REG_COUNTER["FILLS"], 3)
        yield from read_all_counters(r)

    r.meta["check"] = CHECK_FULLQUEUE
    return clk, pclk


def run_reset_clk(r):
    rng = r.rng

    def clk(r):
        yield from clk_start(r)
        # an access in the first cycle after the sweep of the first reset
        prog = workload_program(rng)
        for trial in range(3):
            before = len(r.m.fill_log)
            yield from traffic(r, 300, groups=prog.group, lookups=LookupSource(r), dg_rate=0.9,
                               lk_rate=0.4)
            filled = list(r.m.fill_log[before:])
            # warm reset in mid traffic, lookups in every cycle around it
            length = 32 + trial * 7
            clk_reset(r, length)
            yield from traffic(r, 20 + rng.randrange(9), groups=prog.group,
                               lookups=LookupSource(r), dg_rate=1.0, lk_rate=1.0)
            if trial == 1:
                r.meta["balance_window"] = (r.k, r.k + 400)
            yield from traffic(r, length + 300, groups=prog.group,
                               lookups=LookupSource(r, hit=0.0), dg_rate=1.0, lk_rate=1.0)
            yield from drain(r)
            # lines filled before the reset must miss
            yield from lookup_built(r, filled[-40:])
            yield from drain(r)
        # reset while idle, then access right when ready rises
        clk_reset(r, 32)
        yield from idle(r, 34)
        r.cin.dg_valid = 1
        r.cin.group = prog.group()
        r.cin.lk_valid = 1
        r.cin.lk_addr = random_address(rng)
        while not r.m.ready:
            yield
        yield from traffic(r, 200, groups=prog.group, lookups=LookupSource(r), dg_rate=1.0,
                           lk_rate=0.8)
        yield from drain(r)
        r.flags["clk_end"] = 1
        yield from idle(r, 40)

    def pclk(r):
        yield from pclk_start(r)
        while not r.flags.get("clk_end"):
            yield from apb_random_reads(r, 1, gap=2)
        yield from read_all_counters(r)

    return clk, pclk


def run_reset_apb(r):
    rng = r.rng

    def clk(r):
        yield from clk_start(r)
        prog = workload_program(rng)
        prog.fusion = 0.9
        yield from traffic(r, 900, groups=prog.group, lookups=LookupSource(r), dg_rate=0.9,
                           lk_rate=0.5)
        # hold rst_n while the APB side reads and writes
        r.flags["clk_held"] = 1
        start = r.k + 1
        for i in range(400):
            r.rst_schedule[start + i] = 0
        r.rst_schedule[start + 400] = 1
        yield from traffic(r, 420, groups=prog.group, lookups=LookupSource(r), dg_rate=0.5, lk_rate=0.5)
        r.flags["clk_released"] = 1
        yield from traffic(r, 800, groups=prog.group, lookups=LookupSource(r), dg_rate=0.9,
                           lk_rate=0.5)
        yield from drain(r)
        r.flags["clk_end"] = 1
        yield from idle(r, 40)

    def pclk(r):
        yield from pclk_start(r)
        yield from set_fuse_en(r, 0x00)
        # one sweep command, so that the later presetn meets a command already served
        yield from apb_write(r, REG_CTRL, 1)
        for _ in range(12):
            yield from apb_read(r, REG_STATUS)
        for trial in range(3):
            yield from apb_random_reads(r, 2, gap=2)
            yield from apb_write(r, REG_FUSE_EN, rng.choice((0x00, 0x04, 0x11)))
            # presetn alone in mid traffic, during a transfer
            presetn_pulse(r, 4 + trial, r.j + 1 + trial)
            yield from apb_read(r, REG_COUNTER["GROUPS"])
            yield from pidle(r, 0)
            yield from pclk_wait_out_of_reset(r)
            # access in the first cycle out of reset
            yield from apb_read(r, REG_FUSE_EN)
            yield from apb_read(r, REG_ID)
            yield from pidle(r, 4)
            yield from apb_read(r, REG_STATUS)
            yield from pidle(r, 2)
        yield from pwait_flag(r, "clk_held")
        yield from pidle(r, 4)
        # reads and writes while rst_n is held
        for addr in [REG_STATUS] + list(REG_COUNTER.values()) + [REG_ID, 0x030, REG_FUSE_EN]:
            yield from apb_read(r, addr)
        yield from apb_write(r, REG_FUSE_EN, 0x0A)
        yield from apb_read(r, REG_FUSE_EN)
        yield from apb_write(r, REG_CTRL, 1)
        yield from apb_read(r, REG_STATUS)
        yield from apb_write(r, REG_CTRL, 1)
        yield from apb_write(r, REG_COUNTER["HITS"], 0x1234)
        yield from apb_read(r, REG_COUNTER["HITS"])
        yield from pwait_flag(r, "clk_released")
        while not r.flags.get("clk_end"):
            yield from apb_random_reads(r, 1, gap=2)
        yield from read_all_counters(r)

    return clk, pclk


def run_reset_min(r):
    rng = r.rng
    steps = [("clk", c) for c in range(6)] + [("apb", c) for c in range(6)]
    steps += [("both", c) for c in (0, 2, 4)]

    def clk(r):
        yield from clk_start(r)
        prog = workload_program(rng)
        while not r.flags.get("pclk_end"):
            yield from traffic(r, 10, groups=prog.group, lookups=LookupSource(r), dg_rate=0.8,
                               lk_rate=0.6)

        r.flags["clk_end"] = 1
        yield from drain(r, 20)

    def pclk(r):
        yield from pclk_start(r)
        yield from pidle(r, 10)
        for kind, cycle in steps:
            # counter read with a reset starting in one cycle of its handshake
            j0 = r.j
            if kind in ("apb", "both"):
                presetn_pulse(r, 4, j0 + cycle)
            if kind in ("clk", "both"):
                t = r.pclk_edge_time(j0 + cycle - 1) + PCLK_DRIVE + rng.randrange(9) * CLK_PERIOD
                k0 = first_clk_cycle_after(t) + 1
                for i in range(32):
                    r.rst_schedule[k0 + i] = 0
                r.rst_schedule[k0 + 32] = 1
            result = yield from apb_read(r, REG_COUNTER[rng.choice(COUNTER_NAMES)])
            yield from pidle(r, 0)
            yield from pclk_wait_out_of_reset(r)
            yield from apb_read(r, REG_FUSE_EN)
            yield from pidle(r, 3)
            # wait for the sweep when the clk side was reset
            while r.m.busy or r.m.clk_in_reset:
                yield from apb_read(r, REG_STATUS)
                yield from pidle(r, 2)
            yield from apb_read(r, REG_STATUS)
            yield from apb_read(r, REG_COUNTER["GROUPS"])
            yield from pidle(r, rng.randrange(8))
        r.flags["pclk_end"] = 1
        yield from pwait_flag(r, "clk_end")
        yield from read_all_counters(r)

    return clk, pclk


# Commands held behind ones that the running sweep ignores. Each round writes
# a command, then one more after each gap of idle pclk cycles, and X, the clk
# edge that ends the running sweep, lies about lead ps after the pclk edge at
# which the first of them raises its request. Only the last command starts a
# sweep. In the last round the third command is written while the second
# one's request is still unacknowledged. alone names the STATUS bit 1 term
# that some read must see without the others.
HELD_ROUNDS = (
    # gaps    lead   alone
    ((2,),    20000, "request"),
    ((1,),    20000, "request"),
    ((0,),    20000, "held"),
    ((1, 0),  90000, "request"),
)
HELD_TERMS = {"held": (0, 1, 0), "request": (0, 0, 1)}


def check_held(r, round_index, commands, rises, first, writes, samples):
    """Timing of one held command round, from the model's handshake events."""
    gaps, _, alone = HELD_ROUNDS[round_index]
    count = len(gaps) + 2
    assert len(r.sweep_commands) == commands + count, "a held command round saw another command"
    seen = r.sweep_commands[commands:]
    end = seen[0][0] + 1 + SETS
    assert [started for _, started in seen] == [True] + [False] * len(gaps) + [True]
    assert end in r.sweep_ends
    if len(gaps) == 1:
        ignored = seen[1][0]
        assert 10 <= end - ignored <= 25, "the ignored command is seen %d cycles before X" % (
            end - ignored)
        assert r.pclk_edge_time(first + 2) < clk_edge_time(end) < r.pclk_edge_time(first + 4), \
            "X lies outside the two pclk cycles after the ignored command's transfer"
    for k, gap in enumerate(gaps):
        assert writes[k] == (writes[k - 1] if k else first) + 3 + gap

    # each held request rises 6 pclk edges after the one before it
    assert len(r.sweep_rises) == rises + count
    command_rises = r.sweep_rises[rises + 1:]
    assert command_rises[0] == first + 1
    for before, after in zip(command_rises, command_rises[1:]):
        assert after == before + 6, "a held request rises %d edges after the one before it" % (
            after - before)

    # STATUS bit 1 from the hold alone, or from the raised request alone
    assert samples[0] == writes[-1] + 4
    terms = [r.sweep_terms[j] for j in samples]
    assert HELD_TERMS[alone] in terms, "no STATUS read sees the %s term alone" % alone
    r.held_rounds[round_index].update(first=first, writes=writes, end=end,
                                      seen=[k for k, _ in seen], rises=command_rises, terms=terms)


def run_sweep(r):
    rng = r.rng
    r.held_rounds = [{} for _ in HELD_ROUNDS]

    def clk(r):
        yield from clk_start(r)
        targets = spread_targets(rng, 32)
        prog = Program(rng, targets[0], fusion=0.9, branch=0.08, taken=0.4, redirect=0.05,
                       targets=targets, sizes=(2, 3, 4, 5, 6), odd_classes=0.0)
        # fill with all kinds on
        loop = [prog.group() for _ in range(120)]
        yield from feed_groups(r, loop)
        yield from drain(r)
        yield from lookup_built(r, r.m.fill_log[-60:])
        yield from drain(r)
        for phase in range(3):
            if phase == 1:
                r.meta["forbidden_window"] = (window_start, r.k)
            r.flags["sweep%d" % phase] = 1
            # lookups in every cycle across the command; groups stream too
            while not r.flags.get("sweep%d_sent" % phase):
                yield from traffic(r, 1, groups=prog.group, lookups=LookupSource(r, hit=0.9),
                                   lk_rate=1.0)
            yield from traffic(r, 330, groups=prog.group, lookups=LookupSource(r, hit=0.9),
                               dg_rate=1.0, lk_rate=1.0)
            window_start = r.k
            yield from drain(r)
            # the same code again: no line of a disabled kind may be served
            mark = len(r.m.fill_log)
            yield from feed_groups(r, loop)
            yield from drain(r)
            yield from lookup_built(r, r.m.fill_log[mark:][:80])
            yield from drain(r)

        # held command: groups and lookups in every cycle up to X
        for round_index in range(len(HELD_ROUNDS)):
            ends = len(r.sweep_ends)
            r.flags["held%d" % round_index] = 1
            while len(r.sweep_ends) == ends:
                yield from traffic(r, 1, groups=prog.group, lookups=LookupSource(r, hit=0.9),
                                   lk_rate=1.0)

            # Lookups are kept sparse between X and the held command's sweep,
            # because they would take the arrays' port from the fills.
            mark = len(r.m.fill_log)
            while r.m.sweep_mode == SWEEP_IDLE:
                yield from traffic(r, 1, groups=prog.group, lookups=LookupSource(r, hit=0.9),
                                   lk_rate=0.25)
            window = r.m.fill_log[mark:]
            while r.m.sweep_mode != SWEEP_IDLE:
                yield from traffic(r, 1, groups=prog.group, lookups=LookupSource(r, hit=0.9),
                                   lk_rate=1.0)

            # every line filled between the two sweeps misses
            assert len(window) >= 4, "only %d lines filled between the sweeps" % len(window)
            assert not any(way for ways in r.m.tags for way in ways)
            swept = r.k
            hits = r.m.counters[HITS]
            yield from lookup_list(r, [line.lookup_addr() for line in window], gap=0.2)
            yield from drain(r)
            assert r.m.counters[HITS] == hits, "a line filled before the held command's sweep hits"
            r.held_rounds[round_index].update(filled=len(window), swept=swept, looked_up=r.k)
        r.flags["clk_end"] = 1
        yield from idle(r, 40)

    def pclk(r):
        yield from pclk_start(r)
        for phase, value in enumerate((0x1E, 0x1D, 0x07)):
            yield from pwait_flag(r, "sweep%d" % phase)
            yield from apb_write(r, REG_FUSE_EN, value)
            yield from pidle(r, rng.randrange(3))
            yield from apb_write(r, REG_CTRL, 1)
            r.flags["sweep%d_sent" % phase] = 1
            if phase == 1:
                # a second command during the sweep is ignored
                yield from pidle(r, 5)
                yield from apb_write(r, REG_CTRL, 1)
            for _ in range(14):
                yield from apb_read(r, REG_STATUS)

        # held command: an earlier command starts the sweep that ends at X
        for round_index, (gaps, lead, _) in enumerate(HELD_ROUNDS):
            yield from pwait_flag(r, "held%d" % round_index)
            commands, rises = len(r.sweep_commands), len(r.sweep_rises)
            yield from apb_write(r, REG_CTRL, 1)
            while len(r.sweep_commands) == commands:
                yield from apb_read(r, REG_STATUS)
            end = r.sweep_commands[commands][0] + 1 + SETS
            first = round((clk_edge_time(end) - lead - r.pclk_first) / PCLK_PERIOD) - 1
            while r.j + 3 <= first:
                yield from apb_read(r, REG_STATUS)
            yield from pidle(r, first - r.j)

            # commands that the running sweep ignores, then the held one
            yield from apb_write(r, REG_CTRL, 1)
            writes = []
            for gap in gaps:
                yield from pidle(r, gap)
                writes.append(r.j)
                yield from apb_write(r, REG_CTRL, 1)

            # STATUS back to back until the held command's sweep has ended
            samples = []
            while r.m.busy or r.m.busy_sync[1] or r.m.sweep_held or r.m.sweep_request:
                samples.append(r.j + 1)
                yield from apb_read(r, REG_STATUS)
            yield from apb_read(r, REG_STATUS)
            check_held(r, round_index, commands, rises, first, writes, samples)
        yield from pwait_flag(r, "clk_end")
        yield from read_all_counters(r)

    return clk, pclk


# ============================================================================
# Replacement faults
# ============================================================================

# A fault of one set's touch logic, as a mutant of the RTL would make it: a
# tree bit that a hit or a fill leaves alone ("off"), that every touch
# writes instead of only touches of its half ("any"), or that takes a
# constant.
TOUCH_BITS = {"root": 0, "low": 1, "high": 2}
TOUCH_FAULTS = [(event, bit, kind) for event in ("hit", "fill") for bit in TOUCH_BITS
                for kind in ("off", "any", "val0", "val1") if not (bit == "root" and kind == "any")]


def touch(state, way, event, fault):
    good = plru_touch(state, way)
    if fault is None or fault[0] != event:
        return good
    _, bit, kind = fault
    index = TOUCH_BITS[bit]
    written = bit == "root" or (bit == "low") == (way < 2)
    old = state >> index & 1
    if kind == "off":
        value = old
    elif kind == "any":
        value = 0 if way & 1 else 1
    else:
        value = (1 if kind == "val1" else 0) if written else old
    return good & ~(1 << index) | value << index


class SetMachine:
    """Replacement state and contents of one set, with or without a fault.
    It counts as detected once a lookup would give another result."""

    def __init__(self, fault=None):
        self.fault = fault
        self.state = 0
        self.ways = [None] * 4
        self.detected = False
        self.evicted = None

    def copy(self):
        m = SetMachine(self.fault)
        m.state, m.ways, m.detected, m.evicted = self.state, list(self.ways), self.detected, self.evicted
        return m

    def lookup(self, addr, hit):
        way = self.ways.index(addr) if addr in self.ways else None
        if (way is not None) != hit:
            self.detected = True
        elif way is not None:
            self.state = touch(self.state, way, "hit", self.fault)
        return way

    def fill(self, addr):
        victim = plru_victim(self.state)
        evicted = self.ways[victim]
        self.ways[victim] = addr
        self.state = touch(self.state, victim, "fill", self.fault)
        return evicted


def touch_plan(rng, lookahead=3):
    """Steps after four fills of an empty set that show every fault of
    TOUCH_FAULTS: a way number is a hit on that way, "fill" a fill, and
    "probe" a lookup of the line that the fill before it evicted. Each
    choice looks a few steps ahead for the most faults seen per array
    access. A random start of up to three hits and fills, and rng breaking
    ties, make the plans differ between sets."""
    steps = [0, 1, 2, 3, "fill", ("fill", "probe")]
    good = SetMachine()
    faulty = [SetMachine(f) for f in TOUCH_FAULTS]
    serial = [0]

    def apply(good, faulty, step):
        if step == "fill":
            serial[0] += 1
            good.evicted = good.fill(serial[0])
            for m in faulty:
                m.fill(serial[0])
        elif step == "probe":
            for m in faulty:
                m.lookup(good.evicted, False)
        else:
            addr = good.ways[step]
            good.lookup(addr, True)
            for m in faulty:
                m.lookup(addr, True)

    for _ in range(4):
        apply(good, faulty, "fill")
    plan = [rng.choice((0, 1, 2, 3, "fill")) for _ in range(rng.randrange(4))]
    for step in plan:
        apply(good, faulty, step)
    while not all(m.detected for m in faulty):
        left = sum(not m.detected for m in faulty)
        best = None
        for length in range(1, lookahead + 1):
            for choice in itertools.product(steps, repeat=length):
                choice = [a for step in choice for a in (step if isinstance(step, tuple) else (step,))]
                g = good.copy()
                f = [m.copy() for m in faulty]
                for step in choice:
                    apply(g, f, step)
                seen = left - sum(not m.detected for m in f)
                key = (seen / len(choice), rng.random())
                if seen and (best is None or key > best[0]):
                    best = (key, choice)
        # no short step shows a fault from this state, so move it at random
        choice = best[1] if best else [rng.choice((0, 1, 2, 3, "fill"))]
        for step in choice:
            apply(good, faulty, step)
        plan += choice
        assert len(plan) < 60, "the replacement faults are not all shown"
    return plan, good.state


def run_replacement(r):
    """Every touch of every set, by hits and fills, each seen in a victim.
    Each set follows one of several plans from touch_plan, so that a fault
    of one set's touch logic changes a lookup result, and so that the sets
    hit different ways at one time."""
    rng = r.rng
    sets = list(range(256))
    plans = sorted((touch_plan(rng) for _ in range(20)), key=lambda plan: len(plan[0]))[:8]
    chosen = {s: plans[rng.randrange(len(plans))] for s in sets}

    def clk(r):
        yield from clk_start(r)
        prog = Program(rng, 0, fusion=0.5, branch=0.0, sizes=(1, 2, 3, 4))
        serial = [0]

        def group_for(set_index):
            serial[0] += 1
            tag = (0x2468ACE + serial[0] * 7919) & 0x3FFFFFFFF
            prog.pc = tag << 14 | set_index << 6 | rng.choice((0, 4, 12, 20))
            return prog.group()

        # four fills per set
        yield from feed_groups(r, [group_for(s) for _ in range(4) for s in sets])
        yield from drain(r)

        # one step of every set's plan at a time
        evicted = {}
        for index in range(max(len(plan) for plan, _ in plans)):
            lookups, groups = [], []
            order = list(sets)
            rng.shuffle(order)
            for s in order:
                plan = chosen[s][0]
                if index >= len(plan):
                    continue
                step = plan[index]
                if step == "fill":
                    evicted[s] = r.m.tags[s][plru_victim(r.m.plru[s])]
                    groups.append(group_for(s))
                elif step == "probe":
                    lookups.append(evicted[s].lookup_addr())
                else:
                    lookups.append(r.m.tags[s][step].lookup_addr())
            yield from lookup_list(r, lookups)
            yield from feed_groups(r, groups)
            yield from drain(r)
        assert all(r.m.plru[s] == chosen[s][1] for s in sets), "a set left its touch plan"

        # a share of the sets read back whole
        addresses = [t.lookup_addr() for s in sets[::8] for t in r.m.tags[s]]
        rng.shuffle(addresses)
        yield from lookup_list(r, addresses)
        r.flags["clk_end"] = 1
        yield from drain(r, 20)

    def pclk(r):
        yield from pclk_start(r)
        while not r.flags.get("clk_end"):
            yield from apb_random_reads(r, 1, gap=20)
        yield from read_all_counters(r)

    return clk, pclk


def run_apb(r):
    rng = r.rng

    def clk(r):
        yield from clk_start(r)
        prog = workload_program(rng)
        while not r.flags.get("pclk_end"):
            yield from traffic(r, 50, groups=prog.group, lookups=LookupSource(r), dg_rate=0.7,
                               lk_rate=0.7)
        r.flags["clk_end"] = 1
        yield from drain(r, 20)

    def pclk(r):
        yield from pclk_start(r)
        registers = [REG_ID, REG_FUSE_EN, REG_CTRL, REG_STATUS] + list(REG_COUNTER.values())
        for addr in registers:
            yield from apb_read(r, addr)
        # writes to every register, including read-only ones
        for addr in registers:
            if addr == REG_CTRL:
                yield from apb_write(r, addr, 0xFFFFFFFE)
            else:
                yield from apb_write(r, addr, rng.getrandbits(32))
            for a2 in (REG_ID, REG_FUSE_EN, REG_CTRL, addr):
                yield from apb_read(r, a2)
        # unmapped and byte-offset addresses
        for addr in (0x030, 0x034, 0x03C, 0x100, 0x7FC, 0xFFC, 0x800, 0x031):
            yield from apb_read(r, addr)
            yield from apb_write(r, addr, rng.getrandbits(32))
        for addr in registers:
            yield from apb_read(r, addr | rng.randrange(1, 4))
        yield from apb_write(r, REG_FUSE_EN | 3, 0xFFFFFFE5)
        yield from apb_read(r, REG_FUSE_EN)
        # back-to-back counter reads while counting
        for _ in range(40):
            yield from apb_read(r, REG_COUNTER[rng.choice(COUNTER_NAMES)] | rng.randrange(4))
        yield from apb_random_reads(r, 30, gap=1)
        yield from apb_write(r, REG_FUSE_EN, 0x1F)
        r.flags["pclk_end"] = 1
        yield from pwait_flag(r, "clk_end")
        yield from read_all_counters(r)

    return clk, pclk


def run_random(r):
    rng = r.rng

    def clk(r):
        yield from clk_start(r)
        for block in range(12):
            targets = spread_targets(rng, rng.choice((4, 16, 64)))
            prog = Program(rng, targets[0], fusion=rng.random(), branch=rng.random() * 0.3,
                           taken=rng.random(), redirect=rng.random() * 0.1, targets=targets,
                           near_miss=rng.random() * 0.4)
            choice = rng.randrange(5)
            if choice == 0 and block > 2:
                clk_reset(r, 32 + rng.randrange(20))
            yield from traffic(r, rng.randrange(150, 450), groups=prog.group,
                               lookups=LookupSource(r, hit=rng.random()),
                               dg_rate=rng.random(), lk_rate=rng.random())
            if choice == 1:
                yield from drain(r)
        r.flags["clk_end"] = 1
        yield from drain(r, 20)

    def pclk(r):
        yield from pclk_start(r)
        while not r.flags.get("clk_end"):
            x = rng.random()
            if x < 0.15:
                yield from apb_write(r, REG_FUSE_EN, rng.getrandbits(5))
            elif x < 0.17:
                yield from apb_write(r, REG_CTRL, 1)
                yield from apb_write(r, REG_CTRL, 1)
            elif x < 0.19 and r.j > 20:
                presetn_pulse(r, 4 + rng.randrange(3), r.j + 1 + rng.randrange(3))
                yield from apb_read(r, REG_COUNTER["OPS"])
                yield from pidle(r, 0)
                yield from pclk_wait_out_of_reset(r)
                yield from pidle(r, 4)
            else:
                yield from apb_random_reads(r, 1, gap=4)
        yield from read_all_counters(r)

    return clk, pclk


RUNS = {
    "fusion": (run_fusion, 11),
    "branches": (run_branches, 12),
    "workload": (run_workload, 13),
    "fullqueue": (run_fullqueue, 14),
    "reset_clk": (run_reset_clk, 15),
    "reset_apb": (run_reset_apb, 16),
    "reset_min": (run_reset_min, 17),
    "sweep": (run_sweep, 18),
    "apb": (run_apb, 19),
    "replacement": (run_replacement, 20),
    "random_s1": (run_random, 1),
    "random_s2": (run_random, 2),
}


# ============================================================================
# Vector files
# ============================================================================

class Table:
    def __init__(self, zero):
        self.index = {zero: 0}
        self.rows = [zero]

    def get(self, key):
        if key not in self.index:
            self.index[key] = len(self.rows)
            self.rows.append(key)
        return self.index[key]


def write_hex(path, rows, digits, what):
    with open(path, "w") as f:
        f.write("// %s, generated by model/gen_cases.py\n" % what)
        for value in rows:
            f.write("%0*x\n" % (digits, value))


def write_run(r, outdir):
    os.makedirs(outdir, exist_ok=True)
    groups = Table((0, 0, 0))
    lines = Table((0, 0, 0, 0, 0))
    hints = Table((0, 0))
    clk_stim, clk_exp = [], []
    for inputs, out, check in r.clk_rows:
        g = inputs.group
        gi = groups.get((g.uop_bits(), g.slot_valid, g.addr) if g is not None else (0, 0, 0))
        clk_stim.append(inputs.rst_n | inputs.dg_valid << 1 | inputs.lk_valid << 2 | gi << 3
                        | (inputs.lk_addr & MASK48) << 19)
        li = lines.get(out["line"].key()) if out["line"] is not None else 0
        hi = hints.get((out["hint_block"], out["hint_bits"])) if out["hint_valid"] else 0
        clk_exp.append(int(check) | out["ready"] << 1 | out["ready"] << 2 | out["hint_valid"] << 3
                       | out["ln_valid"] << 4 | out["ln_hit"] << 5 | li << 6 | hi << 22)
    assert len(groups.rows) < 1 << 16 and len(lines.rows) < 1 << 16 and len(hints.rows) < 1 << 16
    pclk_stim, pclk_exp = [], []
    for inputs, out, check in r.pclk_rows:
        capture = getattr(inputs, "capture", 0)
        pclk_stim.append(inputs.presetn | inputs.psel << 1 | inputs.penable << 2
                         | inputs.pwrite << 3 | (inputs.paddr & 0xFFF) << 4
                         | (inputs.pwdata & 0xFFFFFFFF) << 16 | capture << 48)
        pclk_exp.append(int(check) | out["pready"] << 1 | out["pslverr"] << 2 | out["prdata"] << 3)

    group_rows = [uops | sv << 384 | addr << 390 for uops, sv, addr in groups.rows]
    line_rows = [bits | length << 384 | sv << 387 | entry << 393 | exit_ << 399
                 for bits, length, sv, entry, exit_ in lines.rows]
    hint_rows = [block | bits << 42 for block, bits in hints.rows]

    meta = [0] * 32
    meta[0] = FORMAT_ID
    meta[1] = len(clk_stim)
    meta[2] = len(pclk_stim)
    meta[3] = CLK_PERIOD
    meta[4] = r.pclk_first
    meta[5] = CLK_HIGH
    meta[6], meta[7] = r.meta.get("group_window", (0, 0))
    meta[8], meta[9] = r.meta.get("line_window", (0, 0))
    meta[10], meta[11] = r.meta.get("balance_window", (0, 0))
    meta[12] = r.meta.get("check", CHECK_NONE)
    meta[13] = r.meta.get("branchy_ops_on", 0)
    meta[14] = r.meta.get("branchy_ops_off", 0)
    meta[15] = len(group_rows)
    meta[16] = len(line_rows)
    meta[17] = len(hint_rows)
    meta[18] = CLK_DRIVE
    meta[19] = PCLK_DRIVE
    # compare-branch units must not be served in this window
    meta[20], meta[21] = r.meta.get("forbidden_window", (0, 0))
    write_hex(os.path.join(outdir, "meta.hex"), meta, 16, "run parameters")
    write_hex(os.path.join(outdir, "clk_stim.hex"), clk_stim, 17, "clk inputs per cycle")
    write_hex(os.path.join(outdir, "clk_expect.hex"), clk_exp, 10, "clk outputs per cycle")
    write_hex(os.path.join(outdir, "groups.hex"), group_rows, 110, "decode groups")
    write_hex(os.path.join(outdir, "lines.hex"), line_rows, 102, "line results")
    write_hex(os.path.join(outdir, "hints.hex"), hint_rows, 27, "fusion hints")
    write_hex(os.path.join(outdir, "pclk_stim.hex"), pclk_stim, 13, "pclk inputs per cycle")
    write_hex(os.path.join(outdir, "pclk_expect.hex"), pclk_exp, 9, "pclk outputs per cycle")


def generate(name, outdir):
    build, seed = RUNS[name]
    rng = random.Random(seed * 7919)
    pclk_first = PCLK_PERIOD - CLK_PERIOD + CLK_LOW + EDGE_MARGIN + rng.randrange(20)
    r = Runner(name, seed, pclk_first)
    start_reset(r)
    clk, pclk = build(r)

    def clk_main(r):
        yield from clk(r)

    def pclk_main(r):
        yield from pclk(r)
        while not r.clk_done:
            r.pin.psel = 0
            r.pin.penable = 0
            yield

    r.run(clk_main(r), pclk_main(r))
    write_run(r, os.path.join(outdir, name))
    counters = r.m.counters
    return r, counters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--stats", action="store_true")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    for name in names:
        r, counters = generate(name, args.out)
        print("%-10s clk %5d pclk %4d  %s" % (
            name, r.k, r.j, " ".join("%s=%d" % (n, c) for n, c in zip(COUNTER_NAMES, counters))))
        if args.stats:
            for key in sorted(r.m.stats):
                print("    %-34s %6d" % (key, r.m.stats[key]))
            for round_index, held in enumerate(getattr(r, "held_rounds", [])):
                print("    held command round %d: %s" % (
                    round_index, " ".join("%s=%s" % item for item in sorted(held.items()))))


if __name__ == "__main__":
    main()
