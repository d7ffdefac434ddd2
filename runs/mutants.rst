.. ============================================================================
.. mutants.rst    mutant draws, their survivors and the replacement run
.. ============================================================================

==================
Mutant survivors
==================

1. Runs
=======

The mutant check was run on three draws of the RTL with a window depth of
W = 8, each from the project's root:

.. code-block:: sh

   signoff run signoff/ucf.toml --only mutants
   signoff run signoff/ucf.toml --only mutants --seed 1
   signoff run signoff/ucf.toml --only mutants --seed 2

The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic.
Every draw passed them before the change below, but five of its seven
survivors sat in the touch logic of the replacement state, one set at a time.
The table gives the caught counts before and after the replacement run was
rewritten.

======  ===============  ===============  ===============  ===============
Seed    All, before      Control, before  All, after       Control, after
======  ===============  ===============  ===============  ===============
0       28 of 30         18 of 20         29 of 30         20 of 20
1       30 of 30         19 of 20         30 of 30         20 of 20
2       29 of 30         19 of 20         30 of 30         20 of 20
======  ===============  ===============  ===============  ===============

2. Replacement survivors
========================

The survivors before the change, all in ``ucf_replace`` and each for one
unrolled set, were these:

.. code-block:: text

   survivor 105 (control): rtl/ucf_replace.sv:46: 'hit_valid && hit_set == 8'(set)'
       stuck at 0 as the condition of 'if (...)', in the logic of u_replace.root_hit
   survivor 19 (all): rtl/ucf_replace.sv:49: '~hit_way[0]' stuck at 0, in the logic
       of u_replace.high_hit
   survivor 97 (control): rtl/ucf_replace.sv:49: u_lookup.hit_way[1] stuck at 0 as
       the condition of 'high_hit[set] = ~hit_way[0];', in the logic of u_replace.low_hit
   survivor 111 (control, seed 1): the same as 97 in another set
   survivor 95 (control, seed 2): the condition of line 46 stuck at 0, in the logic
       of u_replace.high_hit

The old replacement run gave each set two random hits and a fill per round.
A hit whose touch leaves a tree bit unchanged, or a fill whose victim does not
read the bit that a mutant spoils, shows nothing, so a mutant in one set of
256 was caught only by chance. The run now gives every set a planned sequence.
The generator runs a copy of one set's replacement logic under each of 22
faults: for a hit and for a fill, each of b0, b1 and b2 left unchanged,
written by a touch of the other half, or set to 0 or to 1. After four fills of
an empty set it chooses hits on given ways, fills, and lookups of the line
that a fill evicted, looking three steps ahead for the most faults seen per
array access, until every fault has changed a lookup result. The eight
shortest of twenty such plans, each from a random start of up to three steps,
are dealt out to the 256 sets,
and the sets take one step each at a time, in shuffled order. A single plan
for all sets was tried first: it caught the five survivors but let a new one
through (line 46 inverted in the logic of ``high_hit``), because the same hit
in every other set wrote the faulty set's bit to the expected value.

The next table compares the two versions of the run.

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
clk cycles                 7,443        6,957
Fills                      2,816        2,890
Lookups                    3,584        2,921
Replacement mutants seen   by chance    all 22 per set
=========================  ===========  ===========

All twelve runs take 3.8 s of simulation together, and the vectors take
5.3 MB. The run is bounded by the drift of ``pclk`` against ``clk`` in the
generator, which allows about 7,800 clk cycles per run.

3. Fill pipeline gate check
===========================

The mutant check was run again on seed 0 after the window depth was set to
W = 10, from the project's root:

.. code-block:: sh

   signoff run signoff/ucf.toml --only mutants -j 3

It passed in 248 s with 29 of 30 mutants caught over all modules and 20 of 20
in control logic. Two mutants were proved equivalent and one was set aside by
rule. Mutant 14 is the one survivor:

.. code-block:: text

   note: survivor 14 (all): rtl/ucf_fill_path.sv:109: u_fill_path.busy stuck at 1

The busy flag only enables the clock gates of F1 and of the fill pipeline.
Held at 1, the window and the packer clock in empty groups, which cut no line
and end no block, so no port changes and the proof did not finish within its
time. The mutant costs idle power alone. The sign-off mutant check still lists
mutant 14 as a survivor, because its testbench may not reach inside the design
and the mutant shows at no port.

The own check ``make gate-idle`` covers it instead. It holds the fill gates
to the rule of the Boerne-UCF design specification, section 7, that both gates
are off from cycle a+6 after the last group accepted at edge a, in every cycle
with ``dg_ready`` high. Verilator builds the unchanged testbench with the RTL
of ``design.json`` and ``tests/gate_idle/ucf_gate_idle.sv``, whose probe is
bound into every clock gate cell and finds the F1 gate and the fill pipeline
gate by instance name. The check samples both enables at the testbench's
sample point in all twelve runs. It fails when the rule is broken in any run,
when the probe does not find exactly one of each gate, or when a run does not
finish with ``BENCH PASS``.

On the current RTL all twelve runs pass, with 16,342 idle cycles checked
together. ``make gate-idle-case`` applies ``tests/cases/fill_busy_stuck.patch``
(``busy`` tied to 1) to a copy of the RTL, runs the same check, and requires
it to fail. All twelve runs fail there, and the branches run printed these
lines:

.. code-block:: text

   FAIL  test=branches: 2760 violations of the idle rule, the first being
           clk cycle 330 F1 gate enable is 1 after 6 cycles with no group accepted
   ...
   GATE IDLE FAIL

With the limit set to four cycles instead of five, eleven of the twelve runs
fail on the current RTL, so the five cycles are exact. Each of the two targets
takes about 15 s on three cores, most of it the Verilator build. Both are part
of ``make test`` and of the own checks of ``make signoff``.

The table gives the counts of the sign-off draws on the RTL at W = 10
(commit e194b4d; the RTL has not changed since). Seeds 1 and 2 were run
again at W = 10 from the project's root, each with its own output folder
and three cores:

.. code-block:: sh

   signoff run signoff/ucf.toml --only mutants --seed 1 -j 3 --out build/signoff/mut_s1
   signoff run signoff/ucf.toml --only mutants --seed 2 -j 3 --out build/signoff/mut_s2

Both passed, in 287 s and 290 s. Over all modules, seed 1 proved one
mutant equivalent and set one aside by rule, and seed 2 proved two
equivalent and set one aside; in control logic each proved one equivalent.
The same two draws were run again in the release run R4's checkout (commit
cbe34a9, RTL unchanged), with output folders of their own beside R4's
detailed route, and passed in 307 s and 315 s with the counts of the table
(seed 1: 30 of 30; seed 2: 29 of 30, survivor 8). Each set 17 mutants aside
by rule and drew others in their place.

======  ===========  ===========  ===========  ==========================================
Seed    Depth        All          Control      Survivors
======  ===========  ===========  ===========  ==========================================
0       W = 10       29 of 30     20 of 20     mutant 14, which fails the gate idle check
1       W = 10       30 of 30     20 of 20     none
2       W = 10       29 of 30     20 of 20     mutant 8 (section 4)
======  ===========  ===========  ===========  ==========================================

4. Remaining survivors
======================

Seed 2, mutant 8, ``rtl/ucf.sv:245``: ``reset_late`` inverted in the enable of
the lookup clock gate. In reset the lookup registers then take a clock only
while a lookup is in flight. From any state that a test reaches, and from the
all-ones start of the mutant runs, the line register is already zero when no
lookup is in flight, so nothing is left to clear. It would matter only for a
power-up state with the lookup valids at 0 and other bits set, which no bench
run can produce. The four-state reset simulation (Icarus) does not show it
either, because an unknown gated clock still gives a rising edge there. Of the
two runs of this draw on W = 8 after the replacement change, the first set
this mutant aside by rule and the second left it a survivor, as did the run
at W = 10.

Two own checks now catch it. The gate check holds every clock gate on while
its domain is in reset (Boerne-UCF design specification, sections 6 and 7),
in every bench run of ``make gate-idle`` and in the random-start reset runs
of ``make reset-random``, which start every flop and macro word at a random
value (reset_clk, reset_apb and reset_min, seeds 1 to 3). With the mutant applied
as ``tests/cases/reset_late_inverted.patch``, ``make reset-random-case``
sees all nine random-start runs fail (release run R1, commit 4769115, RTL
e194b4d)::

   FAIL  test=reset_clk,start_seed=1: 186 violations of the reset rule, the first being
           clk cycle 3 ucf_tb.dut.u_lookup_gate.u_gate enable is 0 with clk in reset

The bench's own output checks rarely see it: in 200 random starts of
reset_min with the mutant on RTL e194b4d, run once by hand at commit
a8bf427 and not committed, three
(seeds 83, 93 and 108) failed, on ``ln_uops`` or ``ln_hit`` in cycle 4,
where the lookup valids and the synchronizer's last stage started at 0 and
the line register kept its random start. The sign-off mutant check runs the
bench from its fixed start, so it still lists mutant 8 as a survivor.

5. Not checked
==============

Mutants that stick a set's hit condition at 1, or invert it, are outside the
planned fault list, since they act through hits on other sets. The mixed
plans caught every such mutant in the three draws, but they are covered by
the spread of ways and timing across sets and not by the plan itself.

The fill gate idle check runs on the RTL only. No gate netlist was run with
it.
