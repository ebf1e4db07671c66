Release 1.1
===========

Release 1.1 carries revision 1 (identification 0x52535131, and skips, late
drops and duplicate drops of context word 3 stopping at 255) as a functional
ECO on Release 1.0's routed layout. The method and its bounds are in the
specification (Revision 1 as an ECO), and the testbench work on the patched
copy in ``rev1_bench.rst``.

.. image:: release_1_1.png
   :width: 400
   :alt: Layout of Release 1.1 with the ECO's new cells ringed in cyan

The picture (``make eco-picture``) rings the 125 new cells. They lie in two
groups, beside the register block's read-data registers and beside the
resequencer's word 3 registers.

Runs
----

Two clean clones ran ``make signoff SIGNOFF_ARGS=--record`` with the build
folder empty:

* 871da59, from 21:39 to 23:03 (84 min 22 s), then ``make views``. Its
  release run and ``make test-views`` were cut off when the machine was shut
  down, so nothing of that clone counts towards the release.
* ce18121, from 23:56 to 01:18 (82 min 26 s). It then ran ``make views``
  (126 s), ``make test-views`` (174 s) and ``signoff run
  signoff/crochet_rsq_rev1.toml --release --out build/signoff/release_rev1``
  (36 min 28 s).

The first run passed, but its log showed the clock balance stage of Release
1.0 running a second time after Release 1.0's sign-off. The ECO stage's
input list had taken the name of that stage's list in the Makefile, so the
clock balance key followed the new ``8_clock_eco.odb``. The stage wrote the
same layout again (its DEF has the same SHA-256 as before), but Release 1.0's
crossing table then found sign-off's extraction older than the layout and
fell back to the flow's extraction. 154fdcc renames the list. In the second
clone the clock balance stage ran once, and ``make`` found nothing to do for
it after sign-off. Both clones built the same layouts: Release 1.0's
``final.def`` (SHA-256 ff32684d...) and the ECO's ``final.def`` (3732d87c...)
are equal in both clones and in the earlier working build.

Verdicts
--------

``make signoff`` on the clean clone of ce18121::

    SIGNOFF PASS crochet_rsq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crochet_rsq-rev1: 31 passed; not applicable: rebuilt, levels, record

The release run of the ECO's configuration on the same clone, whose bars
leave nothing open::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS crochet_rsq-rev1: 32 passed; not applicable: rebuilt, levels

ECO stage
---------

The trial run of the stage (e8c03a6, then 082d00d with the swept cells
listed) set the bounds. Every later run gave the same figures::

    added 125 cells
    moved 25 registers onto the new cones
    swept 97 cells of the old cones and 97 nets
    eco: 125 cells added, 97 removed, 179 nets to route
    eco: freed 0 nets whose wiring covers a new cell
    eco: held 52420 nets as special wiring, routing 179

The frozen check and the goals of the ECO's sign-off::

    PASS  frozen       6 of 6 items passed
        ports, pins, outline, clock_tree: 0 changes
        placement: 0 changes (frozen.except allows 97 changes)
        listed: 0 frozen.except names that match no change
    cells_added pass 125 (at most 125)
    cells_removed pass 97 (at most 97)
    nets_rerouted pass 276 (at most 276)

The 276 nets rerouted are the 179 nets routed again and the 97 nets removed
with the old cones. Equivalence proved the ECO layout against the synthesis
of the patched RTL::

    registers pass 13730 of 13730 registers' next states proved equal to the synthesised netlist
    outputs pass 71 of 71 outputs proved equal to the synthesised netlist
    macros pass 418 of 418 macro inputs proved equal to the synthesised netlist

The fault that stops frames accepted at 255 as well was caught::

    accepted_saturates pass caught by bench:run/test=counter_limits: BENCH FAIL, after: ERROR [499343 ns, core edge 42825] step 2: context 9 word 3 reads fdfdffff (accepted 255, skips 255, ...

Before and after
----------------

Release 1.0's figures come from its sign-off in the same clone, and
Release 1.1's from the ECO's sign-off. The worst paths through the new cells
come from ``make eco_worst_paths`` (the project's timer on sign-off's
extraction). The clock figures come from ``make clock_report`` and ``make
eco_clock_report``, whose reports are equal line for line.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     -
     - 125, 97, 0, 0
   * - Nets rerouted
     -
     - 276
   * - Wire length
     - 3,542,288 um
     - 3,545,998 um (+3,710 um)
   * - Vias
     - 479,655
     - 480,069 (+414)
   * - Cell area
     - 671,725 um2
     - 671,958 um2 (+233 um2)
   * - Worst new path, setup at ss
     -
     - +4.941 ns, ``result_action[1]`` to ``w3_value[27]``
   * - Worst new path, hold at ff
     -
     - +0.284 ns, ``result_counters[8]`` to ``w3_value[8]``
   * - Setup slack, func, ss / tt / ff
     - +1.370 / +3.340 / +3.849 ns
     - +1.370 / +3.341 / +3.849 ns
   * - Hold slack, func, ss / tt / ff
     - +0.340 / +0.166 / +0.055 ns
     - +0.340 / +0.166 / +0.055 ns
   * - Setup and hold slack, shift, worst
     - +23.760 ns, +0.055 ns
     - +23.760 ns, +0.055 ns
   * - Core insertion delay and skew
     - 3.481 ns, 0.431 ns
     - 3.481 ns, 0.431 ns
   * - Half and quarter insertion delay
     - 3.778 ns, 3.818 ns
     - 3.778 ns, 3.818 ns
   * - Worst crossing skew (half to core)
     - 0.485 ns
     - 0.485 ns
   * - Crossing table, worst setup and hold
     - +1.927 ns, +0.188 ns
     - +1.927 ns, +0.188 ns
   * - Static drop, VGND and VPWR
     - 0.590%, 0.625%
     - 0.590%, 0.625%
   * - Power
     - 91.25 mW
     - 91.25 mW
   * - DRC, LVS
     - 0, 0 opens and 0 shorts
     - 0, 0 opens and 0 shorts (315,608 instances)
   * - Coverage, lines and branches
     - 98.10%, 96.74%
     - 98.10%, 96.76%
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The clock arrivals in sign-off's timing moved by at most 0.5 ps between the
two layouts (``clk_scan`` at ss, 5.3126 to 5.3131 ns), from the coupling of
the new wires, and no clock net was routed again.

Own checks on the ECO layout
----------------------------

::

    PASS eco_except: every removed cell is listed, and no other
    PASS core insertion delay at most 3.5 ns: 3.481
    PASS clk_half to clk_core skew at most 0.6 ns: 0.485 over 1694 register paths (407 from ports or to gates not counted)
    PASS crossing_table: no negative slack in any crossing
    SCAN PASS: 8 chains
    RESET PASS: no control output unknown after reset (patched RTL, patched synthesis, ECO netlist)
    PASS outline: die 2608.20 x 2086.24 um, outline 2608.20 x 2086.24 um
    PASS power_sources: VPWR fed at its 67 strap ends
    PASS power_sources: VGND fed at its 69 strap ends

Views
-----

``make views`` wrote the views of Release 1.1 from the ECO layout and the
ECO sign-off's extraction into ``build/eco/crochet_rsq/handoff`` and checked
them (``views: 17 passed, 0 failed``), among them::

    PASS netlists: 201 ports, 315600 VPWR and 315600 VGND connections
    PASS copies: 6 files equal to their sources
    PASS port_timing_ss: 780 port figures within 50 ps

Each timing model is written in a session with its corner alone, so that the
fast model cannot take the slow corner's delays. ``make test-views`` then
broke a copy of the views seven ways, and the check failed on each::

    TEST PASS lef_pin: lane_data[5] is in the layout but not in the abstract
    TEST PASS liberty_setup: lane_data[3] setup fall: model -1.106 ns, routed netlist -1.200 ns
    TEST PASS sdc_unconstrained: check_setup reports unconstrained endpoints: Warning: There is 1 unconstrained endpoint.; scan_out[7]
    TEST PASS: the check fails on every broken view

Failed or not checked
---------------------

* The testbench's run time stays close to sign-off's 40 s. Sign-off's
  processor time for the twelve runs of revision 1 was 31.2 s in this
  clone's ECO sign-off and 36.2 s in its release run, and 30.4 s for Release
  1.0's eleven. With other runs on the machine it was 36.3 s in CI and 42.5
  to 46.3 s in the trial
  sign-offs (``rev1_bench.rst``), where sign-off noted it.
* A trial on a copy of the testbench found that the design's evaluation
  takes about 99% of the time, and that each extra time step costs a whole
  pass over it. The testbench drives the pins 2 ns after each core edge and
  5 ns after each ring edge, which adds about 1.3 steps to the 4 that each
  core cycle needs. Driving them at the falling edge instead cut the
  instructions that the eleven runs of Release 1.0 execute from 142.9 to
  118.2 billion (17%, counted by cachegrind), and the twelve of revision 1
  from 153.7 to 127.2 billion, with every run passing. It was not taken,
  because Release 1.0's testbench stays as it is, and its coverage and
  mutants were not run.
* The routing session reports 325 violations on held nets, whose wiring it
  throws away. Their cause was not traced (``tools/README.rst``).
* The stage has no hold repair, because the new paths needed none.
* ``make model`` was not run, since the protocol models do not cover word 3.
