Spare trial on Release 1.5's layout
===================================

Release 1.5 places its spare groups and flops by reach (specification,
Spare cells). This trial makes the two reset fixes that Release 1.4 could
not make in metal on a scratch copy of the Release 1.5 routed layout: the
quarter tick cleared at its D, and the first lane-counting arm stage held
for one edge after the reset from a core spare flop. Sign-off's frozen check
finds every cell and the base layers unchanged, and every electrical and
timing check passes on the copy. The trial is not released.

Release 1.5's RTL already clears the tick with the core reset, so the first
change leaves the tick's next state as it was. The trial measures reach and
limits, not function.

Method
------

The trial uses the metal-only change targets of ``scripts/metal_change.mk``
with the gate list ``metal/trial_1_5.txt``::

    make metal-layout metal-gds metal-picture metal-signoff metal-nets METAL_GATES=metal/trial_1_5.txt

The start was the Release 1.5 layout built with ``flow/spares.tcl`` of
98190eb (68 groups, 51 spare flops), ``final.def`` SHA-256 7e9f62ec...,
copied into the trial's own build folder, which ``BUILD`` named. The
spare list was written from this layout by ``flow/spare_list.tcl`` (1,020
gates and 51 flops) and given as ``METAL_SPARES``, since
``doc/spare_cells.txt`` still listed the layout before. The list committed
later in 92c1ed8 is the same file. Sign-off ran with ``--only
frozen,electrical,slack``.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Change
     - Spares
     - Connections
   * - Tick cleared at its D
     - ``spare_45_inv_2_1``, ``spare_45_nor2_1_1``
     - The inverter takes the tick's next state, the NOR takes the inverted
       state and the core reset register's Q, and drives
       ``quarter_tick``'s D
   * - First arming stage held one edge after the reset
     - ``spare_50_core_flop_0``, ``spare_49_and2_1_0``
     - The flop takes the inverted core reset from ``count_armed[0]``'s D
       cone, and the AND gates that register's next state with the flop's Q

The gate list script found the existing nets from register pins and checked
each over 256 random patterns:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Name
     - Query
     - Net
   * - ``tick_next``
     - D of ``u_clock_reset.quarter_tick``
     - ``_21088_`` (``nor2b_1``)
   * - ``core_reset``
     - Q of ``u_clock_reset.core_reset``
     - (same name)
   * - ``arm_next``
     - D of ``u_registers.count_armed[0]``
     - ``_20267_`` (``a21o_1``)
   * - ``arm_reset_n``
     - ``!core_reset`` in the D cone of ``count_armed[0]``
     - ``net9866`` (``inv_4``)

Four spares of three groups are used. Eight pins move, and eleven nets
change: the four spare outputs, the three tie nets and the four tapped nets.

Spares and distances
--------------------

Distances are Manhattan gaps between the lower left corners of the cells in
the start layout.

=========================  ================  ==========================  ========
Spare                      Place (um)        To                          Distance
=========================  ================  ==========================  ========
``spare_45_inv_2_1``       443.90, 78.88     ``quarter_tick``            159 um
``spare_45_nor2_1_1``      453.56, 78.88     ``quarter_tick``            150 um
``spare_45_nor2_1_1``      453.56, 78.88     ``core_reset``              161 um
``spare_50_core_flop_0``   521.64, 1523.20   ``count_armed[0]``          49 um
``spare_49_and2_1_0``      457.70, 1468.80   ``count_armed[0]``          97 um
``spare_49_and2_1_0``      457.70, 1468.80   ``spare_50_core_flop_0``    118 um
=========================  ================  ==========================  ========

Group 45 stands south of the clock and reset pocket, whose core spare flop
(``spare_45_core_flop_0``) is 22 um from the tick. ``count_armed[0]`` stands
at 535.44, 1487.84 um, in the mouth of the channel between banks 2 and 3,
16 um inside the bank column's west edge (519.87 um). The nearest core spare
flop stands in the same mouth, 2 um inside that edge, and the nearest group,
49, stands west of the banks. The next core spare flops, west of the banks,
are ``spare_14_core_flop_1`` and ``_0`` at 154 and 164 um from
``count_armed[0]``.

.. image:: spare_trial_1_5.png
   :width: 400
   :alt: Trial layout with the four used spares ringed in magenta

The picture (``make metal-picture``) rings the used spares: the flop and
the AND by the mouth of the channel between banks 2 and 3, and group 45's
gates at the south end of the west column.

Routing
-------

The held routing took the eleven nets with the other 53,717 held, and kept
all 125 old contacts::

    held_route: 125 of 125 old contacts kept on 125 pins
    held_route: held 53717 nets as special wiring, routing 11
    Total wire length = 2126 um.
    Total number of vias = 175.
    held_route: 1 antenna violations before bridging, 0 after
    no router violation on a changed net

The wire runs on met1 (909 um), met2 (871 um), met3 (234 um) and met4
(111 um). The session's final count of 339 violations is all met1 to met4
spacing on held nets, none on a changed net. The antenna check with the pins
joined again found one violation, which one bridge mended, and the finish
stage's antenna check found none.

Changed nets
------------

``make metal-nets`` on sign-off's extraction at ss_100C_1v60. The start is
extracted by ``scripts/layout_extract.tcl``. Its SPEF of the start equals
that of a whole sign-off run of the same layout at ss and ff, and its SPEF
of the trial layout equals the trial's sign-off, apart from the date. The
load limit is the Liberty ``max_capacitance`` of the driving output at ss,
and the slew limit the lower of that output's ``max_transition`` and the
SDC's 1.5 ns.

=================================  ===================  ======  ======  ======  ======  =====  =====  =====  =====
Net                                Driver               um      um      fF      fF      fF     ns     ns     ns
                                                        start   trial   start   trial   limit  start  trial  limit
=================================  ===================  ======  ======  ======  ======  =====  =====  =====  =====
``_21088_``                        ``nor2b_1``          5.4     166.4   2.5     24.7    48.5   0.132  0.772  1.486
``spare_45_inv_2_1_y``             ``inv_2``            0.2     10.8    0.0     4.1     209.7  0.000  0.122  1.498
``u_clock_reset.core_reset``       ``sdfxtp_2``         14.5    185.5   20.2    48.2    194.1  0.174  0.386  1.500
``spare_45_nor2_1_1_y``            ``nor2_1``           0.2     152.8   0.0     20.1    50.4   0.000  0.606  1.479
``net9866``                        ``inv_4``            713.6   886.6   183.3   210.8   360.7  0.785  0.951  1.497
``spare_50_core_flop_0_scan_q``    ``sdfxtp_1``         8.1     140.8   3.4     26.5    102.5  0.078  0.401  1.500
``_20267_``                        ``a21o_1``           7.6     139.4   3.2     28.5    112.6  0.075  0.393  1.491
``spare_49_and2_1_0_x``            ``and2_1``           0.2     135.4   0.0     30.2    98.9   0.000  0.475  1.500
``spare_45_low``                   ``conb_1``           245.2   239.0   120.4   110.9   1921   0.008  0.009  1.000
``spare_50_low``                   ``conb_1``           203.9   37.1    117.7   85.2    1921   0.007  0.005  1.000
``spare_49_low``                   ``conb_1``           36.3    32.7    86.8    83.6    1921   0.003  0.003  1.000
=================================  ===================  ======  ======  ======  ======  =====  =====  =====  =====

::

    PASS metal-nets: 11 changed nets within their drivers' load and slew limits

The fullest output is the tick's ``nor2b_1``, at 24.7 of 48.5 fF over a
166 um route, and the spare ``nor2_1`` carries 20.1 of 50.4 fF back to the
tick. The specification (Spare cells, Reach) takes a tapped driver weaker
than the spare gate through the group's buffer or at a register's Q. The
tick's next state has no register of its own, and the group's buffer stands
beside the inverter, so the ``nor2b_1`` drives the route to the group in
either case. The inverted reset that feeds the spare flop comes from a
repair ``inv_4`` whose net grows by 173 um to 210.8 fF.

Timing at the changed pins
--------------------------

Worst slack in ns through each point, in the functional mode with
``scripts/layout_timing.tcl`` on the start's and the trial's extractions.
The trial's figures for the whole layout are those of its sign-off (setup
at ss 1.4129 ns, hold at ff 0.0945 ns).

======  =============  ==============================  =====  =====
Check   Corner         Point                           Start  Trial
======  =============  ==============================  =====  =====
setup   ss_100C_1v60   layout                          1.413  1.413
setup   ss_100C_1v60   ``quarter_tick`` D              2.780  1.802
setup   ss_100C_1v60   ``count_armed[0]`` D            5.553  4.440
setup   ss_100C_1v60   spare flop D                    none   7.042
setup   ff_n40C_1v95   layout                          3.834  3.785
hold    ss_100C_1v60   layout                          0.445  0.445
hold    ff_n40C_1v95   layout                          0.095  0.095
hold    ff_n40C_1v95   ``quarter_tick`` D              0.353  0.407
hold    ff_n40C_1v95   ``count_armed[0]`` D            0.271  0.423
hold    ff_n40C_1v95   spare flop D                    none   1.121
======  =============  ==============================  =====  =====

The tick loses 0.98 ns of setup at ss to its 320 um detour through group
45, and keeps 1.80 ns. No hold repair was needed.

Sign-off
--------

``signoff run`` on the configuration that ``make metal-signoff`` wrote from
``metal/signoff.toml.in`` (``crochet_rsq-trial_1_5``)::

    PASS  frozen       11 of 11 items passed, 154 s
        pass ports, pins, pin_order, outline, placement, clock_tree, base_layers: 0 changes
        pass layer/li1, layer/mcon, layer/via4, layer/met5: 0 changes
    PASS  electrical   19 of 19 items passed, 189 s
    PASS  slack        42 of 42 items passed, 190 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
        setup_slack_ns=1.4129 hold_slack_ns=0.094469

The frozen check compared the trial layout with the start ``final.def``.
The worst pin of every electrical item is an SRAM pin or a cell that the
trial did not touch.

With Release 1.3's spare rule
-----------------------------

The first Release 1.5 layout (``final.def`` SHA-256 5d26f98a...) still
placed spares by Release 1.3's rule (45 groups, 28 flops). The same two
changes, with the nearest spares of that layout, failed as in Release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Try
     - Result
   * - Tick cleared through ``spare_6_inv_2_0`` and ``spare_6_nor2_1_0``
       (551 and 539 um from the tick)
     - Frozen passed, and electrical failed at ss: 115.7 fF on the tick's
       ``nor2b_1`` against 48.5 fF, 101.7 fF on the spare ``nor2_1``
       against 50.4 fF, and slews of 3.455 and 2.895 ns
   * - Arm held through ``spare_24_core_flop_0`` (1,207 um away, the nearest
       core spare flop) and ``spare_9_and2_1_0`` (232 um)
     - The estimate gave 242.4 fF on the flop's Q against 102.5 fF. The held
       routing then left 7 shorts between ``_20267_``, the AND's output and
       a held net at 528.3, 1518.2 um, in the mouth of the channel between
       banks 2 and 3, and the finish stage's extraction stopped
       (``RCX-0577``)

The shorts led to the check that ``make metal-layout`` now makes on the held
routing's report. It fails on any violation that names a changed net, before
the finish stage, and on that layout it printed::

    Cut Short, srcs: net:_20267_ net:spare_9_and2_1_0_x, bbox = (528.2100, 1518.0600) - (528.4100, 1518.2600) on Layer via2
    ...
    FAIL metal-layout: the router left 7 violations on changed nets

The finish stage had also written its database before the extraction
stopped, so make took the failed layout as built. The target now removes
it when the stage fails.

Failing cases of the gate list script
-------------------------------------

``make test-metal-gates`` applies the trial's list as given and refuses it
with its first spare replaced by a register and with its second spare
replaced by the first. It passed on this layout's ``placed.def`` and
``final.def`` with the spare list of 92c1ed8::

    TEST PASS as_given: eco_gates: 4 spares used in 3 groups, 8 pins moved, 11 nets touched
    TEST PASS not_spare: FAIL eco_gates: .../not_spare.txt:12: u_clock_reset.core_reset$_DFF_P_ is not a spare cell
    TEST PASS twice: FAIL eco_gates: .../twice.txt:13: spare spare_45_inv_2_1 is already used at .../twice.txt:12

With the spare list of the layout before, the list as given was refused
(``spare_45_inv_2_1 is not a spare cell``), and the test failed, as it must.

Not checked
-----------

* Equivalence, the RTL comparison and gate-level simulation were not run on
  the trial netlist. The tick's change keeps its next state, but the arming
  change adds a register that the RTL lacks.
* Sign-off's routing, antenna, DRC and LVS checks were not run. The held
  routing's and the finish stage's antenna checks passed.
* The scan shift through the used spare flop's chain, the clock report and
  the crossing table were not run on the trial layout.
