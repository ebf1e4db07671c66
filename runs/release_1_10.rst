Release 1.10
============

Release 1.10 lays out the sources of Release 1.9 again, from synthesis, with
Release 1.1's outline, pins and pin order. The same GDS is signed off at
85.77 MHz (``crochet_rsq``) and 111.232 MHz (``crochet_rsq_eurodocsis``).

.. image:: release_1_10.png
   :width: 400
   :alt: Routed layout of Release 1.10

The picture is ``make routed_picture`` of the release layout below.

The miss
--------

On Release 1.9's layout the clock report read the core tree's insertion
delay at 3.604 ns at ss on sign-off's extraction, against the 3.5 ns limit.
Its latest sinks were the registers of egress's 248-entry release queue,
about 2.9 mm from the core mux, and each of them sat behind a clock gate that
synthesis inferred for its entry's enable, behind the gate of its group of
four: one clock cell more than any other core register. The clock balance
had read the same tree at 3.404 ns on the router's extraction with the
platform's rules, so the stage passed a tree that sign-off failed.

Two causes were mended. Synthesis now keeps the queue's registers out of
inferred gating, so each entry holds its value through its flop's enable
behind its group's gate, as the RTL writes it. The clock balance now
extracts its layout with ``scripts/layout_extract.tcl`` under OpenROAD,
whose SPEF equals sign-off's, judges the trees on it without the derate, and
fails when the clock report on it finds a tree over its limit. On one
layout the router's own extraction read the core tree 33 ps early and the
half tree 38 ps late with the kit's maximum rules, and 185 ps early with
the platform's rules (Tools, Extraction).

The trials
----------

Every trial ran the clock balance on the working build from the same routed
layout of the new netlist, except the last, which placed it again. Each was
traced and mended before the next. The clock figures are the clock report's
at ss on sign-off's extraction, and the slacks and power in the table are
those of sign-off's timing and power checks. ``runs/runs.csv`` gives the
balance stage's own slacks at 8.990 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Trial
     - What failed
     - Mend
   * - Balance on sign-off's extraction, without the derate
     - The first round padded a group of bank 0's read data registers with a
       ``clkdlybuf4s15`` behind another delay cell, where it took 0.554 ns
       against the table's 0.46. The group ended at 3.618 ns, no round could
       take out the stage's own cells, and the stage failed and moved its
       database aside
     - Later rounds may shrink or take out the stage's own delay cells
   * - Own cells taken out
     - The second round took the cell out and padded the group again with
       the same cell in the same round (3.607 ns, and core skew 0.602 ns)
     - A group that lost or shrank a cell is not padded in that round, and a
       stage cell shrinks to the next smaller cell first
   * - Own cells shrunk
     - The group ended at 3.497 ns with a ``clkbuf_1``, 3 ps inside the limit
     - A third round only takes delay out of late groups
   * - Third round
     - Core insertion 3.467 ns. Setup at 111.232 MHz missed by 0.066 ns
       from ``egress_tready``, behind three hold buffers of an earlier stage
       (0.46 ns at ss) whose hold had 0.29 ns to spare at ff. The stage's
       own report read +0.038 ns, because it had set the port budgets from
       the trees before the balance
     - Setup is repaired before hold, and the constraints are read again
       before each repair and the stage's report
   * - Setup repaired to 0 ns
     - The stage's repair saw the miss (-0.068 ns) and resized one cell.
       A fresh timing session of the routed result read +0.018 ns
     - Setup is repaired to 0.1 ns of slack
   * - Setup repaired to 0.1 ns
     - Every slack passed (+0.135 ns at 111.232 MHz), but the workload drew
       72.038 mW at 85.77 MHz against the 72.0 mW goal. The clock group
       drew 30.010 mW against Release 1.9's 27.852: the queue's group gates
       now stood as 496 copies on the free-running clock, where 141 had,
       with 55 more leaf buffers, and the first round added 950 delay cells
     - The core window of the balance is 0.5 ns wide, the start that taking
       a cell out already allowed
   * - Core window 0.5 ns
     - 71.573 mW and +0.106 ns at 111.232 MHz, but five registers stood out
       of a spare's reach on the placed and the routed layout: three egress
       output registers 193 to 204 um from a group, and the lane-4 page
       manager registers ``reserve_done[4]`` and ``reserve_granted[4]`` 455
       and 474 um from the nearest core spare flop. They had moved there in
       the incremental placement after the spares were made
     - Spares are added after the incremental placement where registers
       stand beyond the reach less 20 um (groups) or 50 um (flops), and a new
       flop joins a chain (``flow/spare_topup.tcl``)
   * - Spare top-up
     - Nothing. Three groups and two flops were added, every register stood
       in reach, and every slack, clock limit and power goal was met
     - Released

The stage's failure on a tree over its limit was seen in the first two
trials::

    FAIL core insertion delay at most 3.5 ns: 3.618
    a tree misses its limit on sign-off's extraction (8_clock_eco.clocks.log): build/crochet_rsq/8_clock_eco.odb moved to build/crochet_rsq/8_clock_eco.odb.missed

Release run
-----------

A clean clone of 20b846e, placed so that the locked files are found, with
``build`` linked to an empty folder, ran the flow to GDS in the thread counts
of ``make signoff`` (``final.def`` SHA-256 3d8846ea...), the same layout as
the last trial. It then ran::

    make signoff SIGNOFF_ARGS=--record
    make views
    make test-views

``make signoff`` took 117 minutes with the flow's stages already built,
alongside CI runs. Both sign-offs passed::

    SIGNOFF PASS crochet_rsq: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS crochet_rsq_eurodocsis: 30 passed; not applicable: rebuilt, levels, faults, record

The fault check saw each of the nine faults fail its run. The clock report
at ss on sign-off's extraction met every limit::

    core      10601    2.967    3.157    3.389  latest u_resequencer.u_table.g_entry\[27\].entry_dsid\[11\]$_SDFF_PP0_/CLK
    PASS core insertion delay at most 3.5 ns: 3.389

The clock balance's own report on the same layout read 3.389 ns too, since it
reads the same extraction. The latest of the release queue's registers,
behind one gate now, is clocked at 3.349 ns
(``u_egress.u_queue.g_group[7].g_entry[3].value[1]``). Every other own
check passed: the spare list, the clock gating check (35 groups, the queue's head register among
them), the chain list (15,078 flops), scan shift and four-state reset on
every netlist, the unknown flops (9,479, as listed), both crossing tables,
the floorplan, the supply feeds, the gate enable slack at every corner, the
SRAM input slew, and the spare reach with its failing cases.

``make views`` passed all 18 checks in 4 minutes: every one of the 780 port
figures of the ss model lies within 8.6 ps of the routed netlist, the widest
being the late clock-to-output of ``scan_out`` (model 11.256 ns, routed
11.250 ns).

The commits after 20b846e change documents, and the spare top-up's comments,
which leave its placement database byte for byte the same (``3_place.odb``
SHA-256 737947c5...). CI (``.ci/run`` with an empty home folder) passed on
clean clones of 20b846e (24.4 minutes), of 0135a44 (16.9 minutes) and of
29d89c7, the last commit before the release commit, which changes this
record alone (16.8 minutes). The release runs (``signoff run --release``)
were not run for this release.

Figures against Release 1.9
---------------------------

Timing is sign-off's, with 3% uncertainty and 5% OCV. The clock figures are
the clock report's at ss on sign-off's extraction without the derate. SRAM
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.9
     - Release 1.10
   * - Setup, func at 11.659 ns, ss / tt / ff
     - +2.347 / +3.627 / +4.203 ns
     - +2.237 / +3.583 / +4.194 ns
   * - Setup, func at 8.990 ns, ss / tt / ff
     - +0.310 / +1.523 / +1.809 ns
     - +0.091 / +1.453 / +1.774 ns
   * - Hold, func, ss / tt / ff
     - +0.393 / +0.148 / +0.063 ns
     - +0.493 / +0.209 / +0.098 ns
   * - Setup at ss and hold at ff, shift
     - +23.079, +0.069 ns
     - +20.646, +0.098 ns
   * - Crossing table at 11.659 ns, setup at ss / hold at ff
     - +3.953 / +0.138 ns
     - +4.012 / +0.188 ns
   * - Crossing table at 8.990 ns, setup at ss / hold at ff
     - +1.364 / +0.138 ns
     - +1.423 / +0.188 ns
   * - Core insertion delay (limit 3.5 ns)
     - 3.604 ns
     - 3.389 ns
   * - Half, quarter insertion delay (limit 4.0 ns)
     - 3.553, 3.766 ns
     - 3.594, 3.715 ns
   * - Skew, core / half / quarter / ring (limit 0.6 ns)
     - 0.581 / 0.250 / 0.423 / 0.057 ns
     - 0.422 / 0.278 / 0.421 / 0.017 ns
   * - Worst crossing register pair (limit 0.6 ns)
     - 0.461 ns (0.484 ns with the late derate)
     - 0.465 ns (0.488 ns with the late derate)
   * - Clock-pin slew at tt (limit 150 ps)
     - 133.0 ps
     - 135.0 ps
   * - Power at 11.659 ns (goal 72.0 mW)
     - 69.73 mW (clock 27.85 mW)
     - 71.61 mW (clock 29.60 mW)
   * - Power at 8.990 ns (goal 85.0 mW)
     - 81.67 mW
     - 84.13 mW
   * - Static IR drop at 11.659 ns, VPWR / VGND
     - 0.47% / 0.57%
     - 0.48% / 0.46%
   * - Static IR drop at 8.990 ns, VPWR / VGND
     - 0.55% / 0.69%
     - 0.57% / 0.55%
   * - Cells, synthesized
     - 43,668
     - 43,340
   * - Spare cells, gates and ties / flops
     - 1,155 / 57
     - 1,335 / 65
   * - Registers out of a spare's reach
     - 0
     - 0
   * - Coverage, lines / branches
     - 98.29 / 96.90%
     - 98.29 / 96.90%
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Testbench runs in sign-off's bench check
     - 57.7 s
     - 64.7 s
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0

The power rose by 1.88 mW at 85.77 MHz, nearly all in the clock tree: the
queue's 62 group gates stand as 496 copies on the free-running clock, where
Release 1.9's stood as 141 and its entry gates were clocked only through
them. The setup slack at 111.232 MHz fell to +0.091 ns, on the paths from
``egress_tready`` to the egress output registers, whose input path carries
four hold cells (1.20 ns at ss) for the hold of the same port at ff. ``runs/signoff.csv`` holds the recorded
figures of both configurations.
