Clock trees with inverter levels
================================

The layout of the second whole sign-off (``signoff_second.rst``) passed every
check of ``signoff``, but ``make clock_report`` measured the core clock's
insertion delay at 4.069 ns against 3.5. This record covers the fourth tree
design, which meets it, and the whole sign-off of the result.

Cause
-----

The clock report measures arrivals with the 5% late derate of the
constraints. The latest core sink sat behind the mux, the feed buffer, a root
buffer, three levels of ``clkbuf_16`` and a clock gate, each ``clkbuf_16``
stage taking 0.4 to 0.7 ns at ss. All three trees shared one window that
ended at the latest divided sink (near 4.0 ns), so that every crossing pair
stayed within 0.6 ns, and the core sinks were padded up to it.

Fix
---

Commit 1db1ae3 changed ``flow/cts.tcl``, ``flow/clock_common.tcl`` and
``flow/clock_eco.tcl``:

* The two levels above the leaf buffers are ``clkinv_16`` pairs, about 0.2 ns
  faster per stage than ``clkbuf_16``. The core tree ends with up to 20
  second-level inverters, each with its own root buffer and an unbroken
  trunk (repeaters only beyond 3 mm).
* Each clock has its own window of 0.45 ns. The core window ends at 3.45 ns
  at most, the divided ones at their latest sink. A core register on a
  crossing gets a raised window start from its divided partner's arrival.
* Padding uses the delay cell nearest to the wanted delay. Sinks on a shared
  net, or on the core mux, move behind a ``clkbuf_16`` of their own, because
  an earlier variant in which a ``clkdlybuf4s15_2`` drove a bank clock pin
  ended at 3.599 ns with five clock pins over 150 ps at tt.
* On the routed layout, a core root on the feed whose sinks end after
  3.45 ns even without their delay cells changes places with the mux root
  that has the most room.

Without that last step the latest core sink ended at 3.524 ns, behind
``clock_core_root4``, whose trunk runs 1,675 um to a bank channel and round
the banks. Its sinks ended at 3.501 ns without delay cells, while those of
``clock_core_root16`` on the mux ended at 2.895 ns. The swap brought the core
to 3.461 ns.

The clean sign-off of that layout (``make signoff`` in a clone of 1db1ae3)
failed on electrical::

    fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew16553/A 2.482 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew16171/X 468.5 fF (at most 353.4)

The net ``load_slew16171`` to ``load_slew16553`` has a box of 316 um and was
routed over 2,459 um: the west mouth of the channel between banks 2 and 3,
where the lane writer's nets enter, was full (global route 118% there), and
the router came in from the channel's east end. The clock nets of several
subtrees crossed that mouth too (``clock_core_root4_net``,
``clock_core_level1_16_net``, ``clock_half_level1_6_net`` and more in the
global router's congestion report). The layout without the swap had the same
fault.

Commit ff88e32 keeps each bank channel's loads apart on the inverter levels
too, as on the leaves (the core tree then needs up to 24 roots), and repeats
slew and load repair on the extracted wires after the two balance rounds
until no pin is over its limit, six rounds in all at most. The repeated
repair alone did not converge on the layout of 1db1ae3 (4, 6 and 3 pins over
in rounds 3 to 5). With both changes no pin was over in round 3. The global
route's tightest area moved into the channel (129%, 0.8% of the die above
100%, against 118% and 0.5%), and detailed routing ended with no violation.

Results
-------

``make clock_report`` on extracted wires, worst sink in ns:

=================================  =====  =====  =======  =========  ================
Layout                             core   half   quarter  core skew  crossing skew
=================================  =====  =====  =======  =========  ================
signoff_second (flow d00d94f)      4.069  3.969  3.984    0.500      0.344
inverter levels, no root swap      3.524  3.747  3.829    0.435      0.451
same, late root on the mux         3.461  3.754  3.828    0.420      0.529
channels kept apart (ff88e32)      3.465  3.760  3.834    0.430      0.520
=================================  =====  =====  =======  =========  ================

The targets are 3.5 ns (core), 4.0 ns (divided) and 0.6 ns of skew. The
last layout is the one signed off below. Its latest core sink is
``u_descriptor_queue.g_entry[10].value[19]``, and its widest crossing pair is
``u_page_manager.reserve_done[6]`` to lane 6's info FIFO (-0.520 ns).

Whole sign-off
--------------

A clean clone of ff88e32 was built to GDS and signed off with
``signoff run signoff/crochet_rsq.toml --record`` (about 31 minutes for the
sign-off), followed by every check of the project's own. The RTL is
19588e9, unchanged.

.. image:: clock_inverter_levels.png
   :width: 400
   :alt: Routed layout of crochet_rsq with the inverter-level clock trees

Verdict::

    SIGNOFF PASS crochet_rsq: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record
    figures: synth_cells=39584 die_area_um2=5.4413e+06 cell_area_um2=6.7266e+05
      power_mw=92.429 setup_slack_ns=1.6868 hold_slack_ns=0.087433

The ``record`` check wrote its figures to ``runs/signoff.csv`` in this run, so
it compared nothing.

Worst slack in ns, from ``report.json``:

=====  ======  ======  ======  =====  =====  =====
Mode   Setup                   Hold
-----  ----------------------  -------------------
\      ss      tt      ff      ss     tt     ff
=====  ======  ======  ======  =====  =====  =====
func   1.687   3.565   3.878   0.362  0.169  0.087
shift  24.368  26.257  27.222  0.519  0.214  0.095
=====  ======  ======  ======  =====  =====  =====

===========================  ===========================================
Check                        Result
===========================  ===========================================
Clock-pin slew at tt         128.36 ps at most (150), 0 of 13,730 pins
Electrical                   worst slew 1.295 ns (1.5), 0 pins over
IR drop                      VGND 0.572%, VPWR 0.693% (3%)
DRC                          236 KLayout rules, no marker
LVS                          314,985 instances, 52,348 nets, 0 opens, 0 shorts
Antenna                      0 nets
Coverage                     98.10% of lines, 96.74% of branches (90)
Mutants                      29 of 30 (all), 18 of 20 (control)
Power                        92.43 mW on the workload at ss
Crossing table               worst setup 1.903 ns, worst hold 0.087 ns
===========================  ===========================================

The project's own checks all passed on the same build: ``clock_report``,
``scan_shift``, ``scan_shift_routed``, ``reset_four_state``,
``reset_four_state_netlist``, ``crossing_table`` (``doc/crossings.rst``),
``floorplan_final`` and ``test-clock-report``.

Not checked
-----------

Insertion and skew were measured at ss only, as the specification sets them.
The core insertion delay passes with 35 ps to spare, so a later change of the
placement or routing can break it again. The DRC run does not look inside the
SRAMs, and the SRAM timing, power and IR figures rest on their typical-only
Liberty, so they are estimates.
