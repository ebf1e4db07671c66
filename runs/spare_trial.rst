Spare cell trial
================

Release 1.2 carries 40 groups of spare gates and 28 spare flops so that a
later change can be made in metal alone. This trial reconnects one spare
inverter and one spare flop on a copy of the routed layout, routes the
touched nets with every other net held, and checks with sign-off's frozen
check that no cell moved. The trial layout is not released.

You can repeat it with ``make spare_trial``. It reads
``build/crochet_rsq/final.def`` (or ``SPARE_TRIAL_DEF``) and writes
everything under ``build/spare_trial``. The script
(``scripts/spare_trial.sh``) fails unless the trial passes the frozen check,
a variant with one spare gate moved by one site fails it on
``base_layers``, and the trial's timing holds. On Release 1.1's layout,
which has no spare cells, it stops at the edit with ``no core spare flop
with a spare inverter in its group``.

Change
------

The script takes the core spare flop that stands nearest its group's
inverter, and as the inverter's new input the Q net of the nearest register
of the same clock domain with at most two loads. The clock domain is traced
from each register's clock pin back to its tree's root mux, so the new path
is a core to core path.

==================  ===================================================
Item                Trial
==================  ===================================================
Spare inverter      ``spare_16_inv_2_0`` (inv_2, at 1387.36 1134.24 um)
Spare flop          ``spare_16_core_flop_0`` (sdfxtp_1, at 1426.46 1139.68 um)
Source register     ``u_descriptor_queue.g_entry[18].value[13]$_DFF_P_``
Source net          ``u_descriptor_queue.g_entry[18].value[13]``, 2 loads before
Clock root          ``u_clock_reset.u_core_mux.u_cell``
==================  ===================================================

The edit of the NETS section moves ``spare_16_inv_2_0/A`` from
``spare_16_low`` to the source net, and ``spare_16_core_flop_0/D`` from
``spare_16_low`` to the inverter's stub net ``spare_16_inv_2_0_y``. These
three nets are routed again. The spare flop stays in its scan chain, so it
now captures the inverse of the source register in functional mode.

Layout
------

The start was the layout of the spare cells with their supply fix (4d23677),
whose clock targets the spare cell record gives (Supply pins). Its
``final.def`` (SHA-256 50833d4e...) has 600 stubs drawn in place of 1,200
obstructions and an empty router report after the clock balance stage.

The router's lines::

    held_route: held 53599 nets as special wiring, routing 3
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0199]   Number of violations = 354.
    Total wire length = 175 um.
    Total number of vias = 55.
    def_splice: took the wiring of 3 nets into build/spare_trial/metal/spliced.def

The three nets were routed without a violation in the first iteration. The
354 violations of the final count are all on held nets, whose wiring is
thrown away, and none names a routed net. The new wiring uses met1 (84 um),
met2 (59 um) and met3 (32 um), with 38 contacts from li1, 15 vias to met2
and 2 to met3.

The same trial on the layout before the supply fix chose the same cells and
nets, passed the frozen check and gave the same slacks, but for a worst
hold slack of -0.129 ns in both columns.

Frozen check
------------

``[frozen]`` keeps ``base_layers``, ``placement``, ``ports``, ``pins``,
``outline`` and ``clock_tree``, and its ``layers`` entry lists ``via4`` and
``met5``. The check fails every listed layer on which the change differs, so
``layers`` names the layers that must stay untouched, not those that the
change uses. With every layer listed, the trial differs on these::

    fail layer/li1: 2 changes: spare_16_inv_2_0_y (L1M1_PR new at 1388.05 1134.75), spare_16_low (L1M1_PR new at 1389.43 1138.15)
    fail layer/mcon: 2 changes: (the same two contacts)
    fail layer/met1: 3 changes: ... u_descriptor_queue.g_entry[18].value[13] (M1M2_PR new at 1388.05 1131.01)
    fail layer/via: 3 changes: spare_16_inv_2_0_y (M1M2_PR new at 1388.97 1132.37), ...
    fail layer/met2: 3 changes: ...
    fail layer/via2: 1 changes: spare_16_low (M2M3_PR new at 1406.45 1140.7)
    fail layer/met3: 1 changes: ...
    pass layer/via3, met4, via4, met5: 0 changes

The trial against the unedited ``final.def``::

    PASS  frozen       8 of 8 items passed, 82 s
        pass base_layers: 0 changes
        pass placement: 0 changes
        pass ports: 0 changes
        pass pins: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
        pass layer/via4: 0 changes
        pass layer/met5: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The variant with ``spare_16_xor2_1_0`` moved by one site (0.46 um)::

    FAIL  frozen       6 of 8 items passed, 93 s
        fail base_layers: 2 changes: spare_16_xor2_1_0 (sky130_fd_sc_hd__xor2_1 gone from 1385.52 1136.96 R0),
            spare_16_xor2_1_0 (sky130_fd_sc_hd__xor2_1 new at 1385.98 1136.96 R0)
        fail placement: 1 changes: spare_16_xor2_1_0 (was 1385.52 1136.96 R0, is 1385.98 1136.96 R0)

Timing
------

The script times the start and the trial layout in the functional mode,
setup at ss_100C_1v60 and hold at ff_n40C_1v95, on wires extracted with the
platform's rules (``scripts/spare_trial_timing.tcl``). The figures are
worst slacks in ns through the source register's Q, into the spare flop's D
and over the whole layout.

======  =============  =======  =======
Check   Point          Start    Trial
======  =============  =======  =======
setup   source Q       8.756    8.709
setup   spare flop D   none     9.915
setup   layout         2.690    2.690
hold    source Q       0.162    0.136
hold    spare flop D   none     0.136
hold    layout         -0.130   -0.130
======  =============  =======  =======

The extra load costs the source register's paths 47 ps of setup slack. The
hold slack through its Q drops to 0.136 ns because the new path into the
spare flop is now the shortest one from it. The layout's worst hold slack
of -0.130 ns lies on a scan input (``g_lane[7].u_lane.u_word_fifo.read_pointer[1]``,
SCD on ``clk_half``) in both columns. The flow's own report of the start
layout differs (core setup WNS 1.162 ns, no failing hold path, worst hold
0.083 ns), and the cause was not traced, so only the difference between
the columns counts here.

Layout checks
-------------

The trial layout was streamed to GDS as ``make gds`` does, and a separate
sign-off run took ``--only frozen,routing,drc`` on it, with every layer
listed (the frozen lines above). Routing and DRC pass::

    PASS  routing      5 of 5 items passed, 357 s
        pass inside: 0 signal nets have a wire or pin wholly outside the die
        pass opens: 0 of 53793 signal nets open
        pass rules: 0 violations
        pass shorts: 0 shorts
        pass top_layer: 0 nets above met4
    PASS  drc          3 of 3 items passed, 1407 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 236 KLayout rules; markers in .../drc
        note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, ... (the kit's)
        note: density was not checked

The frozen check of that run fails by design, since every layer is listed.
These checks are not part of ``make spare_trial``, because the DRC alone
takes about 24 minutes.

Open points
-----------

* The change adds contacts on li1 and mcon at every pin that it reconnects.
  The router drops the stub's contact on the inverter's output and puts its
  own 0.375 um lower on the same pin (1134.75 against 1135.125 um), so the
  stub's contact is not reused, and the li1 and mcon masks change with the
  metal masks.
* LVS and the antenna check of the trial layout were not run.
* The trial timing is on the flow's extraction, not on sign-off's corners.
* The equivalence and scan checks were not run on the trial netlist. The
  spare flop now captures a functional value, which a later change must
  take into account in its test patterns.
