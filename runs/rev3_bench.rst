Revision 3's testbench on the ECO copy
======================================

Revision 3 (Release 1.6) adds the EuroDOCSIS tick, bit 30 of CONTROL, and
reads 0x52535133. While the bit is set, each tick of the skew timer restarts
its 14-bit count at 13,838 instead of 0, so the count wraps through 16,383 and
the next tick comes 11,123 core cycles later (99.998 us at 111.232 MHz). It
is made as patches on Release 1.5's sources, which stay as they are. ``make
eco-copy`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` into
``build/eco/rev3``, applies ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/bench.patch`` there and writes the copy's cases from its own model.
``eco/design.json`` describes that copy to sign-off with Release 1.5's
twelve runs. This record covers commits c926571 (model patch), cb8700d
(bench patch) and 5a5804d (the fault), run on 25 December while other jobs
shared the machine at a load of 5 to 9. The RTL patch is the one of f0247d2,
and neither ``eco/copy.mk`` nor ``eco/design.json`` needed a change.

Cases of the copy
-----------------

The generator's check must fail on the cases copied from Release 1.5 before
the rule writes the copy's own:

.. code-block:: text

   eco-copy: applying eco/rtl.patch
   eco-copy: applying eco/model.patch
   eco-copy: applying eco/bench.patch
   eco-copy: checking Release 1.5's cases against the patched model (must fail)
   eco-copy:   registers.txt differs from the model
   eco-copy:   timeouts.txt differs from the model
   eco-copy: Release 1.5's cases are stale, as expected; writing the copy's cases
   python3 build/eco/rev3/model/make_cases.py
   wrote build/eco/rev3/model/../tests/cases/ordering.txt (593 lines)
   wrote build/eco/rev3/model/../tests/cases/registers.txt (1024 lines)
   wrote build/eco/rev3/model/../tests/cases/timeouts.txt (165 lines)
   eco-copy: checking the written cases (must pass)
   python3 build/eco/rev3/model/make_cases.py --check
   eco-copy: build/eco/rev3 ready

``registers.txt`` changes in its three reads of the identification and in
the read of CONTROL after the write of 0xFFFFFEAA, which now reads
0xC00000AA. ``timeouts.txt`` gains the case ``euro_tick`` (22 lines).

The model converts the cycles of ``settle`` lines, lane fill and checks into
ticks of 11,123 cycles while bit 30 is set. A change of the bit leaves one
tick of the other length, which that conversion misjudges by up to 0.3 of a
tick, so a wait that began within two ticks of a change, or spans one, is
judged with its margin widened by 0.3 tick for each change. With a settle
of 62,300 cycles in place of 61,500, ``euro_tick`` stops the generator
(``a timeout lapses near 25.88 ticks``), where the margin of 0.1 alone would
have let it through. The bench's ``ticks`` line waits ticks of the length
that it last wrote.

New cases
---------

Three cases join existing runs, so sign-off still has twelve runs:

=========================  ============  ========================================
Case                       Run           Checks
=========================  ============  ========================================
CONTROL read-back          registers     bits 31 and 30 as written by fffffeab,
                                         7ffffe55 and bffffe3c, bits 29:9 at 0,
                                         both kept by a ring reset and cleared
                                         by a core reset
``euro_tick``              timeouts      a case of the model's file: with bit
                                         30 set, a timeout of six ticks holds
                                         its frame for 61,500 cycles, longer
                                         than seven ticks of 8,577 cycles, and
                                         a rewrite of word 0 releases it
Dated skips                timeouts      with bit 30 set mid-tick and cleared
                                         with the count above 8,576, each skip
                                         of a one-tick timeout leaves egress
                                         within 400 cycles after the tick that
                                         lapses it
=========================  ============  ========================================

The timeouts run's held flows cannot tell the two tick lengths apart. They
take a skip from one tick less a sweep to two ticks, a sweep and 2,008 cycles
after the hold, and for timeouts of up to four ticks the bounds for 8,577 and
11,123 cycles overlap. The dated skips take their time from the ticks
instead. The bench follows the skew timer's count from its own pins: the
count is 0 after the first edge that samples ``rst_core_n`` high, counts
every core edge, and at a tick loads 13,838 when the bench last wrote bit 30
set, and 0 otherwise. The case starts with a core reset, writes the bit only
at chosen counts, and begins every hold at least 900 cycles from a tick, so
the first tick after a hold is certain. A one-tick timeout is then skipped
by the aging sweep of the second tick after the hold. The bound of 400
cycles is one sweep (200 cycles) and 200 cycles for the seek, the run and
the way through egress, as in the skips below the mark, far below the 2,546
cycles between the two tick lengths.

Two flows on contexts 2 and 3 take the holds:

- Bit 30 is set at count 4,000, and context 2 holds a frame. The present
  tick must end 8,577 cycles after it began and the next one 11,123 cycles
  later, when the skip comes.
- Context 3 holds a frame 1,000 cycles into the first long tick, and its
  skip dates the second one.
- Bit 30 is cleared at count 14,538, 700 cycles into the second long tick.
  That tick must still end 11,123 cycles after it began (context 3's skip),
  and the next one, dated by a second hold on context 2, must have 8,577.

On the copy the timeouts run prints:

.. code-block:: text

   bit 30 set mid-tick: hold 4380 cycles before a tick, skip left egress 146 cycles after the next, which ends a tick of 11123 cycles
   bit 30 set, cleared with the count above 8,576: hold 10003 cycles before a tick, skip left egress 227 cycles after the next, which ends a tick of 11123 cycles
   bit 30 cleared: hold 10222 cycles before a tick, skip left egress 46 cycles after the next, which ends a tick of 8577 cycles
   after the EuroDOCSIS tick: 248 free pages, no frame in flight

Release 1.5's RTL
-----------------

The patched bench was built in a scratch folder with the options of the
project's bench target, from a file list that holds the kit's primitives and
cell models, the SRAM models with ``VERBOSE`` at 0, Release 1.5's ``rtl/``
files in the order of ``eco/design.json`` and the copy's ``tb/`` files, and
each run was started from the project's root, so that it reads the copy's
case files:

.. code-block:: text

   verilator --binary --timing -j 4 --top-module crochet_rsq_tb -Wno-fatal -Wno-lint \
     -Wno-style --Mdir build/scratch/obj_rev2/obj -f build/scratch/obj_rev2/files.f -o sim
   build/scratch/obj_rev2/obj/sim +verilator+seed+1 +test=registers +period_ns=11.659
   build/scratch/obj_rev2/obj/sim +verilator+seed+1 +test=timeouts +period_ns=11.659

Both runs fail.
``registers``, where the first five lines come from the case files and the
last three from the read-back case:

.. code-block:: text

   ERROR [1343 ns, core edge 115] reset_values: register (0000) reads 52535132, expected 52535133 under mask ffffffff
   ERROR [190863 ns, core edge 16370] writable: register (0000) reads 52535132, expected 52535133 under mask ffffffff
   ERROR [195463 ns, core edge 16765] writable: register (0001) reads 800000aa, expected c00000aa under mask ffffffff
   ERROR [1053467 ns, core edge 90356] reset_in_traffic: ID reads 52535132 after the reset, expected 52535133
   ERROR [1054387 ns, core edge 90435] reset_in_traffic: register (0000) reads 52535132, expected 52535133 under mask ffffffff
   ERROR [1308684 ns, core edge 112246] CONTROL after writing fffffeab (0001) reads 800000ab, expected c00000ab under mask ffffffff
   ERROR [1310524 ns, core edge 112404] CONTROL after writing 7ffffe55 (0001) reads 00000055, expected 40000055 under mask ffffffff
   ERROR [1314404 ns, core edge 112737] CONTROL after a ring reset: answered 1, reply 00010001800000cd, expected data c00000cd
   8 errors
   BENCH FAIL

``timeouts``, with ``euro_tick`` first, then the dated skips:

.. code-block:: text

   ERROR [2777219 ns, core edge 238204] euro_tick: frame 29 (DSID 1b300 sequence_number 1402) left egress unexpectedly
   ERROR [2778102 ns, core edge 238279] euro_tick: register (0002) reads 000000f8, expected 000100f7 under mask ffffffff
   ERROR [2779022 ns, core edge 238358] euro_tick: register (0001) reads 00000010, expected 40000010 under mask ffffffff
   ERROR [3020356 ns, core edge 259058] euro_tick: frame 29 (DSID 1b300 sequence_number 1402) did not leave egress
   ERROR [3670823 ns, core edge 314849] bit 30 set mid-tick: the held frame of context 2 left egress 2454 cycles before the tick at edge 314849, which ends a tick of 11123 cycles
   ERROR [3800507 ns, core edge 325972] bit 30 set, cleared with the count above 8,576: the held frame of context 3 left egress 4973 cycles before the tick at edge 325972, which ends a tick of 11123 cycles
   ERROR [3900506 ns, core edge 334549] bit 30 cleared: the held frame of context 2 left egress 4954 cycles before the tick at edge 334549, which ends a tick of 8577 cycles
   7 errors
   BENCH FAIL

The read of CONTROL after ``bffffe3c`` passes on Release 1.5, as it must,
because bit 30 is clear there. In the last line the bench dates the skip
from a tick that follows two long ticks, while every tick of Release 1.5 has
8,577 cycles, so the skip comes 4,954 cycles early.

The checks that Release 1.5 cannot fail were shown failing on a scratch copy
of the patched RTL with three changes: bit 29 of CONTROL kept as written,
bit 30 left out of the core reset, and the long tick made as a compare of the
count with 11,122 from 0, so that a tick in progress takes the length of the
bit's new value. The same build and run commands, with that RTL, give:

.. code-block:: text

   ERROR [195463 ns, core edge 16765] writable: register (0001) reads e00000aa, expected c00000aa under mask ffffffff
   ERROR [1308684 ns, core edge 112246] CONTROL after writing fffffeab (0001) reads e00000ab, expected c00000ab under mask ffffffff
   ERROR [1310524 ns, core edge 112404] CONTROL after writing 7ffffe55 (0001) reads 60000055, expected 40000055 under mask ffffffff
   ERROR [1312364 ns, core edge 112562] CONTROL after writing bffffe3c (0001) reads a000003c, expected 8000003c under mask ffffffff
   ERROR [1315524 ns, core edge 112833] CONTROL after a core reset reads 40000010, expected 00000010
   ERROR [3453978 ns, core edge 296250] bit 30 set mid-tick: the held frame of context 2 was not skipped within 400 cycles of the tick at edge 295849
   ERROR [3583661 ns, core edge 307373] bit 30 set, cleared with the count above 8,576: the held frame of context 3 was not skipped within 400 cycles of the tick at edge 306972
   ERROR [3683660 ns, core edge 315950] bit 30 cleared: the held frame of context 2 was not skipped within 400 cycles of the tick at edge 315549
   ERROR [3684577 ns, core edge 316028] after the EuroDOCSIS tick: STATUS shows 247 free pages and 1 frames in flight, expected 248 and 0

Sign-off of the copy's bench
----------------------------

``signoff run signoff/crochet_rsq_rev3.toml -j 4 --only
design,bench,coverage,mutants,faults --out build/signoff/rev3_bench`` passed
every item, at a load of 5.3 before and 5.8 after:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 375 s
   PASS  faults       1 of 1 items passed, 49 s

The bench check ran the twelve runs on the copy's RTL alone. The netlist
runs (gatesim) need the layout and were not asked for. All twelve runs of
the copy also passed on the four-state simulator that ``tools/bench.mk``
runs, given the copy's files (seed 1, two threads a run), and the dated
skips printed the same cycles there.

Processor time of each run as sign-off reads it from Verilator, and the
instructions of each run (``I refs`` of ``valgrind --tool=cachegrind
--cache-sim=no`` on sign-off's bench binary, run from the project's root as
``+verilator+seed+1 +test=NAME +period_ns=11.659``, in billions). Release
1.5's columns are its sign-off before the release run and the figures of
``runs/reset_mid_traffic.rst``:

======================  ==========  ==========  ==========  ==========
Run                     Release     rev3_bench  Release     Revision 3
                        1.5 s       s           1.5 G       G
======================  ==========  ==========  ==========  ==========
workload                2.066       1.260       7.79        7.79
latency                 2.715       1.467       9.60        9.60
backpressure            1.923       1.181       7.52        7.52
jumbo                   0.724       0.615       3.76        3.76
resets                  3.142       2.400       15.30       15.30
ordering                2.553       1.818       11.70       11.71
registers               3.007       2.573       16.34       16.36
timeouts                4.984       6.291       26.65       40.57
ring_reset_rewrite      0.605       0.398       2.49        2.49
flush_line_rate         0.725       0.650       4.05        4.05
scan_ring               0.005       0.007       0.03        0.03
counter_limits          1.463       1.294       7.64        7.64
All twelve              23.9        20.0        112.85      126.82
======================  ==========  ==========  ==========  ==========

Every run passed under cachegrind. The read-back case costs 0.02 billion
instructions. ``timeouts`` simulates 3.68 ms where it simulated 2.44 ms, and
its 13.92 billion more instructions are ``euro_tick`` (64,138 core cycles)
and the dated skips (39,746 cycles), about 1.45 billion for each 11,123
cycles that the run grew. Seconds follow the machine's load, which was 5 to
6 here and is not recorded for Release 1.5's sign-off, so the instructions
are the figure to compare. At Release 1.5's rate of 4.7 billion instructions
a second, the twelve runs would take about 27 s of the 40 s that sign-off
allows.

Coverage and mutants against Release 1.5:

=====================  =====================  =====================
Figure                 Release 1.5            Revision 3 copy
=====================  =====================  =====================
Lines                  98.22 % (1766/1798)    98.23 % (1773/1805)
Branches               96.89 % (873/901)      96.90 % (876/904)
Mutants, all           29 of 30               29 of 30
Mutants, control       17 of 20               17 of 20
=====================  =====================  =====================

The mutants are the same draw as Release 1.5's, with the same four
survivors: ``inputs_open`` at ``settle_count`` 7, bit 1 of
``window_port1_enable``, ``result_head`` loaded outside phase 3 and a window
memory's ``port1_read_pending`` stuck at 1. No mutant of this draw falls in
``euro_tick`` or in the count's restart, so the fault below stands in for
one.

The fault
---------

``eco/faults/euro_tick_ignored.patch`` makes the skew timer of
``build/eco/rev3/rtl/rsq_skew_timer.sv`` ignore bit 30, so every tick
restarts the count at 0. It is listed in ``signoff/crochet_rsq_rev3.toml``
with ``fails = "bench:run/test=timeouts"``, and the faults check caught it
there (``caught by bench:run/test=timeouts: BENCH FAIL``). Its log has the
timeouts errors of Release 1.5 above except the read of CONTROL, which the
fault does not touch.

Open points
-----------

- The gate-level runs of the copy (gatesim) were not made.
- The timeouts run now ends at 3.68 ms, about 316,000 core cycles, against
  the bench's watchdog of 400,000.
- The model's case ``euro_tick`` does not show a skip by the long tick, which
  would cost another 21,000 cycles. The dated skips show it.
