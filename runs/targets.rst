.. ============================================================================
.. targets.rst    hold buffer, SLVT and idle power checks on the placed design
.. ============================================================================

==========================
Target checks on placement
==========================

1. Runs
=======

The three targets that ``signoff`` does not measure were checked on
``build/ucf/detail_place.odb``. The hold buffer and SLVT shares come from
``flow/check_targets.tcl``, and the idle power from ``tests/power/run.sh``,
which simulates the netlist written from the database in Icarus and reads
the activity into ``flow/check_power.tcl``.

.. code-block:: text

   UCF_CHECK_DB=build/ucf/detail_place.odb openroad -no_init -exit flow/check_targets.tcl
   tests/power/run.sh build/ucf/detail_place.odb

2. Results
==========

The table gives each figure against its limit.

==========================  ============  ====================  ======
Target                      Limit         Placed design         Result
==========================  ============  ====================  ======
Hold buffer area            under 10 %    0.00 % (none)         pass
SLVT cells                  at most 35 %  0.00 % (0 of 48,845)  pass
Idle over full-load power   at most 15 %  7.07 %                pass
==========================  ============  ====================  ======

.. code-block:: text

   hold buffers         0 cells        0.00 um2 of    7099.98 um2    0.00 %  (limit under 10.0 %)
   SLVT cells           0 of  48845 cells    0.00 %  (limit at most 35.0 %)
   clk   port net    754.08 fF  1.8002e+09 transitions/s    0.3326 mW
   standard cells, full load      7.3045 mW  (macros by Liberty 70.6306 mW, not counted)
   standard cells, idle           0.5163 mW  (macros by Liberty 70.6306 mW, not counted)
   idle / full load                 7.07 %  (limit at most 15.0 %)

Power is at the LVT TT corner (0.7 V), with wires estimated from placement.
Full load is 2,000 cycles with a decode group and a lookup accepted in
every cycle, after 500 cycles of the same load. Idle is 2,000 cycles with
both valids low, after the load and a 200-cycle drain of the fill queue.
All six clock gates stayed closed through the idle window. Before the clock
tree is built, the clk net is driven by its port, so report_power charges it
to no cell, and its 0.33 mW (754 fF with the 22 macro clock pins) is added
to both windows by hand. Without it the ratio was 2.6 %.

3. Failing inputs
=================

Each check was run once with a lowered limit or a damaged design, and
failed with a non-zero exit.

.. code-block:: text

   UCF_CHECK_CASE=tests/targets/damage.tcl
   FAIL  hold buffers take 25.06 % of the standard-cell area, not under 10.0 %
   FAIL  SLVT cells are 40.00 % of the standard cells, more than 35.0 %

   UCF_HOLD_LIMIT_PCT=0 UCF_SLVT_LIMIT_PCT=-1
   FAIL  hold buffers take 0.00 % of the standard-cell area, not under 0 %
   FAIL  SLVT cells are 0.00 % of the standard cells, more than -1 %

   UCF_IDLE_LIMIT_PCT=5
   FAIL  idle standard-cell power is 7.07 % of full load, more than 5 %

4. Open points
==============

Read_vcd annotates cell pins and ports, never nets, so
``tests/power/vcd_pins.py`` declares every net of the dump again under
each cell pin it reaches. 4,936 pins stay unannotated, against 189,285
annotated. About 1,900 unknown values remain in the full-load dump after
the warm-up, from registers that the load has not yet written. The figures
rest on the abstract SRAM models and on placement parasitics, and are
estimates. The check must be run again on the routed database, where the
clock tree and the hold buffers will be present.
