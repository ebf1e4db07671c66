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
the platform's rules (``tools/README.rst``, Extraction).

The trials
----------

Every trial ran on the working build from the same routed layout of the
new netlist, except the last two, which placed it again. Each was traced and
mended before the next. The clock figures are the clock report's at ss on
sign-off's extraction, and the slacks and power are sign-off's
(``runs/runs.csv``).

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
       the same cell in the same round (3.607 ns)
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
       The routed result kept 18 ps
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
