Release 1.5
===========

Release 1.5 carries revision 2 of the design in every layer. The RTL,
reference model, testbench and case files hold it, the layout is built again
from synthesis, and only the outline, the pins and their order are Release
1.1's. Against Release 1.4 the core reset clears both clock ticks, the spares
are placed by reach, the crossing skew is measured over every register pair
and the clock figures come at three corners.

.. image:: release_1_5.png
   :width: 400
   :alt: Routed layout of Release 1.5 with every spare cell ringed in cyan

The picture (``make spare_picture``) rings every spare cell in cyan. The
groups cover the lane column west of the banks, the logic east of them and
the pocket by the clock pins, beside the keep-out in the south-west corner.

Release run
-----------

A clean clone of d4ff9d6 in ``/work/rel15``, placed so that the
locked limits are found, with ``build`` linked to an empty folder, ran::

    make signoff SIGNOFF_ARGS=--record
    make views
    make test-views
    signoff run signoff/crochet_rsq.toml --release --out build/signoff/release

``make signoff`` took about 36 minutes from an empty build and ended::

    SIGNOFF PASS crochet_rsq: 31 passed; not applicable: rebuilt, levels, record
    clock report, func mode at ss_100C_1v60
    clock report: all targets met
    PASS spare_list: doc/spare_cells.txt matches the layout
    PASS unknown_flops: the 8577 unknown registers are those of doc/unreset_flops.txt
    PASS crossing_table: no negative slack in any crossing
    PASS spare_reach: 16185 registers and clock gates within 190 um of a group and 450 um of their domain's spare flop, 444 in listed classes

with every other own check passing and nothing open. ``make views`` passed
17 of 17 (``PASS port_timing_ss: 780 port figures within 50 ps``, the widest
36.5 ps on the hold of ``egress_tready``), ``make test-views`` ended ``TEST
PASS: the check fails on every broken view``, and the release run, 1,520 s,
ended::

    PASS  frozen       4 of 4 items passed, 171 s
    PASS  faults       3 of 3 items passed, 52 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS crochet_rsq: 32 passed; not applicable: rebuilt, levels

The clone's routed DEF has the same SHA-256 (7e9f62ec...) as the layout of
the working checkout on which the figures below were first taken, so the
flow repeated exactly.

Before the release run, sign-off of the same layout in the working checkout
ended with 31 checks passed and ``record`` failed, on one figure::

    fail excepted_endpoints: 13865, recorded as 13862 (within 0.02)

The shift mode's false path to every D pin covers the functional D pins of
the netlist, and Release 1.5's netlist has seven more sequential cells than
Release 1.4's (16,675 against 16,668 in the routed netlists, clock gates
included), from the new spare flops, revision 2's register bit and a new
synthesis. The endpoints were not matched one by one. The release run's
``--record`` writes the new figure.

Figures
-------

Timing is sign-off's, at the corners given. Insertion delay and skew come
from ``make clock_report_corners`` on sign-off's extraction, without the 5%
on-chip variation derate, and Release 1.4's column is the same report on its
ECO layout and extraction (so its figures differ from those in its own
record, which counted the derate on the flow's extraction).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup, func, ss / tt / ff (ns)
     - +1.393 / +3.459 / +3.920
     - +1.413 / +3.289 / +3.834
   * - Hold, func, ss / tt / ff (ns)
     - +0.274 / +0.165 / +0.068
     - +0.445 / +0.197 / +0.094
   * - Setup, shift, ss / tt / ff (ns)
     - +24.057 / +26.116 / +27.158
     - +23.656 / +25.907 / +27.011
   * - Hold, shift, ss / tt / ff (ns)
     - +0.196 / +0.080 / +0.035
     - +0.444 / +0.192 / +0.094
   * - Gate enable setup at ss, SRAM / other gates (ns)
     - +2.856 / +1.462
     - +2.793 / +2.038
   * - Insertion at ss, core / half / quarter (ns)
     - 3.467 / 3.621 / 3.750
     - 3.404 / 3.540 / 3.770
   * - Skew at ss, core / half / quarter (ns)
     - 0.588 / 0.305 / 0.429
     - 0.445 / 0.230 / 0.494
   * - Insertion at tt, core / half / quarter (ns)
     - see ``runs/crossing_skew_pairs.rst``
     - 1.905 / 1.917 / 2.037
   * - Insertion at ff, core / half / quarter (ns)
     - see ``runs/crossing_skew_pairs.rst``
     - 1.272 / 1.271 / 1.347
   * - Skew at tt and ff, core / half / quarter (ns)
     - see ``runs/crossing_skew_pairs.rst``
     - 0.267 / 0.148 / 0.277 and 0.173 / 0.103 / 0.183
   * - Worst crossing skew, every register pair, ss (ns)
     - 0.432 (``clk_quarter`` to ``clk_core``)
     - 0.520 (``clk_quarter`` to ``clk_core``)
   * - The same with the derate (ns)
     - core 3.640, crossing 0.454
     - core 3.574, crossing 0.546
   * - Crossing table, worst setup / hold (ns)
     - +2.043 / +0.131
     - +2.161 / +0.189
   * - IR drop, worse rail
     - 0.57%
     - 0.44%
   * - Power on the workload at ss (mW)
     - 67.65
     - 67.92
   * - Power: clock / macro / sequential / combinational (mW)
     - 27.09 / 30.92 / 5.42 / 4.21
     - 27.47 / 30.92 / 5.46 / 4.06
   * - Power: internal / switching / leakage (mW)
     - 23.74 / 15.39 / 0.52
     - 23.93 / 15.47 / 0.52
   * - DRC markers, LVS faults, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - Synthesized cells
     - 39,654 (revision 2's proof netlist)
     - 39,565
   * - Spare cells
     - 703 (45 groups, 28 flops), 11 used
     - 1,071 (68 groups, 51 flops), none used
   * - Coverage, lines / branches
     - 98.22% / 96.89%
     - 98.22% / 96.89%
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Faults caught
     - 1 of 1 in each of its two configurations
     - 3 of 3
   * - Bench, twelve runs (billion instructions, s)
     - 108.35, 24.7
     - 112.85, 23.9

The core skew at ss fell from 0.588 to 0.445 ns and the core insertion delay
from 3.467 to 3.404 ns. The latest quarter sink moved 20 ps later, and the
widest crossing pair is now ``g_lane[6].u_lane.reserve_pages[1]`` into
``u_page_manager.pair_pages[3][3]`` at 0.520 ns. The bench's instructions
are the ``I refs`` of cachegrind on sign-off's own bench binary, one run at a
time with seed 1 (all twelve passed), and its seconds are sign-off's
``rtl_simulation_s``. The ``registers`` run grew from 11.83 to 16.34 billion
instructions with the case ``reset_in_traffic`` (``runs/reset_mid_traffic.rst``).

Clock trees
-----------

Before the trees were built again, the clock report of the first Release
1.5 layout (spares by the old pitch) on sign-off's extraction found the
latest core sinks in lane 1's counter bank and the widest crossing pair at
``u_page_manager.reserve_granted[6]`` into
``g_lane[6].u_lane.u_info_fifo.g_entry[1].good``, a pair that the
endpoint-only measure did not see (``runs/crossing_skew_pairs.rst``, which
also gives the reasons). The trees of the new placement were built with the
spare flops among their sinks. The tree trial on the placed layout, on the
placement estimate (``make clock_report_cts``), met every limit before
routing::

    PASS core insertion delay at most 3.5 ns: 3.272
    PASS quarter insertion delay at most 4.0 ns: 3.685
    PASS clk_quarter to clk_core skew at most 0.6 ns over every register pair: 0.595 over 1108 pairs

On the routed layout and sign-off's extraction at ss::

    PASS core insertion delay at most 3.5 ns: 3.404
    PASS core skew at most 0.6 ns: 0.445
    PASS quarter insertion delay at most 4.0 ns: 3.770
    PASS clk_quarter to clk_core skew at most 0.6 ns over every register pair: 0.520 over 1108 pairs
    clock report: all targets met

In shift mode, where the clock counts from ``clk_scan`` on the north edge,
the latest sinks at ss arrive at 5.554 ns (core), 5.438 ns (half) and
5.729 ns (quarter), with the same skews as in functional mode and a widest
crossing pair of 0.391 ns (``clk_quarter`` to ``clk_half``). These are
reported and not held to the insertion limits.

The latest core sinks are ``u_descriptor_queue.g_entry[3]`` registers at
3.404 ns, 1,908 um from the core mux behind the feed root and their gate
copy, and the latest quarter sink is in lane 7's info FIFO (3.770 ns). No
margin goal was set and no tree setting changed, so the 96 ps of core margin
come from the new placement. With the derate the core reads 3.574 ns, over
the limit, which the README gives as open.

Spares and reset
----------------

``make spare_reach`` on the routed layout::

    PASS spare_reach: 16185 registers and clock gates within 190 um of a group and 450 um of their domain's spare flop, 444 in listed classes

The four-state checks on both netlists::

    PASS reset_four_state                (RTL, synthesized and routed netlist)
    PASS unknown_flops: the 8577 unknown registers are those of doc/unreset_flops.txt

Both fail on Release 1.4's netlists (40 lane counter bits unknown and
``ring_out_data`` 0X at 24,403 ns), which their failing cases show. The
spare trial made both of Release 1.4's failed reset fixes in metal on a
copy of this layout, inside every electrical limit
(``runs/spare_trial_1_5.rst``).

Not checked
-----------

The spare trial's layout did not go through sign-off's DRC, LVS,
equivalence or gate simulation. The flow's own stage reports still read the
constraints before the wires (``runs/report_extraction.rst``). Release 1.4's
tt and ff clock figures are in ``runs/crossing_skew_pairs.rst`` with the
derate, and were not taken again without it.
