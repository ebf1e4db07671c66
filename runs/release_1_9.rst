Release 1.9
===========

Release 1.9 mends three faults of revision 3 in the RTL and builds one layout
again from synthesis, with Release 1.1's outline, pins and pin order. The
same GDS is signed off at 85.77 MHz (``crochet_rsq``) and 111.232 MHz
(``crochet_rsq_eurodocsis``).

.. image:: release_1_9.png
   :width: 400
   :alt: Routed layout of Release 1.9

The picture is ``make routed_picture`` of the release layout below.

The faults
----------

A write of context word 0 left bit 25 and the ages of the old flow in word
1, so a late guard started by the first frame after the write, before the
timer's next visit, continued the old guard's age and ended at the next
aging visit. The write now marks the ages stale (``age_valid``), and the
visit takes them as 0. The testbench's ``rewrite_wait`` run gained the case:
the first frame of the new flow 64 to 92 core cycles after the write, frames
of the old count within the timeout, and word 1 read after the write.

Since Release 1.8 a drain could wait for egress once walk releases filled
the 39 places of the release path, and a write of word 0 behind it was not
answered while ``egress_tready`` stayed low. Egress's release queue now holds
248 head pages, every frame that the free pages can hold, and a frame's DSID
travels in its head page's link word. The ``held_admission`` run gained the
write of word 0 with ``egress_tready`` low for 6,000 core cycles, the frames
leaving in order with their own DSID afterwards, and 155 frames outside the
windows read from register 0x0002 bits 23:16.

A held head-page link write refused every lane's word 7 and last word in its
half cycle, and the round robin moved past the refused lane. The pointer now
stays where it is while a held write refuses the first ready lane, and an
assertion holds a ready word's wait to 16 half cycles. The ``flush_line_rate``
run ends with eight frames that start within five quarter cycles, whose held
writes fell on lane 0's turns. On Release 1.8's writer lane 0's word 7
waited 27 half cycles, the word FIFO's assertion fired, and the frame left
with a wrong byte 28; on the mended writer the longest wait was 7 half
cycles.

The sign-off faults ``guard_age_kept``, ``release_queue_short`` and
``writer_passes_refused_lane`` put each old rule back in a copy of the RTL.
The message model's release queue now holds a frame on every page, a release
that finds it full is an error, and the rule ``SIZE_QUEUE_BY_PAGES`` fails
the model when turned off.

The trials
----------

Each trial below was traced on the working build or on the release clone's
build and mended before the next. Every trial but the first ran the whole
flow to GDS, and sign-off's timing and power checks judged it
(``runs/runs.csv``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - RTL
     - What failed
     - Mend
   * - 45e584e, 248 entries of head page and DSID
     - Synthesis gave 633,334 um2 of cells against Release 1.8's 469,482,
       49.4% at the floorplan against the 46% setting
     - The DSID moved into the head page's link word, and the entries keep
       head pages alone: 503,508 um2, 46.9%
   * - 0d29bb5, scan trunk driven by a ``clkbuf_8``
     - Hold of the ring outputs in shift, -0.314 ns at ss: the routing
       stage's repair buffered the 2.3 mm scan trunk after the tree stage had
       set the ring's scan delays, and the other trees arrived 1.7 ns after
       the ring in shift
     - The trunk gets a ``clkbuf_16``. With it, every slack of sign-off
       passed on this RTL (setup +0.067 ns at 8.990 ns)
   * - Writer pointer moved to the refused lane (0d29bb5)
     - The ``latency`` run's turn check, found in review (design review V5)
     - The pointer stays where it is (3f10830)
   * - 3f10830, a clock gate for each of the 248 queue entries
     - Hold of the ring outputs in shift, -0.147 ns at ss: the clock balance
       frees every cell, and its repair made the scan pin's buffer a
       ``buf_4`` and buffered the trunk again. Power 72.215 mW against the
       72.0 mW goal at 85.77 MHz: the clock tree drew 24.547 mW against
       Release 1.8's 22.814, and the queue's gates 0.923 against 0.477
     - ``keep_scan_feed`` keeps the feed in the clock balance too, and the
       queue gets one gate for each group of entries
   * - b107a35, groups of eight entries (64 registers a gate)
     - Two pins over the 1.5 ns slew limit at ss (a 2.83 mm core root trunk
       at 1.617 ns, a data pin at 1.716 ns), the latest core sink before
       balancing in the queue's gated branches (3.532 ns), and 999 balance
       delay cells
     - Groups of four (62 gates of 32 registers)
   * - 002ea05, groups of four
     - Nothing: every slack, slew and clock check passed, and the workload
       drew 69.727 mW at 85.77 MHz
     - Released

Release run
-----------

A clean clone of 002ea05, placed so that the locked files are found, with
``build`` linked to an empty folder, ran the flow to GDS in the thread
counts of ``make signoff`` (``final.def`` SHA-256 5b21c1ef...). The clone was
then brought to c5d87c6 (the testbench cases, the sign-off faults, the lists
that the own checks read and the spare list of this layout), which changes
no input of the flow, and ran::

    make signoff SIGNOFF_ARGS=--record
    make views

``make signoff`` took 110 minutes with the flow's stages already built,
alongside trial runs. Both sign-offs passed::

    SIGNOFF PASS crochet_rsq: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS crochet_rsq_eurodocsis: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's fault check saw each of the nine faults fail its run, the three
new ones among them: ``guard_age_kept`` (``rewrite_wait``: "word 1 reads
02030003 one sweep" after the write), ``release_queue_short``
(``held_admission``: "stalled egress, word 0 written 0003d3d0: the write was
not answered") and ``writer_passes_refused_lane`` (``flush_line_rate``: the
writer's assertion on the 16 half cycles). The run ended::

    failed: clock_report_corners

The clock report at ss on sign-off's extraction reads the core tree's
insertion delay at 3.604 ns against the 3.5 ns limit::

    core      10594    3.023    3.285    3.604  latest u_egress.u_queue.g_group\[37\].g_entry\[1\].value\[6\]$_DFFE_PP_/CLK
    FAIL core insertion delay at most 3.5 ns: 3.604

The latest core registers are the release queue's, about 2.9 mm from the core
mux at the north of the block, and each of them has one clock cell more than
the other core registers: synthesis infers a clock gate for each entry's
enable behind the gate of its group of four. The flow's own extraction read
the same tree at 3.404 ns, so the clock balance did not see the miss. Every
other own check passed: the spare list, the clock gating check (34 groups),
the chain list (15,070 flops), scan shift and four-state reset on every
netlist, the unknown flops (9,479, as listed), both crossing tables, the
floorplan, the supply feeds, the gate enable slack at every corner, the SRAM
input slew, and the spare reach (18,302 registers and clock gates within
reach, 63 in listed classes) with its failing cases.

``make views`` passed all 18 checks in 4 minutes: every one of the 780 port
figures of the ss model lies within 50 ps of the routed netlist, the widest
being the hold of a rising ``egress_tready`` (model 2.363 ns, routed
2.323 ns, 40.0 ps). ``make test-views`` then saw the check fail on each of
its broken copies and pass its unchanged case (``TEST PASS: the check fails
on every broken view``). The release runs (``signoff run --release``) were
not run for this release.

After the release run, a trial clone of e1282ed with the release queue's
registers kept out of inferred clock gating (``set_clock_gating -except
{u_egress.u_queue.*}`` in the synthesis script, not committed) ran the flow
to GDS, sign-off's timing at 85.77 MHz and the clock report. Every slack
passed (setup +2.469 ns, hold +0.056 ns), and the clock report at ss met
every limit: core insertion 3.466 ns, half 3.705, quarter 3.780 ns, skews
0.534, 0.420, 0.506 and 0.034 ns. Its power, its timing at 111.232 MHz and
the rest of sign-off were not run, so that change is not in this release.

CI (``.ci/run`` with an empty home folder) on a clean clone of c5d87c6
failed at its equivalence step: the job against the RTL ended undecided at
its 600 s budget, because of the release queue's read past entry 247 in the
reference (``tools/README.rst``). With the reference's x taken as don't
care the job proves the same netlist in about 30 s, and every other step of
that CI run passed. CI then passed on a clean clone of e1282ed, with the
job's key changed, in 18.9 minutes (bench 455 s, equivalence 37 s). The
commits after it change documents alone.

Figures against Release 1.8
---------------------------

Timing is sign-off's, with 3% uncertainty and 5% OCV. The clock figures are
the clock report's at ss on sign-off's extraction without the derate. SRAM
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.8
     - Release 1.9
   * - Setup, func at 11.659 ns, ss / tt / ff
     - +2.765 / +3.859 / +4.362 ns
     - +2.347 / +3.627 / +4.203 ns
   * - Setup, func at 8.990 ns, ss / tt / ff
     - +0.492 / +1.529 / +1.854 ns
     - +0.310 / +1.523 / +1.809 ns
   * - Hold, func, ss / tt / ff
     - +0.453 / +0.192 / +0.091 ns
     - +0.393 / +0.148 / +0.063 ns
   * - Setup at ss and hold at ff, shift
     - +22.459, +0.045 ns
     - +23.079, +0.069 ns
   * - Crossing table at 11.659 ns, setup at ss / hold at ff
     - +3.602 / +0.128 ns
     - +3.953 / +0.138 ns
   * - Crossing table at 8.990 ns, setup at ss / hold at ff
     - +1.013 / +0.128 ns
     - +1.364 / +0.138 ns
   * - Core insertion delay (limit 3.5 ns)
     - 3.458 ns
     - 3.604 ns
   * - Half, quarter insertion delay (limit 4.0 ns)
     - 3.687, 3.804 ns
     - 3.553, 3.766 ns
   * - Skew, core / half / quarter / ring (limit 0.6 ns)
     - 0.499 / 0.317 / 0.447 / 0.112 ns
     - 0.581 / 0.250 / 0.423 / 0.057 ns
   * - Worst crossing register pair (limit 0.6 ns)
     - 0.471 ns (0.494 ns with the late derate)
     - 0.461 ns (0.484 ns with the late derate)
   * - Power at 11.659 ns (goal 72.0 mW)
     - 70.42 mW
     - 69.73 mW
   * - Power at 8.990 ns (goal 85.0 mW)
     - 82.58 mW
     - 81.67 mW
   * - Static IR drop at 11.659 ns, VPWR / VGND
     - 0.47% / 0.66%
     - 0.47% / 0.57%
   * - Static IR drop at 8.990 ns, VPWR / VGND
     - 0.56% / 0.80%
     - 0.55% / 0.69%
   * - Cells, synthesized
     - 40,620
     - 43,668
   * - Spare cells, gates and ties / flops
     - 1,125 / 58
     - 1,155 / 57
   * - Registers out of a spare's reach
     - 1
     - 0
   * - Coverage, lines / branches
     - 98.26 / 96.92%
     - 98.29 / 96.90%
   * - Mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Testbench runs in sign-off's bench check
     - 35.4 s
     - 57.7 s
   * - Latency, ingress, egress
     - 20 cycles, 2000, 1000
     - 20 cycles, 2000, 1000
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0

The mutant survivors are the five of Release 1.8. ``runs/signoff.csv``
holds the recorded figures of both configurations.
