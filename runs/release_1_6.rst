Release 1.6
===========

Release 1.6 makes revision 3, the EuroDOCSIS tick, in metal alone on
Release 1.5's routed layout. CONTROL bit 30 selects a skew timer tick of
11,123 core cycles in place of 8,577, so that the 111.232 MHz part of the
EuroDOCSIS SoC keeps 100 us timeouts, and the identification reads
0x52535133. Main's RTL, scripts and testbench stay Release 1.5's, and
``make`` still builds Release 1.5's layout. Revision 3's RTL, model,
testbench and case-file changes are the patches in ``eco/``, and the gate
list ``metal/rev3.txt`` wires them through 28 of the spares that Release 1.5
placed by reach. Only met1 to met4 and their vias change. The block is
signed off at 85.77 MHz only, and ``runs/eurodocsis_timing_study.rst``
measures how far the layout stands from 111.232 MHz.

.. image:: release_1_6.png
   :width: 400
   :alt: Routed layout of Release 1.6 with the 28 spares of the change ringed in magenta

The picture (``make metal-picture METAL_GATES=metal/rev3.txt``) rings the
used spares in magenta: flop 27_0 and group 30 by the register block, group
65 by the ring node, group 32 on the way to the timer and group 34 beside
the skew timer's count.

Release run
-----------

A clean clone of 78e2874, placed so that the locked limits are found, with
``build`` linked to an empty folder, ran::

    make signoff SIGNOFF_ARGS=--record
    make views
    make test-views
    signoff run signoff/crochet_rsq.toml --release --out build/signoff/release
    signoff run signoff/crochet_rsq_rev3.toml --release --out build/signoff/release-rev3

``make signoff`` took 56 minutes from an empty build. It built Release 1.5's
layout again, with the same SHA-256 (7e9f62ec...) as Release 1.5's release,
signed it off, applied the gate list, proved the edited netlist, routed,
streamed and signed off the ECO layout, whose SHA-256 (b9d6df0f...) equals
the working build's, and ran every own check of both. In order, the log
gives Release 1.5's verdict, the gate list, the proof of the edited netlist
before routing, the held route and the ECO layout's verdict and checks::

    SIGNOFF PASS crochet_rsq: 31 passed; not applicable: rebuilt, levels, record
    eco_gates: 28 spares used in 5 groups, 69 pins moved, 57 nets touched
    signoff run build/metal/rev3/edited.toml --only equiv --out build/signoff/crochet_rsq-rev3-edited
    PASS  equiv        6 of 6 items passed, 24 s
    held_route: 1 met1 stubs on nets left with their driver alone
    no router violation on a changed net
    SIGNOFF PASS crochet_rsq-rev3: 31 passed; not applicable: rebuilt, levels, record
    PASS held trees func_ss_100C_1v60: 24 rows within 0.005 ns of Release 1.5
    the 28 spares used since Release 1.5 are those of build/metal/rev3/spares_used.txt
    PASS spare_reach: 16187 registers and clock gates within 190 um of a group and 450 um of their domain's spare flop, 444 in listed classes

with every other own check passing and nothing open (``signoff/pending`` is
empty). ``make views`` wrote the views from the ECO layout and passed 17 of
17 (``PASS port_timing_ss: 780 port figures within 50 ps``, the widest
36.5 ps on the hold of ``ring_in_start`` and 35.6 ps on ``egress_tready``),
and ``make test-views`` ended ``TEST PASS: the check fails on every broken
view``. The release run of Release 1.5's layout took 1,405 s and ended::

    PASS  frozen       4 of 4 items passed, 145 s
    PASS  faults       3 of 3 items passed, 93 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS crochet_rsq: 32 passed; not applicable: rebuilt, levels

The release run of the ECO layout took 1,561 s and ended::

    PASS  frozen       11 of 11 items passed, 253 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 98 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS crochet_rsq-rev3: 32 passed; not applicable: rebuilt, levels

The commits after 78e2874 bring the sign-off record and the crossing tables
from the clone and change documents, this record and the picture. None of
them changes the RTL, the patches, the gate list, the constraints or the
flow.

The change
----------

The gate list names existing nets by register pins, and every net found by
function was checked on every pattern of its cone's inputs (for example
``_19769_ computes u_clock_reset.core_reset | tick on all 32768 patterns of
its 15 inputs``). ``make metal-edit`` applied it to a copy of Release 1.5's
routed DEF (``eco_gates: 28 spares used in 5 groups, 69 pins moved, 57 nets
touched``), and sign-off's equivalence passed on the edited netlist before
any routing (``make eco-equiv-edited``, ``PASS equiv 6 of 6``). The same
proof on Release 1.5's unedited layout fails, as it must::

    fail registers: 9 of 13747 registers' next states differ from the synthesised netlist: u_registers.bridge_read_data[0], u_registers.bridge_read_data[30], u_resequencer.u_skew_timer.tick_count[10], u_resequencer.u_skew_timer.tick_count[12], u_resequencer.u_skew_timer.tick_count[13] and 4 more
    note: 2 registers of the synthesised netlist have no partner: u_registers.access_data[30], u_registers.euro_tick

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Part
     - Spares
     - Cells
   * - Write data bit 30
     - flop 65_0, group 65
     - ``mux2_1`` on the access data's clock gate enable, from
       ``u_ring_node.frame_data[30]``
   * - ``euro_tick``
     - flop 27_0, group 30
     - ``mux2_1`` on the low-water mark's enable, ``and2_1`` with the reset,
       ``buf_2`` toward the timer
   * - Read data bit 30
     - group 30
     - ``nand3_1``, ``inv_2``, ``nand2_1``
   * - Identification bit 0
     - group 30
     - ``a22oi_1``, ``nand2_1``, ``nor2_1``, ``o21ai_1``
   * - Long tick enable
     - group 32
     - ``and2_1``
   * - Restart and seven count bits
     - group 34
     - ``and2_1`` and 12 more, one or two a bit, a ``conb_1`` high output
       on one ``o21ai_1`` input

Three lists came before the committed one, each traced to its cause:

* The first left the old D nets of count bits 13, 12 and 10 without loads,
  and the router left a met1 minimum area marker at each driver's contact
  (``FAIL metal-layout: the router left 3 violations on changed nets``). The
  list was written again so that every count bit's D net keeps a load.
* The second passed frozen and slack but failed electrical at ss: the
  identification bit's ``o21ai_0`` drove 28.7 fF against 26.56 fF (slew
  1.581 ns against 1.491 ns) to group 30's ``xor2``, 114 um away, and count
  bit 1's ``nor3_1`` drove 30.37 fF against 29.31 fF. Bit 1 moved to group
  34's nearest ``nor2``.
* The third rebuilt the identification bit from that ``o21ai_0``'s inputs,
  and the ``a221oi_1`` among them then read 33.43 fF against 32.97 fF and
  1.796 ns. The committed list builds the bit from the registers and the
  stronger decode terms, leaves the ``o21ai_0`` without a load, and the held
  route gives its contact a 0.3 um met1 stub along its old wire
  (``held_route: 1 met1 stubs on nets left with their driver alone``), so
  no router marker is left.

``make metal-layout`` routed the 57 nets with every other net held. Its
global route ended with 1 track of overflow on 1 gcell edge, which the
detailed router resolved (``no router violation on a changed net``). Each changed net's length, load and
slew before and after, on the start's extraction and sign-off's extraction
of the ECO layout at ss, against its driver's Liberty limit and the SDC's
1.5 ns (``make metal-nets``, ``PASS metal-nets: 57 changed nets within their
drivers' load and slew limits``):

.. code-block:: text

   net                                  driver                              pins um before  um after fF before  fF after fF limit ns before  ns after ns limit
   spare_65_low                         spare_65_conb_1_0/LO                  29     131.6      33.1     108.2      79.8   1921.0     0.005     0.003    1.000
   spare_65_mux2_1_0_x                  spare_65_mux2_1_0/X                    2       0.2     105.4       0.0      22.8    108.0     0.000     0.336    1.495
   spare_65_core_flop_0_scan_q          spare_65_core_flop_0/Q                 4      60.9     226.9      13.7      48.7    102.5     0.218     0.719    1.500
   u_ring_node.frame_data\[30\]         u_ring_node.frame_data\[30\]$_DFFE_PP_/Q     4      58.1     137.0      14.7      30.5    107.1     0.252     0.454    1.500
   _05066_                              _30324_/X                             11     239.3     305.9      59.2      78.2    189.5     0.485     0.632    1.500
   spare_27_low                         spare_27_conb_1_0/LO                  33     304.1     192.2     137.9     113.7   1921.0     0.004     0.005    1.000
   spare_30_mux2_1_0_x                  spare_30_mux2_1_0/X                    2       0.2     260.4       0.0      49.5    108.0     0.000     0.691    1.495
   spare_27_core_flop_0_scan_q          spare_27_core_flop_0/Q                 5      32.7     258.0       7.8      60.1    102.5     0.137     0.885    1.500
   spare_30_low                         spare_30_conb_1_0/LO                   9      35.7      24.0      86.1      30.9   1921.0     0.003     0.002    1.000
   spare_30_and2_1_0_x                  spare_30_and2_1_0/X                    2       0.2       4.1       0.0       2.7     98.9     0.000     0.087    1.500
   _04810_                              _30068_/Y                              4      73.3     121.2      20.8      33.0     93.4     0.358     0.536    1.486
   net7301                              rebuffer7300/X                        18     290.3     331.2      72.5      84.8    198.7     0.557     0.649    1.500
   spare_30_buf_2_0_x                   spare_30_buf_2_0/X                     2       0.2     371.0       0.0      69.6    198.7     0.000     0.539    1.500
   _23708_                              _48867_/X                             13      75.9     178.3      38.7      64.6    100.7     0.586     0.962    1.494
   _02595_                              _27853_/X                             16     113.8     216.5      59.5      84.3    172.1     0.527     0.738    1.495
   spare_30_nand3_1_0_y                 spare_30_nand3_1_0/Y                   2       0.2      13.4       0.0       4.9     63.2     0.000     0.284    1.488
   _23796_                              _48955_/X                              2      58.8      16.1      10.9       7.9     98.9     0.199     0.157    1.491
   spare_30_inv_2_0_y                   spare_30_inv_2_0/Y                     2       0.2       7.1       0.0       4.1    209.7     0.000     0.055    1.498
   spare_30_nand2_1_0_y                 spare_30_nand2_1_0/Y                   2       0.2      46.8       0.0      10.0     93.4     0.000     0.180    1.486
   u_registers.decode_global            u_registers.decode_global$_DFFE_PP_/Q    15      98.6     216.8      48.9      78.1    102.5     0.722     1.144    1.500
   u_registers.global_value\[0\]        u_registers.global_value\[0\]$_DFFE_PP_/Q     4      14.9     149.4       6.7      35.5    102.5     0.121     0.530    1.500
   u_registers.low_water\[0\]           u_registers.low_water\[0\]$_SDFFE_PP0P_/Q     5      87.3     154.6      24.1      40.2    102.5     0.367     0.597    1.500
   spare_30_a22oi_1_0_y                 spare_30_a22oi_1_0/Y                   2       0.2      12.0       0.0       5.1     55.9     0.000     0.321    1.500
   _23717_                              _48876_/Y                              9      91.0     152.9      32.4      48.4     63.2     0.758     1.116    1.488
   spare_30_nand2_1_1_y                 spare_30_nand2_1_1/Y                   2       0.2       2.4       0.0       2.9     93.4     0.000     0.238    1.486
   _23711_                              _48870_/Y                              3       7.9     142.1       4.2      37.2     50.4     0.216     1.088    1.479
   spare_30_nor2_1_0_y                  spare_30_nor2_1_0/Y                    2       0.2      10.0       0.0       5.0     50.4     0.000     0.217    1.479
   net1780                              rebuffer1780/Y                        22     128.6     190.2      69.7      85.7    209.7     0.509     0.622    1.498
   _23715_                              _48874_/Y                              3       1.1     120.0       1.8      27.7     55.9     0.225     0.990    1.500
   spare_30_o21ai_1_0_y                 spare_30_o21ai_1_0/Y                   2       0.2     131.1       0.0      26.5     47.6     0.000     0.856    1.500
   spare_32_low                         spare_32_conb_1_0/LO                  31     189.9     189.3     121.3     115.4   1921.0     0.005     0.008    1.000
   net7628                              rebuffer7627/Y                        20     447.5     525.4     130.7     148.2    360.7     0.554     0.623    1.497
   spare_32_and2_1_0_x                  spare_32_and2_1_0/X                    5       0.2     358.7       0.0      80.8     98.9     0.000     1.225    1.500
   spare_34_low                         spare_34_conb_1_0/LO                   4     185.0     210.5     131.3      52.1   1921.0     0.008     0.014    1.000
   _19769_                              _44941_/Y                             19     141.4     211.4      59.1      85.9    184.0     0.508     0.711    1.500
   spare_34_and2_1_0_x                  spare_34_and2_1_0/X                    5       0.2      56.8       0.0      24.5     98.9     0.000     0.394    1.500
   _19797_                              _44969_/Y                              2       2.1     116.6       2.0      23.9     26.6     0.293     1.303    1.465
   spare_34_mux2_1_0_x                  spare_34_mux2_1_0/X                    2       0.2     113.5       0.0      21.8    108.0     0.000     0.329    1.495
   _19772_                              _44944_/Y                              2       2.5     114.6       2.1      25.1     29.3     0.263     1.250    1.473
   spare_34_nor2_1_1_y                  spare_34_nor2_1_1/Y                    3       0.2       7.3       0.0       6.2     50.4     0.000     0.238    1.479
   spare_34_nand2_1_1_y                 spare_34_nand2_1_1/Y                   2       0.2     103.2       0.0      23.1     93.4     0.000     0.394    1.486
   _19778_                              _44950_/Y                              2       2.7     131.5       2.1      26.3     29.3     0.265     1.306    1.473
   spare_34_nor2_1_0_y                  spare_34_nor2_1_0/Y                    3       0.2       7.3       0.0       6.3     50.4     0.000     0.247    1.479
   spare_34_nand2_1_0_y                 spare_34_nand2_1_0/Y                   2       0.2      94.3       0.0      22.1     93.4     0.000     0.379    1.486
   _19810_                              _44982_/Y                              2       3.6     145.4       2.4      34.8     50.4     0.157     1.024    1.479
   spare_34_xor2_1_0_x                  spare_34_xor2_1_0/X                    2       0.2     134.0       0.0      28.9     45.8     0.000     0.956    1.486
   _19808_                              _44980_/Y                              3       4.5     103.0       2.3      26.2     50.4     0.156     0.785    1.479
   spare_34_a22oi_1_0_y                 spare_34_a22oi_1_0/Y                   2       0.2       9.8       0.0       6.5     55.9     0.000     0.366    1.500
   spare_34_inv_2_1_y                   spare_34_inv_2_1/Y                     2       0.2      87.5       0.0      20.5    209.7     0.000     0.171    1.498
   _19800_                              _44972_/Y                              2       1.8     116.1       2.1      27.1     50.4     0.150     0.811    1.479
   spare_34_a21oi_1_0_y                 spare_34_a21oi_1_0/Y                   2       0.2       4.9       0.0       5.8     44.9     0.000     0.290    1.500
   spare_34_inv_2_0_y                   spare_34_inv_2_0/Y                     2       0.2     120.7       0.0      25.6    209.7     0.000     0.198    1.498
   _19775_                              _44947_/Y                              2       4.7     127.1       2.5      28.7     50.4     0.184     0.857    1.479
   spare_34_conb_1_0_hi                 spare_34_conb_1_0/HI                   2       0.2       9.8       0.0       4.1   1789.9     0.000     0.000    1.000
   spare_34_o21ai_1_0_y                 spare_34_o21ai_1_0/Y                   4       0.2      17.8       0.0      11.1     47.6     0.000     0.403    1.500
   spare_34_nand3_1_0_y                 spare_34_nand3_1_0/Y                   2       0.2     106.0       0.0      23.5     63.2     0.000     0.611    1.488
   _23716_                              _48875_/Y                              1      15.8       0.3       4.4       0.1     26.6     0.326     0.161    1.491

The fullest outputs are count bit 9's ``a211oi_1`` (23.9 of 26.6 fF, 1.303
of 1.465 ns) and bit 3's ``nor3_1`` (26.3 of 29.3 fF), both 90%, then bit
1's ``nor3_1`` (86%) and the long enable's ``and2_1`` (80.8 of 98.9 fF, 1.225
ns). Hold and setup at the 11 changed register D pins come from the layout
timing view (``scripts/layout_timing.tcl`` on sign-off's extraction, func
mode): setup at least +3.404 ns at ss (count bit 2) and hold at least
+0.312 ns at ff (``bridge_read_data[30]``).

Figures against Release 1.5
---------------------------

Release 1.5's figures come from its release run (``runs/release_1_5.rst``),
and where that record gives none (power parts, the VGND drop, gate enable
hold) from the same runs on the working build's copy of its layout, the
same DEF. Release 1.6's come from the sign-off run and own checks of the ECO
layout in the working build, on the same DEF as the release clone's. Timing is sign-off's, with
3% uncertainty and 5% OCV. SRAM figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup, func, ss / tt / ff
     - +1.413 / +3.289 / +3.834 ns
     - +1.413 / +3.289 / +3.834 ns
   * - Hold, func, ss / tt / ff
     - +0.445 / +0.197 / +0.094 ns
     - +0.446 / +0.197 / +0.094 ns
   * - Setup, shift, ss / tt / ff
     - +23.656 / +25.907 / +27.011 ns
     - +23.631 / +25.896 / +27.006 ns
   * - Hold, shift, ss / tt / ff
     - +0.444 / +0.192 / +0.094 ns
     - +0.444 / +0.192 / +0.094 ns
   * - Gate enable setup at ss, SRAM / other
     - +2.793 / +2.038 ns
     - +2.793 / +2.035 ns
   * - Gate enable hold at ff, SRAM / other
     - +0.423 / +0.335 ns
     - +0.423 / +0.335 ns
   * - Insertion delay at ss, core / half / quarter
     - 3.404 / 3.540 / 3.770 ns
     - 3.404 / 3.540 / 3.770 ns
   * - Skew at ss, core / half / quarter
     - 0.445 / 0.230 / 0.494 ns
     - 0.445 / 0.230 / 0.494 ns
   * - Crossing skew, every register pair
     - 0.520 ns
     - 0.520 ns (every domain and SRAM pin row within 5 ps of Release 1.5
       at ss, tt and ff)
   * - Crossing table, worst setup at ss / hold at ff
     - +2.161 / +0.189 ns
     - +2.159 / +0.189 ns (``doc/crossings_rev3.rst``)
   * - Static IR drop, VPWR / VGND
     - 0.44% / 0.41%
     - 0.44% / 0.41%
   * - Power on the workload at ss
     - 67.92 mW
     - 67.93 mW
   * - Power: clock / macro / internal / switching / leakage
     - 27.47 / 30.92 / 23.93 / 15.47 / 0.52 mW
     - 27.47 / 30.92 / 23.93 / 15.48 / 0.52 mW
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - Frozen figures
     - ports, pins, pin order, outline against Release 1.1
     - 11 of 11 against Release 1.5: cells added, removed, resized and moved
       0, nets rerouted 57, li1, mcon, via4 and met5 unchanged
   * - Spares
     - 1,071, none used by a change
     - 28 used (2 flops, 26 gates), 1,043 left (``doc/spare_cells_rev3.txt``)
   * - Registers within reach of a free spare
     - 16,185, and 444 in listed classes
     - 16,187 (the two used flops now counted as registers), and 444 in
       listed classes
   * - Coverage, lines / branches
     - 98.22 / 96.89%
     - 98.23 / 96.90%
   * - Mutants, all / control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (the same four survivors)
   * - Bench, twelve runs on the RTL
     - 112.85 billion instructions, 23.9 s
     - 126.82 billion instructions, 22.5 s
   * - Excepted endpoints
     - 13,865
     - 13,869
   * - Hand-off views, widest port figure
     - 36.5 ps (``ring_in_start`` hold)
     - 36.5 ps (``ring_in_start`` hold), ``egress_tready`` hold 35.6 ps

The four new excepted endpoints were matched one by one (``scripts/
excepted_match.py``, ``rel15 13865, rev3 13869: 0 gone, 4 new, 0
renamed``): the two used spare flops' D pins under the shift mode's false
path, and the access copy flop's D pin under both bounds of the ring to
core crossing, as the other access data bits. The bench's new instructions
are in its ``timeouts`` run (40.57 billion against 26.65), which dates a
one-tick timeout's skip from the tick edges (``runs/rev3_bench.rst``).

Own checks of the ECO layout
----------------------------

``make signoff`` runs each of them after the ECO layout's sign-off:

.. code-block:: text

   PASS held trees func_ss_100C_1v60: 24 rows within 0.005 ns of Release 1.5
   PASS clk_quarter to clk_core skew at most 0.6 ns over every register pair: 0.520 over 1108 pairs
   PASS crossing_table: no negative slack in any crossing
   SCAN PASS: 8 chains
   PASS chain_list: each of the 13782 scan flops is listed once, and nothing else
   PASS reset_four_state
   PASS unknown_flops: the 8578 unknown registers are those of build/own_eco/rev3/unknown_flops_routed/unreset_flops.txt
   PASS clock_gating: 25 ungated groups of 8 or more, each with a reason
   PASS power_sources: VPWR fed at its 67 strap ends
   PASS eco_spare_list: 42 used and 1029 free
   PASS spare_reach: 16187 registers and clock gates within 190 um of a group and 450 um of their domain's spare flop, 444 in listed classes

The unknown-flop check of the ECO netlist first failed on the access copy
flop (``unknown and not listed: spare_65_core_flop_0``). It holds bit 30 of
the access data, which like the other access data bits carries no reset, so
``doc/unreset_flops_rev3.txt`` lists it for the ECO netlist. The patched
synthesis carries the same flop as ``u_registers.access_data[30]``, which
the main list already matches. The 42 used spares of the list are the 28 of
the change and 14 that Release 1.5's own layout already counts as used.
``make test-eco-checks`` ended ``11 passed, 0 failed``.

Not done
--------

* The patched testbench ran on the patched RTL, its synthesis and the ECO
  netlist (sign-off's bench and gatesim). Sign-off's gatesim started from
  seeds and ones, as for Release 1.5.
* No write of bit 30 was simulated at every count. The testbench covers a
  write mid-tick and one with the count above 8,576, and the specification
  gives the longest tick from the RTL.
* The spare trial of Release 1.5 (``runs/spare_trial_1_5.rst``) was not
  repeated on the ECO layout.
