.. ============================================================================
.. README.rst    table of flow runs of the ucf block
.. ============================================================================

==========
Flow runs
==========

Each row is one run of the flow, named by its build folder at the time. The
timing is func mode at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup
uncertainty, scan flops and clock gates, and ideal clocks before the clock
tree. Area is the standard-cell design area that OpenROAD reports, macros
included. A dash means that the run did not reach the stage that gives the
figure. The records beside this file explain the runs that decided something.

=====  ==========  ==========  ========  ==========  =====  ========  =====  ==========  =============
Run    RTL         Stage       WNS (ps)  TNS (ns)    Hold   Overflow  DRC    Area (um2)  Record
=====  ==========  ==========  ========  ==========  =====  ========  =====  ==========  =============
P1     c631a5c     placement   -276.8    -10.0       -      -         -      28,694      placement.rst
P2     c631a5c     placement   +7.4      0.0         -      -         -      28,889      placement.rst
P3     101d7d4     placement   +24.1     0.0         -      -         -      28,420      placement.rst
P4     bf7ff08     gl. route   +0.9      0.0         -65.0  0         -      29,242      clock_tree.rst
P5     44331bb     placement   +37.6     0.0         -      -         -      28,420      placement.rst
P5     44331bb     gl. route   +5.5      0.0         +14.8  0         -      29,624      clock_tree.rst
P5     44331bb     GDS         -8.1      -0.058      -31.9  0         0      29,624      first_pass.rst
P6     44331bb     gl. route   +8.0      0.0         +13.9  0         -      -           second_pass.rst
P6     44331bb     GDS         +20.6     0.0         -0.7   0         0      29,553      second_pass.rst
P7     44331bb     gl. route   +2.0      0.0         +13.4  0         -      -           second_pass.rst
P7     44331bb     GDS         +5.3      0.0         met    0         0      29,580      second_pass.rst
P8     e194b4d     placement   +76.8     0.0         -      -         -      28,629      trial_synthesis.rst
P8     e194b4d     gl. route   +42.5     0.0         +12.3  0         -      -           closure.rst
P9     e194b4d     placement   +76.8     0.0         -      -         -      28,629      closure.rst
P9     e194b4d     gl. route   +42.5     0.0         +12.3  0         -      29,833      closure.rst
P9     e194b4d     GDS         +49.6     0.0         -2.5   0         0      29,835      closure.rst
P10    e194b4d     placement   +76.8     0.0         -      -         -      28,629      closure.rst
P10    e194b4d     gl. route   +23.5     0.0         +3.4   0         -      29,824      closure.rst
P10    e194b4d     GDS         +53.7     0.0         +0.8   0         0      29,855      closure.rst
R1     e194b4d     placement   +76.8     0.0         -      -         -      28,629      release.rst
R1     e194b4d     gl. route   +23.5     0.0         +3.4   0         -      29,824      release.rst
R1     e194b4d     GDS         +53.7     0.0         +5.3   0         0      29,856      release.rst
T1     e194b4d     gl. route   +21.9     0.0         +10.0  0         -      29,434      release_1_1.rst
T1     e194b4d     GDS         +12.3     0.0         +5.8   0         0      29,436      release_1_1.rst
T2     e194b4d     fill        +51.8     0.0         +0.6   0         -      -           release_1_1.rst
R2     e194b4d     placement   +76.8     0.0         -      -         -      28,629      release_1_1.rst
R2     e194b4d     gl. route   +21.9     0.0         +10.0  0         -      29,434      release_1_1.rst
R2     e194b4d     GDS         +12.3     0.0         +5.8   0         0      29,436      release_1_1.rst
R3     e194b4d     placement   +76.8     0.0         -      -         -      28,629      release_1_1.rst
R3     e194b4d     gl. route   +21.9     0.0         +10.0  0         -      29,434      release_1_1.rst
R3     e194b4d     GDS         +12.3     0.0         +5.8   0         0      29,436      release_1_1.rst
T3     e194b4d     GDS         +51.8     0.0         +5.0   0         0      29,450      trial_t3.rst
R4     e194b4d     placement   +76.8     0.0         -      -         -      28,629      release_1_2.rst
R4     e194b4d     gl. route   +20.4     0.0         +10.1  0         -      29,448      release_1_2.rst
R4     e194b4d     GDS         +51.8     0.0         +5.0   0         0      29,450      release_1_2.rst
T5     e194b4d     placement   +76.7     0.0         -      -         -      28,785      trial_t5.rst
T5     e194b4d     gl. route   +39.1     0.0         +10.0  0         -      29,571      trial_t5.rst
T5     e194b4d     det. route  +63.4     0.0         -3.8   0         0      -           trial_t5.rst
T7     e194b4d     gl. route   +32.9     0.0         +10.1  0         -      29,560      trial_t7.rst
T7     e194b4d     det. route  +34.9     0.0         +3.3   0         0      -           trial_t7.rst
T7     e194b4d     GDS         +60.1     0.0         +6.2   0         0      29,609      trial_t7.rst
T8     e194b4d     gl. route   +46.5     0.0         +10.0  0         -      29,575      trial_t7.rst
T8     e194b4d     det. route  +41.7     0.0         -7.7   0         0      -           trial_t7.rst
T8     e194b4d     GDS         +56.9     0.0         +5.4   0         0      29,577      trial_t8.rst
T9     e194b4d     det. route  +41.7     0.0         -7.7   0         0      -           trial_t8.rst
R5     69fc47e     placement   +58.8     0.0         -      -         -      28,751      run_r5.rst
R5     69fc47e     gl. route   +9.9      0.0         +10.1  0         -      29,738      run_r5.rst
R5     69fc47e     det. route  -18.2     -0.076      +2.6   0         0      -           run_r5.rst
R6     69fc47e     gl. route   +8.9      0.0         +10.1  0         -      29,648      run_r5.rst
R6     69fc47e     det. route  +1.7      0.0         -3.6   0         0      -           release_1_3.rst
R7     69fc47e     GDS         +22.0     0.0         +4.2   0         0      -           release_1_3.rst
R8     69fc47e     gl. route   +10.2     0.0         +10.0  0         -      -           release_1_3.rst
R8     69fc47e     det. route  +15.1     0.0         +1.1   0         0      -           release_1_3.rst
R8     69fc47e     GDS         +39.8     0.0         +2.8   0         0      -           release_1_3.rst
E5     69fc47e     GDS         +43.0     0.0         +2.8   0         0      -           release_1_3.rst
R9     69fc47e     gl. route   +10.2     0.0         +10.0  0         -      -           release_1_4.rst
R9     69fc47e     det. route  +15.1     0.0         +1.1   0         0      -           release_1_4.rst
R9     69fc47e     GDS         +56.6     0.0         +3.4   0         0      -           release_1_4.rst
=====  ==========  ==========  ========  ==========  =====  ========  =====  ==========  =============

P1 and P2 were made at W = 12, P3 to P7 at W = 8 and P8 to P10 at W = 10
(trial synthesis record). P10 is the closing run, ``make signoff`` from a
clean checkout with an empty build folder, with the clock tree and ECO of
flow commit 3189703; its placement is byte for byte P9's
(``runs/closure.rst``). P8 took the W = 10 trial placement through the
clock tree and global route with the flow of commit 24af731 and was stopped
in detailed routing, since P9 gave the same figures. P9 was the closing run
before it, also from a clean checkout. P8 ran the flow of commit e194b4d, and its record also
gives the placements at W = 8 and W = 12 made with the same flow.
P5's clock tree and global route ran with the flow of commit a774bff, P6's
stages with that of commit f60b9b1; its placement, rebuilt over the new
grid, equals P5's.
Hold is not judged before the clock tree, and overflow and DRC only exist
after routing. P5's GDS row gives the sign-off command's figures on the
extracted layout (run S3, ``runs/signoff.csv``), with hold at FF, and its
DRC count is the deck's on 116 of 578 windows plus the router's check;
P6's GDS row likewise, from run S4, with func hold at FF (shift hold at FF
was -14.7 ps); P7's from run S5 (shift hold at SS was -10.0 ps) with the
flow of commit 49cf67a; P9's from run S6 with the flow of commit 4a0257b,
hold at FF in func and shift, and the deck's 258 rules on 116 of the die's
578 windows;
P10's from run S7 with the flow of commit 3189703, hold at FF in func and
shift. P10's global-route hold is the flow's FF figure.
R1 is the release run of release 1.0, ``make signoff`` from a clean
checkout of commit 4769115 with the flow of commit 735a3d1; its databases up
to detailed routing are byte for byte P10's, and its GDS row gives the
release sign-off run S8 (``runs/release.rst``).
T1 and T2 are trials of release 1.1 on R1's placement, each in a build folder
of its own: T1 with the tree-order scan chains of flow commit 877f2a7, T2
with the scan link buffers of ``runs/trials/scan_link_buffers.patch`` on
top. Their last rows give the flow's own figures on the final database;
T1's GDS was also signed off by run S11, while T2 was not streamed or
signed off. R2 is the release run
of release 1.1, ``make signoff`` from a clean checkout of commit aa727b6
with the flow of commit 877f2a7; its placement is R1's and its databases
from the clock tree on are T1's, byte for byte, and its GDS row gives the
release sign-off run S12 (``runs/release_1_1.rst``).
R3 is the release run of release 1.1, ``make signoff`` from a clean
checkout of commit b30e1be with the flow of commit 877f2a7; its databases
are R2's byte for byte, and its GDS row gives its sign-off step S15.
T3 took T2's routed database through the ECO of flow commit 692543b (T2's
scan link buffers and a settle session after the repair), fill, views and
sign-off run S14, in a build folder of its own; its GDS row gives S14
(``runs/trial_t3.rst``). R4 is the release run of release 1.2, ``make
signoff`` from a clean checkout of commit cbe34a9 with the flow of commit
dd5d957; its databases are T3's byte for byte, its gl. route row gives the
flow's figures with hold at FF, and its GDS row gives its sign-off step
S17.
T5 is the first layout with spare cells, flow commit 4fb376b, built in a
clean checkout from a copy of R4's build folder, whose databases up to the
placement repair it shares; its det. route row gives the ECO's first
extraction of the routed database with hold at FF, and it was stopped in
the ECO (``runs/trial_t5.rst``).
T7 and T8 are candidates of release 1.3 with the tree changes of flow
commits 449a144 and 4b06d4f, built from a copy of T5's build folder up to
detailed placement; their det. route rows give the ECO's first extraction
with hold at FF, and T7's GDS row its sign-off run S19. T8 was stopped in
its ECO twice; the second time its repair session could not route its
repairs. With the repair session's route of flow commit 2d5c9ae it reached
its final layout, and its GDS row gives its sign-off run S22
(``runs/trial_t8.rst``). T9 is the flow of commit 6022491 from an
empty build folder in a clean checkout; its databases up to detailed
routing are T8's byte for byte, its det. route row is T8's, and it was
stopped in its ECO.
R5 is the first layout of the held sweep command (RTL 69fc47e), flow
commit 2515932 from an empty build folder, whose stages before the spare
cells ran at 69fc47e with the same flow files; its det. route row gives the
ECO's first extraction with hold at FF, and it was stopped in its ECO once
its clock tree stage had shown branches 410.5 ps late (``runs/run_r5.rst``).
R6 is the tree stage of flow commit 617f3b8 and what follows it, on a copy
of R5's databases up to detailed placement (``runs/run_r5.rst``, section 3).
Its det. route row gives the ECO's first extraction with hold at FF. R7
is R6's repaired database taken on by the settle session of flow commit
76c7acd, and its GDS row gives sign-off run S24. R8 is flow commit 05cb06b
(06d4189 for the views) from an empty build folder at twelve threads, with
release 1.0's outline and pins; its gl. route row gives the flow's figures
with hold at FF, its det. route row the ECO's first extraction and its GDS
row sign-off run S25 (``runs/release_1_3.rst``). E5 is the metal-only
change of release 1.3 on R8's final layout, and its GDS row gives its
sign-off run S26. R9 is flow commit 61098ed, R8's flow with the ECO slew
stage, from an empty build folder at twelve threads; its rows read as
R8's, and its GDS row gives sign-off run S27 (``runs/release_1_4.rst``).
The area of these rows was not read.
P4's hold is the FF figure after the tree's repair, before
the repair at global route ended, and its area is read after the tree.
