Testbench speed
===============

Sign-off builds the testbench with Verilator (``--binary --timing``), runs
the twelve entries of ``bench.plusargs`` in ``design.json`` from the
project's root with ``+period_ns=11.659`` added, and allows 40 s of
simulation for all of them together (``rtl_simulation_s``). Release 1.1's
testbench needed 36.2 s in its release run and more than 40 s while other
jobs shared the machine. This record covers the commits that make the
testbench faster and the checks added to it before it is frozen.

Cause
-----

Every time step with an event costs a whole pass over the design, so the
time follows the number of steps. A core cycle of Release 1.1's
testbench took five steps: the rising edge, the step 1 ns later in which
every SRAM model drives its outputs to x (its ``T_HOLD``), the testbench's
own step 2 ns after the edge, the falling edge, and the step 3 ns after it
in which the SRAM read data arrives. Each ring cycle added three more: its
rising edge, the testbench's step 5 ns later, and its falling edge.

The run ``timeouts`` took 5.9 to 11.2 s in the sign-offs of 15bc01c below,
about a quarter of the total. It simulates 1.94 ms, or about 166,000 core
cycles, and 149,293 of them are waits that its case file asks for: ``settle`` lines of 72,100 cycles in all
and ``ticks`` lines of nine ticks (77,193 cycles). They let the timeouts of
2 and 5 ticks that the cases program lapse, and the guard and skip rules
of the skew timer need them. The case file is written by the reference
model, so the testbench cannot shorten them. Its time per simulated cycle
was that of the other runs. ``jumbo`` waited three ticks after its last
frame, whatever the drain needed.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - e0f9b54
     - Every input changes on the falling edge of its clock, in a step that
       the clock already takes, in place of 2 ns after the core edge and
       5 ns after the ring edge. This is the change that the trial measured.
   * - d1c1ef1
     - ``clk_core`` is high for 1 ns of each period, so that its falling edge
       shares the step of the SRAM models' ``T_HOLD``, and a core cycle takes
       three steps. This alone saved 14% to 15% of the instructions of
       ``workload``, ``resets``, ``timeouts`` and ``counter_limits``. Every RTL register takes the rising edge, and the SRAM
       read data still arrives 3 ns after the falling edge, long before the
       next rising edge, so the order of events in a cycle is unchanged. The
       case runner stops ``clk_ring`` during ``settle`` and ``ticks``, when
       the answer to its last access has come back. ``jumbo`` polls the
       status register until the drain is done, bounded at two ticks and
       6,000 cycles after its last frame, and checks each flow's skip count
       against the holes that its dropped frames left.
   * - a5d05ea
     - The checks listed below.
   * - 5f04d02
     - Comments only.

Instructions executed
---------------------

Each figure is the ``I refs`` line of ``valgrind --tool=cachegrind
--cache-sim=no`` on the binary built with sign-off's Verilator command,
run as ``+test=NAME +seed=1 +period_ns=11.659``, in billions. 15bc01c is
the main branch before these changes, whose testbench is revision 1's as
Release 1.1 ran it, reading its case files from ``tests/cases``. Every run
passed in every column.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - 15bc01c
     - e0f9b54
     - d1c1ef1
     - a5d05ea
   * - ``workload``
     - 10.65
     - 8.86
     - 7.64
     - 7.64
   * - ``latency``
     - 13.78
     - 11.43
     - 9.78
     - 9.78
   * - ``backpressure``
     - 10.52
     - 8.75
     - 7.51
     - 7.51
   * - ``jumbo``
     - 10.20
     - 8.46
     - 3.77
     - 3.77
   * - ``resets``
     - 18.87
     - 15.68
     - 13.42
     - 15.54
   * - ``ordering``
     - 18.28
     - 15.17
     - 12.09
     - 12.09
   * - ``registers``
     - 17.17
     - 14.25
     - 12.09
     - 12.09
   * - ``timeouts``
     - 35.11
     - 29.18
     - 21.43
     - 21.44
   * - ``ring_reset_rewrite``
     - 3.19
     - 2.65
     - 2.27
     - 2.51
   * - ``flush_line_rate``
     - 5.79
     - 4.81
     - 4.12
     - 4.12
   * - ``scan_ring``
     - 0.04
     - 0.03
     - 0.03
     - 0.03
   * - ``counter_limits``
     - 10.85
     - 9.03
     - 7.71
     - 7.71
   * - Total
     - 154.4
     - 128.3
     - 101.9
     - 104.2

Release 1.1 was given as 153.7 billion, and the trial of the falling edge
alone as 127.2 billion. The checks of a5d05ea cost 2.3 billion, nearly all
in ``resets``.

Sign-off time
-------------

``rtl_simulation_s`` from ``signoff run signoff/crochet_rsq.toml --only
design,bench -j 4`` on a clean clone of each commit, in the order run on
25 December, with the load average from ``uptime`` just before and just
after each sign-off (for the first, readings four minutes before and five
after). The testbench itself takes four of the 15 cores, so a load well
above 4 means other jobs. Sign-off makes four runs at a time, and the
figure varies by a quarter between sign-offs of one commit at the same
load.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - Load before, after
     - ``rtl_simulation_s``
   * - 15bc01c
     - 16.0, 9.5
     - 36.0 s
   * - 15bc01c
     - 1.4, 2.3
     - 27.3 s
   * - e0f9b54
     - 1.2, 2.2
     - 27.3 s
   * - d1c1ef1
     - 2.2, 2.6
     - 18.9 s
   * - 15bc01c
     - 1.8, 1.9
     - 36.2 s
   * - e0f9b54
     - 1.9, 2.0
     - 28.0 s
   * - d1c1ef1
     - 2.0, 2.1
     - 22.0 s
   * - 5f04d02
     - 2.3, 4.1
     - 25.7 s
   * - 15bc01c
     - 4.1, 3.9
     - 40.6 s
   * - 5f04d02
     - 3.9, 4.8
     - 26.8 s
   * - 15bc01c
     - 4.8, 5.0
     - 42.7 s
   * - 5f04d02
     - 1.0, 2.2
     - 22.3 s
   * - 15bc01c
     - 2.2, 2.7
     - 31.4 s
   * - 5f04d02
     - 2.7, 4.0
     - 25.6 s
   * - 15bc01c
     - 4.0, 4.7
     - 33.2 s
   * - 5f04d02
     - 10.8, 15.2
     - 24.9 s
   * - 15bc01c
     - 15.2, 15.6
     - 32.7 s
   * - 5f04d02
     - 15.6, 17.1
     - 19.4 s
   * - 15bc01c
     - 17.1, 16.2
     - 30.3 s

At a load of 5 or less, 15bc01c took 27.3 to 42.7 s and 5f04d02 22.3 to
26.8 s. With other jobs at a load of 10.8 to 17.1, 15bc01c took 30.3 to
36.0 s and 5f04d02 19.4 and 24.9 s. ``timeouts`` took 5.9 to 11.2 s of these
at 15bc01c and 3.7 to 5.3 s at 5f04d02.

The whole check of ``--only lock,design,bench,coverage,mutants``, into a
build folder of its own, on the tree of a5d05ea at a
load of 4.2 to 8.0, passed with 25.8 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 410 s

Coverage is 98.099% of lines (1,755 of 1,789) and 96.763% of branches (867
of 896), as in Release 1.1. The mutants check caught 29 of 30 over all
modules and 18 of 20 in control logic. Its three survivors are the three
mutants that the specification lists as changing nothing at a port
(``inputs_open`` at ``settle_count`` 7, bit 1 of ``window_port1_enable`` and
``result_head`` loaded in phase 3), so no better test can catch them.

Checks added
------------

The Verification section of the specification states some checks that the
testbench did not make. a5d05ea adds them:

- ``latency`` fails when an in-order frame takes more than 24 cycles. It
  only printed a note before.
- ``workload`` fails when its line-rate phase carries less than two bytes a
  cycle. Admission drops that were counted passed before.
- The ring monitor fails on a frame cut short by a new start and on a byte
  during a ring reset.
- ``backpressure`` drops ``egress_tready`` for single cycles only in its
  last phase, and its stalls give the stated shares (29.5%, 49.2% and 9.8%
  in the log). Its last phase had stalls of up to 13 cycles before.
- ``resets`` follows every core reset with clean lane frames at E0 + 16 and
  with a read of the identification whose last byte is taken on the second
  ring edge after E0 + 5, the first allowed, or as soon as the ring is free
  when the access that the reset cut is still on it. The long core reset and
  the resets across a bridge transfer had neither, and no core reset had a
  placed access. Both resets together are followed by the ring's own first
  access, which must be answered 01.
- ``ring_reset_rewrite`` ends with every frame accounted for and no page
  leaked.

Each check was seen to fail on a faulty copy of the RTL, made outside the
project:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Fault
     - Run
     - First error
   * - The intake takes a descriptor in one slot of four
     - ``latency``
     - largest latency 28 cycles is over the 24-cycle requirement
   * - Admission limited to six frames in flight
     - ``workload``
     - line-rate phase carried 4013 lane bytes in 24000 core cycles, below
       two bytes a cycle (after the older accounting errors)
   * - ``ring_out_valid`` kept through a ring reset
     - ``resets``
     - ring_out byte 00 at ring edge 10435 during a ring reset
   * - A second start in the middle of each answer
     - ``registers``
     - ring frame cut after 4 bytes by a new start at ring edge 31
   * - One more ring register before the core reset synchronizer
     - ``resets``
     - read of ID with its last byte on ring edge 967 after the core reset
       answered 0002000000000000
   * - A skip does not write word 3
     - ``jumbo``
     - lane 4: frames delivered 101 by round, 0 skips counted, expected 1
   * - A write of word 0 takes effect without the drain
     - ``ring_reset_rewrite``
     - 30 frames still in flight after 20000 cycles

The testbench of d1c1ef1 passes the synchronizer fault and the fault of
the word 0 write. Its latency check was only a note.

Not checked
-----------

The gate-level runs of sign-off (``gatesim``) were not made with the new
clock shape, because the layout was being rebuilt at the time. The
testbench was run once on the four-state simulator, with the four-state
target of ``tools/bench.mk`` on 5f04d02, and all twelve runs passed. ``flush_line_rate``
still waits up to two ticks for the late guard of its first frame. The
table of directed cases in the specification lists neither ``every_slot``
of ``ordering.txt`` nor ``guard_ticks`` of ``timeouts.txt``, which both
files contain.
