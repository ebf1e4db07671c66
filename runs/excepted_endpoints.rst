Excepted endpoints of Release 1.4 and 1.5
=========================================

Release 1.5's first sign-off of its layout in the working checkout failed
its record check on one figure::

    fail excepted_endpoints: 13865, recorded as 13862 (within 0.02)

The record was renewed at the release run without the endpoints being
matched. This record matches them one by one and finds the three that
differ.

What sign-off counts
--------------------

Sign-off's timing audit runs once for each mode at ss. For each path
exception (false path, multicycle path, delay limit or clock group) it
finds every endpoint with a constrained path, early or late, that matches
the exception's ``-from``, ``-through`` and ``-to``. The false paths are
held back while it searches and the delay limits are applied. It writes the
count as a ``covers`` line in ``timing/MODE/ss_100C_1v60/audit.tsv``, and
``excepted_endpoints`` in ``report.json`` is the sum of these counts over
both modes, so an endpoint under two exceptions counts twice. The audit keeps
only the counts and lists no pins.

The constraints are the same in Release 1.4 and 1.5 (equal SHA-256 of
``crochet_rsq_func.sdc``, ``crochet_rsq_shift.sdc`` and
``crochet_rsq_common.tcl`` at ef8b376 and 3d42ead), so every difference
comes from the netlists. The counts from the ``covers`` lines of the four
sign-off runs are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Exception
     - 1.4, base layout
     - 1.4, ECO layout
     - 1.5 (both runs)
     - Reaches
   * - func.sdc:85, delay limit from ``rst_ring_n``
     - 3
     - 3
     - 4
     - ring reset clear pins
   * - func.sdc:88, no hold from ``rst_ring_n``
     - 3
     - 3
     - 4
     - ring reset clear pins
   * - func.sdc:94 and 96, ring to core
     - 40 + 40
     - 40 + 40
     - 40 + 40
     - core crossing registers
   * - func.sdc:102 and 104, core to ring
     - 35 + 35
     - 35 + 35
     - 35 + 35
     - ring crossing registers
   * - shift.sdc:52, no path to ``*/D``
     - 13,706
     - 13,707
     - 13,707
     - register D pins
   * - Total
     - 13,862
     - 13,863
     - 13,865
     -

The runs are ``rel14_build/signoff/crochet_rsq`` (Release 1.3's base layout,
the main configuration of the Release 1.4 release clone),
``rel14_build/signoff/crochet_rsq-rev2`` (Release 1.4's ECO layout), and
``rel15_build/signoff/crochet_rsq`` and ``build15b/signoff/crochet_rsq``
(Release 1.5's layout, final.def 7e9f62ec). The 13,862 of Release 1.4's
record is the ``crochet_rsq`` row, which came from the base layout. The ECO
layout's 13,863 stands in its own ``crochet_rsq-rev2`` row.

Lists
-----

The lists are written again with the timer on the netlist that sign-off
exported (``layout/final.v`` of each run), with the kit's ss Liberty, the
SRAM views and the committed constraints. The false paths, multicycle paths
and clock groups are recorded and not applied, the delay limits are applied,
and each exception's endpoints are found as sign-off finds them. The clocks
stay ideal, since latency does not decide which endpoints a path reaches.
Run from the project's root::

    LIBS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
      $(ls /var/cache/crochet/rel15_build/crochet_rsq/views/*.lib)"
    $PYTHON_EXE scripts/excepted_match.py \
      --before rel14=/var/cache/crochet/rel14_build/signoff/crochet_rsq \
      --after rel15=/var/cache/crochet/rel15_build/signoff/crochet_rsq \
      --libs $LIBS --work build/excepted/match

It takes 11 s and ended::

    PASS rel14: 13862 excepted endpoints, as sign-off's figure
    PASS rel15: 13865 excepted endpoints, as sign-off's figure
    renamed  shift crochet_rsq_shift.sdc:52  u_clock_reset.half_tick$_DFF_P_/D -> u_clock_reset.half_tick$_SDFF_PP0_/D
    renamed  shift crochet_rsq_shift.sdc:52  u_clock_reset.quarter_tick$_DFF_P_/D -> u_clock_reset.quarter_tick$_SDFF_PP0_/D
    only in rel14  func crochet_rsq_func.sdc:85  ANTENNA_49/DIODE
    only in rel14  func crochet_rsq_func.sdc:88  ANTENNA_49/DIODE
    only in rel15  func crochet_rsq_func.sdc:85  ANTENNA_93/DIODE
    only in rel15  func crochet_rsq_func.sdc:85  ANTENNA_94/DIODE
    only in rel15  func crochet_rsq_func.sdc:88  ANTENNA_93/DIODE
    only in rel15  func crochet_rsq_func.sdc:88  ANTENNA_94/DIODE
    only in rel15  shift crochet_rsq_shift.sdc:52  u_registers.hold_under_pressure$_SDFFE_PP0P_/D
    rel14 13862, rel15 13865: 2 gone, 5 new, 2 renamed
    PASS excepted_match: both counts equal sign-off's, and every difference is listed above

Each exception's count equals its ``covers`` line in every run. The same
command with ``--before rel14eco=.../crochet_rsq-rev2 --after
rel15b=/var/cache/crochet/build15b/signoff/crochet_rsq`` passed with 13,863
and 13,865, and gave the same differences, with
``spare_24_core_flop_0/D`` on the 1.4 side in addition. The script fails
when a list is missing or empty or a count differs from sign-off's. With
``--reuse`` on a copy of the lists, an emptied and then a deleted Release
1.5 func list ended::

    FAIL rel15 func: the list at build/excepted/broken/rel15_func.tsv is empty
    FAIL rel15 func: no list at build/excepted/broken/rel15_func.tsv

each with exit code 1.

Differences
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 28 12 20

   * - Endpoint
     - Exceptions
     - Change
     - Source
   * - ``ANTENNA_49/DIODE`` (1.4 base)
     - func.sdc:85 and :88
     - -2
     - router's diode on ``rst_ring_n``
   * - ``ANTENNA_93/DIODE``, ``ANTENNA_94/DIODE`` (1.5)
     - func.sdc:85 and :88
     - +4
     - router's diodes on ``rst_ring_n``
   * - ``u_registers.hold_under_pressure$_SDFFE_PP0P_/D`` (1.5)
     - shift.sdc:52
     - +1
     - revision 2's CONTROL bit
   * - ``u_clock_reset.half_tick`` and ``quarter_tick``, ``$_DFF_P_`` to
       ``$_SDFF_PP0_``
     - shift.sdc:52
     - 0
     - renamed by synthesis
   * - Net change
     -
     - +3
     -

Cause
-----

Two of the three come from antenna diodes. The delay limit and the hold
false path on ``rst_ring_n`` (func.sdc:85 and :88) name only a start point,
so every load pin on the port's net is an endpoint, and the timer takes the
``DIODE`` pin of a ``diode_2``, which has no arc onward, as a path end. The
detailed router's antenna repair put one diode on that net in the base layout
(``ANTENNA_49`` at 1743.4, 1977.4 um) and two in Release 1.5's layout
(``ANTENNA_93`` and ``ANTENNA_94`` at 1351.0, 1751.7 and 1351.0, 1754.4 um).
Their numbers are the router's own and do not carry from one layout to the
next. One more diode under two exceptions gives two more endpoints.

The third is revision 2's register bit ``hold_under_pressure``, a new flop
whose D pin the shift mode's false path covers. Release 1.4's ECO layout made
the same bit from ``spare_24_core_flop_0``, which is why that layout counted
13,863. The two tick registers keep their endpoints. Release 1.5 clears them
on the core reset, so synthesis names them as registers with a synchronous
clear.

The spare flops do not count. Release 1.5 has 13,782 flops with a D pin
against 13,758 in the base layout. The 24 more are 23 spare flops (51 against
28) and ``hold_under_pressure``. Every spare flop's D is tied low by its
group's tie cell, so no path reaches it, and the 24 functional flops with a
constant D are the same in both netlists. The note in the Release 1.5 record,
which puts the difference down to the shift mode's false path and seven more
sequential cells, is therefore wrong on both counts.

Fix
---

The two diodes show a fault of the project's own constraints. Because the
``rst_ring_n`` exceptions are open at the far end, the figure follows the
router's diode count on one net, and any new layout can fail the record
check by one endpoint per diode per exception with no change in intent. The
fix would end both lines at the synchronizer's clear pins, as their comments
already describe them::

    set_max_delay 11.659 -ignore_clock_latency -from [get_ports rst_ring_n] \
      -to [get_pins {u_clock_reset.u_ring_reset_sync.*/RESET_B}]
    set_false_path -hold -from [get_ports rst_ring_n] \
      -to [get_pins {u_clock_reset.u_ring_reset_sync.*/RESET_B}]

On a copy of the constraints with this change, the lists give 2 endpoints
for each line in all three layouts, so the totals would be 13,860 for the
base layout and 13,861 for the ECO layout and Release 1.5. The record would
then move only with the registers. The change is not made here.

Not checked
-----------

* The fix was timed only by the list script. Sign-off's ``sdc``,
  ``constrained`` and ``exceptions`` checks and the slack at three corners
  were not run on it.
* ``*/D`` in the shift mode also matches the D input of 4-input gates
  (1,488 pins in the base layout, 1,427 in Release 1.5). They have no check,
  so they are never counted and do not affect the figure.
* The lists were taken at ss only, as sign-off's figure is.
