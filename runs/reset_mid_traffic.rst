Core reset entered mid-traffic
==============================

The retiming rule of the specification (Clocking, Crossings) keeps every core
register that feeds a half or quarter register from changing on a divided
edge, so that RTL simulation, zero-delay netlist simulation and silicon agree.
It holds from E0 on. On entry into a core reset after an earlier E0 it does
not: ``writer_ready``, ``refill_valid``, ``reserve_done`` and
``reserve_granted`` are cleared on A + 1, where A is the first edge that
samples ``rst_core_n`` low, and ``core_reset_delayed`` rises on A + 6 whatever
``half_tick`` says. Before this change the testbench had entered core resets
in traffic only with unsequenced frames after them, and had read back CONTROL,
one timeout, the lane counters and STATUS. This record covers the case that
enters such a reset and checks the whole block after it, the check of the
entry timing that the specification now gives, and the fault that shows the
case can fail.

======================================================  ========
Change                                                  Commit
======================================================  ========
Case ``reset_in_traffic`` (model, case file, bench)     2ece302
Reset entry check with its failing case                 11fecea
Specification, Clocking: the rule and its exception     618110b
Fault ``held_slots_kept`` in the sign-off faults        a494b70
======================================================  ========

The case
--------

``reset_in_traffic`` is the last case of ``tests/cases/registers.txt``, so it
runs in the ``registers`` run and the bench keeps its twelve runs. The
reference model writes it like the other cases. Its new command
``reset_in_traffic N`` lets the lanes run N core cycles into the frames
queued since the last settle, and the model drops those frames, because the
reset cuts them at a point that it cannot tell.

Before the reset, three contexts (3, 17 and 42) take a first frame each, bad
frames raise the CRC, HCS and type counters, a frame of an unmatched DSID is
counted, an unsequenced frame goes through, and CONTROL holds ``0x80000078``.
Two frames of each flow are then held behind a gap. With ``egress_tready``
held low, the third flow's gap is filled and five frames of 1,200 bytes start
on lanes 3 to 7. The bench checks that the reset meets traffic before it
enters it (at least two lanes still sending, a frame in flight,
``egress_tvalid`` high), and it starts a read of ID on the ring ten ring edges
before the reset::

    [1051587 ns] registers: reset_in_traffic: core reset with 5 lanes busy, 12 frames in flight, 153 free pages and a ring read open
    [1053467 ns] registers: reset_in_traffic: the open read was answered 10, ID reads 52535132 after the reset

The open read must be answered, either done with ``0x52535132`` or not
ready. Every frame sent before the reset is void, and the scoreboard fails
one that leaves egress after it. The case then reads every register: ID,
CONTROL (``0x10``), STATUS (248 free pages, none in flight), the unmatched
and egress frame counts, all 48 lane counters, words 0 and 1 of all 50
contexts and words 2 and 3 of the three contexts used. The same flows are
then sent again from the same sequence numbers, out of order across all
eight lanes, with context 42 left disabled, and the frames at egress, the
context words and the counters are compared with the model.

The fault
---------

``signoff/faults/held_slots_kept.patch`` leaves the window's occupancy
bitmaps out of the core reset. Sign-off's faults check caught it in the
``registers`` run::

    faults held_slots_kept pass caught by bench:run/test=registers: BENCH FAIL

Its log, after the reset::

    ERROR [1246754 ns, core edge 106935] frame 121 was sent before a core reset and left egress after it
    ERROR [1251534 ns, core edge 107345] reset_in_traffic: frame 137 (DSID 32003 sequence_number 702) did not leave egress
    ERROR [1254444 ns, core edge 107594] reset_in_traffic: register (010f) reads 02000002, expected 00000004 under mask ffffffff
    ERROR [1307244 ns, core edge 112123] reset_in_traffic: register (0002) reads 003c010e, expected 000000f8 under mask ffffffff

The stale slots release pages of frames held before the reset, drop the new
frames of those numbers as duplicates and leave STATUS at 270 free pages and
60 frames in flight. A first version of the case filled every gap before the
reset, so no frame was held when it came, and a scratch build of the bench
with the fault passed all twelve runs (seed 1). No other run catches it, and
the case now leaves the held frames of two flows in the window.

Entry timing
------------

``tb/reset_entry_tb.sv`` runs ``rsq_clock_reset`` alone, enters a 16-cycle
core reset at each of the four divider phases, and checks on which edge
``core_reset_delayed``, ``half_reset``, ``quarter_reset`` and a divided
register of each domain change. Silicon's view is built in the testbench from
the value of ``core_reset_delayed`` held before each divided edge.
``tests/test_reset_entry.sh`` ran it on the RTL::

    A + 1 a half edge, A + 7 a quarter edge: delayed A + 6, half_reset A + 7 / 7, cleared A + 9 / 9, quarter_reset A + 7 / 7, cleared A + 11 / 11
    A + 6 a quarter edge: delayed A + 6, half_reset A + 6 / 8, cleared A + 8 / 10, quarter_reset A + 6 / 10, cleared A + 10 / 14
    A + 1 a quarter edge: delayed A + 6, half_reset A + 7 / 7, cleared A + 9 / 9, quarter_reset A + 9 / 9, cleared A + 13 / 13
    A + 6 a half edge, A + 8 a quarter edge: delayed A + 6, half_reset A + 6 / 8, cleared A + 8 / 10, quarter_reset A + 8 / 8, cleared A + 12 / 12
    ENTRY PASS

With ``tests/cases/reset_tail_short.patch`` (three stages of
``reset_tail``) it fails on every phase, and the script passes only then.
``rsq_clock_reset.sv`` of 6c50318, whose ticks have no reset, gives the same
four lines, so clearing the ticks changes nothing at reset entry. The
specification's table is taken from these lines.

Results
-------

Sign-off's bench, coverage, mutants and faults (``signoff run
signoff/crochet_rsq.toml -j 4 --only design,bench,coverage,mutants,faults``)
ran on a clone of 2d13241 before the change and on the working checkout with
the four commits after it, with other jobs on the machine at a load of 9 to
17. Seconds are the processor time of each run as sign-off reads it.
Instructions are the ``I refs`` of ``valgrind --tool=cachegrind
--cache-sim=no`` on each sign-off's own binary, run as ``+test=NAME
+verilator+seed+1 +period_ns=11.659``, in billions.

======================  =========  =========  ============  ============
Run                     s before   s after    G before      G after
======================  =========  =========  ============  ============
workload                1.507      1.820      7.79          7.79
latency                 2.631      2.167      9.60          9.60
backpressure            2.196      1.326      7.52          7.52
jumbo                   0.688      0.891      3.76          3.76
resets                  3.343      4.116      15.30         15.30
ordering                3.288      3.660      11.70         11.70
registers               2.742      5.056      11.83         16.34
timeouts                7.808      8.388      26.65         26.65
ring_reset_rewrite      0.700      0.514      2.49          2.49
flush_line_rate         0.752      1.003      4.05          4.05
scan_ring               0.008      0.005      0.03          0.03
counter_limits          1.619      1.546      7.64          7.64
All twelve              27.3       30.5       108.35        112.85
======================  =========  =========  ============  ============

=====================  =====================  =====================
Figure                 Before (2d13241)       After
=====================  =====================  =====================
Runs                   12                     12
Lines                  98.22 % (1766/1798)    98.22 % (1766/1798)
Branches               96.89 % (873/901)      96.89 % (873/901)
Mutants, all           29 of 30               29 of 30
Mutants, control       18 of 20               17 of 20
Faults                 not run                3 of 3
=====================  =====================  =====================

The control mutant that moved is number 94, bit 1 of
``window_port1_enable``, a survivor in Release 1.4's record. Before, sign-off
judged it hung in ``resets``, whose log is empty, at the heavier load of that
run. Run again alone with each sign-off's mutant build, ``resets`` passes it
in 7.5 s (before) and 6.2 s (after), against 3.3 to 4.1 s without a mutant,
so both benches leave it a survivor and the count is 17 of 20 either way.
Mutant 92, a lane counter cleared to ``0x800``, was caught in ``resets``
before and is caught in ``registers`` by ``reset_in_traffic`` now.

The case costs 4.50 billion instructions and 0.36 ms of simulated time in
the ``registers`` run (0.95 ms to 1.31 ms), nearly all of it in the
293 register accesses of the case file.

The four-state simulator ran ``registers`` and ``resets`` on the RTL with
``tools/bench.mk`` (``bench-poppy``, seed 1), and both passed with the same
lines as above.

Netlists of Release 1.5
-----------------------

Sign-off's gatesim (``signoff run signoff/crochet_rsq.toml -j 4 --only
gatesim``) runs the twelve runs on the synthesized netlist and on the
netlist of the routed layout in ``build/crochet_rsq``, from three random
starts and from all ones. It ran on the synthesized netlist of Release 1.5
(``synth.v``, MD5 ``ee5d4fe7``) and the routed layout that stood there at the
time (``final.def``, MD5 ``d187da7a``), with the bench of a494b70, and every
item passed::

    PASS  gatesim      24 of 24 items passed, 1556 s

In all eight ``registers`` runs the reset met the same traffic as on the RTL
(5 lanes busy, 12 frames in flight, 153 free pages, the open read answered
not ready). A ``registers`` run took 22 to 26 s of processor time on the
synthesized netlist and 183 to 190 s on the routed one.

The layout was built again while that check ran, so it ran a second time on
the new one (``final.def``, MD5 ``52ded19b``, ``final.v`` ``bd0fa113``, the
same ``synth.v``), whose files stayed unchanged through the run::

    PASS  gatesim      24 of 24 items passed, 1426 s

The eight ``registers`` runs printed the same two lines as the RTL.

Not checked
-----------

- Silicon's view of the entry is modelled only in the entry testbench. The
  whole bench runs in zero-delay simulation, where the divided registers see
  the new values, so it shows that the state that differs is cleared, not
  what silicon holds in between.
- The case runs at seed 1 and at one reset point. The existing ``resets``
  run sweeps the reset across the bridge and the lane-to-core transfer.
- The specification's table of directed cases, outside the Clocking section,
  does not list ``reset_in_traffic`` yet.
