Second whole sign-off
=====================

The layout of RTL 19588e9 with the flow of commit d00d94f (clock trees built
from the leaves up, the clock balance ECO stage, the scan enable repair) was
signed off with ``signoff run signoff/crochet_rsq.toml --record`` into
``build/signoff/crochet_rsq``, in both modes and at every corner. It took
35 minutes.

.. image:: signoff_second.png
   :width: 400
   :alt: Routed layout of crochet_rsq after the clock balance ECO

Verdict::

    SIGNOFF PASS crochet_rsq: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record
    figures: synth_cells=39584 die_area_um2=5.4413e+06 cell_area_um2=6.767e+05
      power_mw=92.636 setup_slack_ns=0.52971 hold_slack_ns=0.010577

The ``record`` check wrote its 16 figures to ``runs/signoff.csv`` in this run,
so it compared nothing.

Worst slack in ns, from ``report.json``:

=====  ======  ======  ======  =====  =====  =====
Mode   Setup                   Hold
-----  ----------------------  -------------------
\      ss      tt      ff      ss     tt     ff
=====  ======  ======  ======  =====  =====  =====
func   0.530   3.494   3.835   0.428  0.188  0.079
shift  24.133  26.161  27.199  0.145  0.043  0.011
=====  ======  ======  ======  =====  =====  =====

The worst functional setup path runs from ``u_clock_reset.quarter_tick`` to
``u_page_manager.first_pending``. The worst hold in shift is ``scan_in[6]``
into the first lane FIFO flop of chain 6 at ff. Output hold, recovery and
removal pass in both modes with at least 0.36 ns.

Other items:

===========================  ===========================================
Check                        Result
===========================  ===========================================
Clock-pin slew at tt         137.78 ps at most (150), 0 of 13,730 pins
Port skew, shift at ss       0.266 ns (1.5)
Electrical                   worst slew 1.305 ns (1.5), every port buffered
Antenna                      0 nets
IR drop                      VGND 0.436%, VPWR 0.481% (3%)
DRC                          236 KLayout rules, no marker
LVS                          313,550 instances, 51,827 nets, 0 opens, 0 shorts
Crossings                    9 of 9 items
Coverage                     98.10% of lines, 96.74% of branches (90)
Mutants                      29 of 30 (all), 18 of 20 (control)
Power                        92.64 mW on the workload at ss
===========================  ===========================================

Against the layout of the first run of this RTL (``build/signoff/s4_whole``,
before commit 1ee5f75), two scan enable pins over the slew limit
(1.704 ns at ss), ten clock pins over 150 ps at tt (217.91 ps) and a stale
GDS had failed electrical, clocks, DRC and LVS.

Not checked by this run
-----------------------

The project's own clock report on the same layout still misses the core
insertion target (4.069 ns against 3.5, see ``clock_trees_rebuilt.rst``), so
``make signoff`` fails on it. The DRC run does not look inside the SRAMs, and
the SRAM power and IR figures rest on their typical-only Liberty and the
3.5 mW each that the specification gives, so they are estimates.
