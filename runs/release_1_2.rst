Release 1.2
===========

Release 1.2 carries revision 1 in the RTL, the reference model and the
testbench, and a layout built again from synthesis in Release 1.0's
floorplan, with the outline and pins of Release 1.1 and 628 spare cells. The
spare cells are described in the specification (Spare cells) and their
layouts in ``spare_cells.rst``, the fix of the tie-net slew in
``tie_net_slew.rst``, the metal-only trial in ``spare_trial.rst`` and the
testbench's speed in ``bench_speed.rst``.

.. image:: release_1_2.png
   :width: 400
   :alt: Layout of Release 1.2 with the spare cells ringed in cyan

The picture (``make spare_picture``) rings every spare cell. The 40 gate
groups stand on the 250 um grid, closer over the resequencer and the
register block in the middle of the core logic, and the small rings are the
spare flops among the lanes, the lane writer, the core logic and the ring
node's registers.

Runs
----

A clean clone of 5f04d02, with its build folder empty, ran ``make signoff
SIGNOFF_ARGS=--record`` from 05:39 to 06:15 (2,148 s), then ``make views``
(118 s), ``make test-views`` (161 s) and ``signoff run
signoff/crochet_rsq.toml --release --out build/signoff/release`` (1,656 s).
Sign-off refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
record comes from the ``make signoff`` run of the same clone, and the release
run compared its figures with it. An earlier clean clone of 04cd31f,
whose layout files are the same, had passed ``make signoff`` in 2,199 s, and
its ``final.def`` equals the release clone's (comments apart). Commits after
5f04d02 change only the metal-only routing script, reports and documents.

``make signoff``::

    SIGNOFF PASS crochet_rsq: 30 passed; not applicable: lock, rebuilt, levels, record

The release run, whose bars leave nothing open::

    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS crochet_rsq: 31 passed; not applicable: lock, rebuilt, levels

The clone stood outside the project's own folder tree, where sign-off finds
no locked limits to compare, so the lock check had nothing to judge.
``signoff lock`` and ``signoff run signoff/crochet_rsq.toml --only lock`` in
the working checkout gave ``LOCK PASS`` and ``PASS lock 2 of 2 items
passed``.

The views (``make views``) passed 17 of 17 checks, among them::

    PASS netlists: 201 ports, 317356 VPWR and 317356 VGND connections
    PASS copies: 6 files equal to their sources
    PASS port_timing_ss: 780 port figures within 50 ps

and ``make test-views`` found the check failing on every broken view.

Own checks of ``make signoff``, all passing::

    PASS core insertion delay at most 3.5 ns: 3.474
    PASS clk_half to clk_core skew at most 0.6 ns: 0.496 over 1694 register paths
    PASS spare_list: doc/spare_cells.txt matches the layout
    PASS chain_list: each of the 13758 scan flops is listed once, and nothing else
    SCAN PASS: 8 chains
    RESET PASS: no control output unknown after reset
    PASS crossing_table: no negative slack in any crossing
    PASS outline: die 2608.20 x 2086.24 um, outline 2608.20 x 2086.24 um
    PASS power_sources: VPWR fed at its 67 strap ends

The frozen check against Release 1.1's outline and pins::

    frozen | ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

Against Release 1.1
-------------------

Release 1.1's figures come from its ECO sign-off on the clean clone of
ce18121 (``release_1_1.rst``), Release 1.2's from the sign-off above. Clock
figures come from ``make clock_report`` on each layout. Power is sign-off's,
on the testbench's ``workload`` run at ss: the run of Release 1.2 drives
its inputs at the falling edge and holds ``clk_core`` high for 1 ns, and
simulates 557.86 us against 557.74 us, with the same traffic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Synthesized cells
     - 39,328
     - 39,591
   * - Spare cells
     - none
     - 600 gates and ties, 28 flops
   * - Placed cells (no fill or taps)
     - 52,519
     - 53,530 (52,902 without spares)
   * - Cell area
     - 671,958 um2
     - 675,183 um2
   * - Utilization after routing
     - 49.6%
     - 49.7%
   * - Wire length, vias
     - 3,545,998 um, 480,069
     - 3,519,967 um, 484,982
   * - Setup slack, func, ss / tt / ff
     - +1.370 / +3.341 / +3.849 ns
     - +1.184 / +3.362 / +3.746 ns
   * - Hold slack, func, ss / tt / ff
     - +0.340 / +0.166 / +0.055 ns
     - +0.336 / +0.181 / +0.083 ns
   * - Setup and hold slack, shift, worst
     - +23.760 ns, +0.055 ns
     - +23.420 ns, +0.049 ns
   * - Core insertion delay and skew
     - 3.481 ns, 0.431 ns
     - 3.474 ns, 0.437 ns
   * - Half and quarter insertion delay
     - 3.778 ns, 3.818 ns
     - 3.737 ns, 3.795 ns
   * - Half and quarter skew
     - 0.358 ns, 0.421 ns
     - 0.347 ns, 0.419 ns
   * - Worst crossing skew
     - 0.485 ns (half to core)
     - 0.496 ns (half to core)
   * - Crossing table, worst setup and hold
     - +1.927 ns, +0.188 ns
     - +1.850 ns, +0.121 ns
   * - Clock-pin slew at tt
     - 133.85 ps
     - 131.33 ps
   * - Static drop, VGND and VPWR
     - 0.590%, 0.625%
     - 0.725%, 0.670%
   * - Power, total
     - 91.25 mW
     - 93.44 mW
   * - Macro power
     - 55.37 mW
     - 55.37 mW
   * - Clock power
     - 26.31 mW
     - 28.63 mW
   * - Sequential power
     - 5.36 mW
     - 5.41 mW
   * - Combinational power
     - 4.21 mW
     - 4.04 mW
   * - Leakage power
     - 0.516 mW
     - 0.517 mW
   * - Testbench instructions, twelve runs
     - 154.4 billion
     - 104.2 billion
   * - Testbench seconds in sign-off
     - 31.2 s (36.2 s in the release run)
     - 23.4 s in ``make signoff``
   * - Coverage, lines and branches
     - 98.10%, 96.76%
     - 98.10%, 96.76%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS, antennas
     - 0, 0 opens and 0 shorts, 0 nets
     - 0, 0 opens and 0 shorts, 0 nets

The clock power rises by 2.3 mW. The trees have 28 more sinks in the spare
flops, and the new placement needed 817 balance cells in the first round of
the clock balance stage. The instruction counts are cachegrind's
on the sign-off build (``bench_speed.rst``); Release 1.1's 153.7 billion
was counted on an earlier build of the same testbench. The seconds vary by
about a quarter between sign-offs of one commit, with the machine's load.

Failed or not checked
---------------------

* The static drop at ss rose from 0.625% to 0.725% on the worse rail, with
  its worst point at the core clock roots beside the clock pin, as before.
* The spare trial is not part of ``make signoff``. LVS, the antenna check,
  equivalence and the scan checks were not run on the trial layout.
* Insertion delay and skew are measured at ss only.
