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
