Report extraction and read order
================================

The functional SDC budgets every port against a reference register that
``at_mean_arrival`` picks while the SDC is read: the register whose clock
arrival is nearest the mean of its clock's registers. The pick therefore
depends on the wires and the clock tree that the timer holds at that moment.
Sign-off reads its extraction, then the SDC, then the extraction again, with
one corner in each session. This record gives the effect of the read order
on the project's own reports and traces the gap between the flow's stage
reports and sign-off's figures.

All figures below are in ns, on Release 1.4's layout
(``final.def`` and ``9_eco.odb`` of the ECO stage in
``/var/cache/crochet/build/eco/crochet_rsq``)
unless a row names Release 1.3, and were run in the build folder
``/var/cache/crochet/h_reports``. Sign-off's figures come from the timing
reports of the sign-off runs ``crochet_rsq`` (Release 1.3) and
``crochet_rsq-rev2`` (Release 1.4).

Own reports
-----------

``scripts/worst_paths.tcl``, ``gating_slack.tcl`` and ``sram_slew.tcl``
read the SDC right after the DEF and the SPEF last, so their port budgets
counted from registers picked on a tree without wires. They now read the
SPEF, then the SDC, then the SPEF again, as sign-off does.

The targets were run with sign-off's parasitics of Release 1.4::

    make worst_paths gating_slack sram_slew BUILD=/var/cache/crochet/h_reports \
      FINAL_DEF=/var/cache/crochet/build/eco/crochet_rsq/final.def \
      SIGNOFF_PARASITICS=/var/cache/crochet/build/signoff/crochet_rsq-rev2/parasitics OWN_DIR=...

"Before" ran the scripts of commit 5839edb (``OWN_DIR=.../before``), "after"
those of this change (``.../after``). The reference latency is the clock
arrival at the register that the port's budget counts from.

=====  =====  ============  =================  ======  ======  ========
Check  Mode   Corner        Worst path from    Before  After   Sign-off
=====  =====  ============  =================  ======  ======  ========
setup  func   ss_100C_1v60  register           1.393   1.393   1.3931
hold   func   ff_n40C_1v95  ``rst_core_n``     0.076   0.068   0.0685
setup  shift  ss_100C_1v60  ``ring_in_start``  24.242  24.057  24.0567
hold   shift  ff_n40C_1v95  ``scan_in[4]``     -0.052  0.035   0.0354
=====  =====  ============  =================  ======  ======  ========

The reference latency of ``rst_core_n`` at ff went from 1.13 to 1.12 ns. In
the shift mode that of ``scan_in[4]`` went from 1.72 to 1.81 ns at ff and
that of ``ring_in_start`` from 5.34 to 5.53 ns at ss. The old order was thus
7.5 ps optimistic on the functional hold at ff, 185 ps optimistic on the
shift setup at ss and 87 ps pessimistic on the shift hold at ff. Of the enable slacks only the other gates'
setup moved (``u_egress.u_output.u_out_gate.u_cell_copy1148/GATE``, 3.803 to
3.897 at tt and 4.502 to 4.510 at ff), and the SRAM input slews are the same
to the last digit. ``make worst_paths`` took 2 min 13 s before and
4 min 4 s after, on a machine shared with other runs.

Flow's report against sign-off
------------------------------

``flow/reports.tcl`` writes the summary of each stage in the stage's own
session. The setup WNS is at the slow corner and the hold WNS at the fast
one, on the flow's extraction.

===============  =====  =================  ===========  =================
Clock            Check  Release 1.3        Release 1.4  Sign-off
                        (``8_clock_eco``)  (``9_eco``)  (1.3 / 1.4)
===============  =====  =================  ===========  =================
``clk_core``     setup  1.359              1.359        1.3931 / 1.3931
``clk_half``     setup  3.785              3.816        3.8569 / 3.8567
``clk_quarter``  setup  2.901              2.932        2.9807 / 2.9805
``clk_ring``     setup  15.966             15.966       16.0428 / 16.0430
``clk_core``     hold   0.099              0.099        0.0684 / 0.0685
``clk_half``     hold   0.114              0.114        0.0945 / 0.0945
``clk_quarter``  hold   0.095              0.095        0.0905 / 0.0905
``clk_ring``     hold   0.179              0.180        0.1745 / 0.1747
===============  =====  =================  ===========  =================

The worst half and quarter setup paths of both stage reports start at
``scan_in[4]`` and ``scan_in[5]``, whose budgets count from the core clock's
reference register. The stages picked different registers::

    8_clock_eco   u_resequencer.u_table.g_entry[0].entry_dsid[1]$_SDFF_PP0_/CLK   latency 3.358
    9_eco         u_context_memory.port1_read_pending$_DFF_P_/CLK                  latency 3.328
    sign-off      u_egress.u_output.g_skid[3].value[11]$_DFF_P_/CLK                latency 3.3444

The 30 ps between the two latencies is the 31 ps between the two stage
reports. The clock balance stage reads its SDC at its start, on
``7_route.odb`` with no wires loaded, and its balance rounds then take one
delay cell out and add 659 before it reports. A session that reads the SDC on
``7_route.odb`` picks ``entry_dsid[1]``, and a fresh session that reads
``8_clock_eco.odb`` in the stage's order picks ``port1_read_pending`` and
reports 3.816 and 2.932 ns, the same as the ECO stage. The 31 ps is
therefore no change of the layout. It comes from a pick made on the tree
before the clock balance.

Trace
-----

``scripts/stage_report_trace.tcl`` repeats a stage's report on a saved
layout with ``flow/setup.tcl`` and ``flow/reports.tcl``. It takes the
stage's database, the loaded corners, a SPEF for each corner and one of
three read orders: ``flow`` (the SDC, then the wires, as the stages do),
``wires`` (the wires, the SDC, then the wires again, as sign-off does) and
``again`` (the stage's order, then the SDC and the wires once more). It was
run with the router (``PNR_RUN`` in ``tools/tools.mk``) on ``9_eco.odb``
unless noted, with the variables that the Makefile exports to the stages
(``FLOW_DIR``, ``SDC``, ``DESIGN_DIR``, the libraries and views) and
``STAGE_INPUT``, ``STAGE_NAME``, ``ORDER``, ``CORNERS``, ``SPEF_slow`` and
``SPEF_fast`` in the environment. Its output
folders are ``trace/NAME`` in the build folder.

================  ==========  =====  ==========  ======  =======  ======  ======  =======
Run               Wires       Order  Corners     Half    Quarter  Core    Core    Quarter
                                                 setup   setup    setup   hold    hold
================  ==========  =====  ==========  ======  =======  ======  ======  =======
r14_flow          flow's      flow   slow, fast  3.816   2.932    1.359   0.099   0.095
r13_flow (1.3)    flow's      flow   slow, fast  3.816   2.932    1.359   0.099   0.095
r14_wires         flow's      wires  slow, fast  3.948   3.064    1.359   0.081   0.040
r13_wires (1.3)   flow's      wires  slow, fast  3.948   3.064    1.359   0.081   0.040
r14_again         flow's      again  slow, fast  3.948   3.064    1.359   0.081   0.040
r14_wires_slow    flow's      wires  slow        3.946   3.062    1.359
r14_fast_flow     flow's      flow   fast                                 0.084   0.028
r14_signoff_flow  sign-off's  flow   slow, fast  3.759   2.884    1.396   0.102   0.092
r14_signoff       sign-off's  wires  slow, fast  3.862   2.987    1.396   0.071   0.034
r14_signoff_slow  sign-off's  wires  slow        3.861   2.986    1.396
r14_signoff_fast  sign-off's  wires  fast                                 0.069   0.034
sign-off          sign-off's  wires  one         3.8567  2.9805   1.3931  0.0685  0.0905
================  ==========  =====  ==========  ======  =======  ======  ======  =======

The rows split the gap between the ECO stage's half setup (3.816) and
sign-off's (3.8567) into four parts:

* Read order, +132 ps. With the wires loaded first the core budget counts
  from ``g_entry[44].entry_enable`` at 3.195 ns instead of 3.328 ns. The
  stage's order picks a register that is near the mean only on the tree
  without wires.
* Corners in one session, -2 ps. With the slow corner alone the pick is
  ``u_egress.u_queue.g_entry[24].value[26]`` at 3.197 ns. The capture clock
  of the half path arrives at 26.550 ns in both sessions, so the divided
  clocks' source latency takes no delay from the other corner.
* Extraction, -85 ps. The flow extracts with the platform's
  ``rcx_patterns.rules`` at both corners, where sign-off uses the kit's
  ``rules.openrcx.sky130A.max.calibre`` at ss and ``min`` at ff with the
  kit's via resistances. On sign-off's wires the capture clock of the half
  path arrives at 26.616 ns against 26.550, and the reference registers
  move too.
* Timer, -4 ps. With sign-off's SPEF, order and one corner the router's
  timer still reads 2 to 6 ps above sign-off's setup figures at ss
  (``clk_core`` 1.396 against 1.3931, a register path).

The two releases read the same in both orders that were run on each, and
``again`` gives the same figures as ``wires``, so re-reading the SDC and the
SPEF at the end of a stage is enough to move the pick onto the final, loaded
tree. The router
printed no warning on the second ``read_sdc``.

The quarter hold at ff is the one figure that the order does not bring to
sign-off's. Its worst path runs from ``lane_valid[3]`` to
``g_lane[3].u_lane.in_valid$_DFF_P_/D`` in both timers, with the data at
1.370 ns, the capture clock at 1.330 ns and a library hold time of
-0.044 ns in each. Sign-off credits 0.0568 ns of clock reconvergence
pessimism, since the reference register's clock and the capture clock share
the path through the divider and the quarter tree's root. The router's timer
credits none on this path. Sign-off's ``hold.rpt`` at ff::

                                  0.0500    1.3796   clock uncertainty
                                 -0.0568    1.3228   clock reconvergence pessimism
                                 -0.0436    1.2792   library hold time
                                            0.0905   slack (MET)

and the hold report of ``r14_signoff``::

       0.050    1.380   clock uncertainty
       0.000    1.380   clock reconvergence pessimism
      -0.044    1.336   library hold time
                0.034   slack (MET)

In the stage's order a different reference register hides this, so 0.095 ns
lands near sign-off's 0.0905 by chance. A hold figure of the router's timer
on a port path whose budget has a reference register can therefore read
below sign-off's by the shared part of the two clock paths.

Open points
-----------

* ``flow/reports.tcl`` was not changed. A change that re-reads the SDC and
  the final SPEF before the routed stages report was measured only as the
  ``again`` order of the trace, not in a run of the stages.
* No setting of the router's timer was tried that would credit the
  reconvergence pessimism on a port path with a reference register.
* The scripts still accept a SPEF that leaves nets without parasitics, such
  as Release 1.3's extraction with Release 1.4's DEF. They do not check the
  annotation, as ``scripts/layout_timing.tcl`` does.
* The tt corner and the shift mode of the stage reports were not traced,
  since the stages report only the functional mode at ss and ff.
