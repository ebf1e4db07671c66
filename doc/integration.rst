Crochet-RSQ integration
=======================

Crochet-RSQ is the downstream bonding resequencer of the cable modem SoC. It is
one flat sky130 hard block, ``crochet_rsq``, with about 40,000 standard cells
and eight SRAMs. It takes the demodulator's eight lanes on its west edge and
streams frames to the packet DMA from its east edge, and the demodulator's PLL
sits in its south-west corner.

Take Release 1.6, which serves the SoC's DOCSIS and EuroDOCSIS parts alike.
It makes revision 3 (Crochet-RSQ interface, Revisions) in met1 to met4 and
their vias on Release 1.5's routed layout, so its outline, pins, cells, power
grid and scan chains are those of Release 1.5. The measured figures below
are those of Release 1.5's layout, built from synthesis with revision 2 in
the sources, before that change. They come from the sign-off of that layout
before the release run, and from the project's clock report, the view check
of ``make views`` and ``make sram_slew`` on the same layout with that
sign-off's extraction. Sign-off's frozen check found no
change in ports, pins, pin order or outline against Release 1.1, so the
outline, keep-out and pin positions are still those of Release 1.0. Every
figure that rests on the SRAMs' Liberty is an estimate (see `SRAM timing`_).

Outline and keep-out
--------------------

The block is a rectangle of 2,608.20 x 2,086.24 um (5.4413 mm2), placed
unrotated (R0). Coordinates in this guide are in um from its south-west
corner. The keep-out covers 0 to 400 by 0 to 400 and holds no cells, no wires
on any layer and no power grid. The PLL goes there, and its wiring can reach it
from the south and the west. The keep-out lies inside the block's outline, and
your floorplan must let the PLL overlap the outline at that corner.

Pins
----

The signal pins are at the die edge, on met3 (0.80 x 0.30 um) on the west and
east edges and on met2 (0.14 x 0.49 um) on the north and south edges. The
positions are pin centres, read from the routed layout. The supply pins are
given under `Power`_.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - Edge
     - Layer
     - Pins, in order
     - Position
   * - West
     - met3
     - Lane n, bottom to top, 4.08 um apart: ``lane_data[8n]`` to
       ``lane_data[8n+7]``, ``lane_valid[n]``, ``lane_start[n]``,
       ``lane_end[n]``, ``lane_error[n]``. Lane 0 is lowest.
     - y 491.30 to 536.18 (lane 0), 698.02 to 742.90, 905.42 to 950.30,
       1,112.14 to 1,157.02, 1,318.86 to 1,363.74, 1,526.26 to 1,571.14,
       1,732.98 to 1,777.86, 1,940.38 to 1,985.26 (lane 7)
   * - East
     - met3
     - Bottom to top, about 7.5 um apart: ``egress_tdata[0]`` to ``[31]``,
       ``egress_tkeep[0]`` to ``[3]``, ``egress_tlast``, ``egress_tuser[0]``
       to ``[22]``, ``egress_tvalid``, ``egress_tready``
     - y 966.62 to 1,424.94
   * - North
     - met2
     - West to east, about 28 um apart: ``clk_ring``, ``rst_ring_n``,
       ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``, ``ring_in_start``,
       ``ring_out_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_start``,
       then ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to
       ``[7]``, ``scan_out[0]`` to ``[7]``
     - x 1,321.81 to 1,909.23 (ring), 1,937.29 to 2,440.53 (scan)
   * - South
     - met2
     - ``clk_core``, ``rst_core_n``, beside the keep-out
     - x 420.21 and 469.89

Power
-----

The supply pins are ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and ``vssd1``
pins and the cells' wells are joined to them inside the block, and you connect
nothing else. The grid has met1 rails along the cell rows, met4 straps 1.6 um
wide at a pitch of 54.28 um, and met5 straps 3.2 um wide that run east to west.
The met5 straps alternate ``VGND`` and ``VPWR`` 27.2 um apart, and each net has
one strap every 54.4 um. Each supply pin is a met5 shape on a strap end at the
die edge, at these strap centre lines:

=====  ================================  ================================
Edge   ``VGND``                          ``VPWR``
=====  ================================  ================================
East   38 ends, y 38.08 to 2,050.88      37 ends, y 65.28 to 2,023.68
West   31 ends, y 418.88 to 2,050.88     30 ends, y 446.08 to 2,023.68
=====  ================================  ================================

The 14 straps below the top of the keep-out stop short of it (at x 416.42 for
``VGND`` and 443.56 for ``VPWR``) and reach the east edge only. Join every
strap end on both edges to your grid, continuing each strap on met5 at its own
height and width.

IR drop
~~~~~~~

The specification limits the block's own static drop to 3% per rail at the
slow corner (1.60 V), with each SRAM taken as 3.5 mW. Sign-off measured it with
the supply held ideal at every supply pin on the met5 strap ends at the die
edges:

======  ==================  ===========================================
Rail    Worst static drop   Place
======  ==================  ===========================================
VPWR    7.0 mV (0.44%)      ``clock_core_root10`` at (464.60, 209.44)
VGND    6.6 mV (0.41%)      ``clock_core_root16`` at (455.40, 217.60)
======  ==================  ===========================================

The analysis takes 67.92 mW, sign-off's power on the testbench's workload at
ss, and counts the SRAM power twice, from their Liberty and at 3.5 mW each.
Both worst points lie east of the keep-out, where the straps are fed from the
east edge alone.

The block's drop and the drop of your grid up to the strap ends add. Hold the
SoC grid's own drop at the strap ends within the chip's budget less the
block's share. For this layout you can take the block's share as the measured
0.44% (VPWR) and 0.41% (VGND). If the block may still be rebuilt, take the
specification's 3% per rail. The measured figures hold only with every strap
end fed.

Routing over the block
----------------------

The block routes its signals on met1 to met4, and met5 carries its grid alone.
The LEF abstract blocks met1 to met4 over the whole block outside the
keep-out, and met5 along the straps. You can route chip signals across the
block only on met5, east to west in the 24.0 um between neighbouring straps.
Below the lowest strap lie two shorter ``VPWR`` pieces of met5, at y 22.10
(x 497.84 to 1,259.36) and y 25.50 (x 1,529.16 to 2,585.54), and your
routing must avoid them too.

Clocks
------

``clk_core`` (11.659 ns, 85.77 MHz) enters on the south edge. Keep the PLL's
wire to the pin short, because the block's insertion delay is counted from the
pin. The block makes ``clk_half`` and ``clk_quarter`` from it with its own
dividers. ``clk_ring`` (40 ns) and ``clk_scan`` (50 ns) enter on the north
edge. The clock report measured the arrival at every register and SRAM clock
pin at ss on sign-off's extraction, without the 5% on-chip variation derate,
as sign-off's list of clock arrivals gives them, in ns:

===============  ============  =====  ========  =====  ======  =====
Clock            From          Sinks  Earliest  Mean   Latest  Limit
===============  ============  =====  ========  =====  ======  =====
``clk_core``     ``clk_core``  9,417  2.958     3.177  3.404   3.5
``clk_half``     ``clk_core``  1,012  3.311     3.415  3.540   4.0
``clk_quarter``  ``clk_core``  3,268  3.276     3.525  3.770   4.0
``clk_ring``     ``clk_ring``     99  1.491     1.504  1.510   none
===============  ============  =====  ========  =====  ======  =====

The limits are the specification's (Clock trees). The core clock meets its
limit with 96 ps to spare. The core sinks include the SRAM clock pins, each
behind a clock gate of its own at the pin, which clocks the port only in the
cycles in which its chip select is asserted.

EuroDOCSIS part
~~~~~~~~~~~~~~~

The block is signed off at 85.77 MHz alone, and every timing figure and
view of this guide is for that clock. The EuroDOCSIS part runs ``clk_core``
at 111.232 MHz (8.990 ns). There your software must set CONTROL bit 30 once,
after the core reset and before it enables a context, so that the skew
timer's tick stays 100 us (Crochet-RSQ interface, Skew timer tick).

The timing at 111.232 MHz is a study, not a sign-off. The EuroDOCSIS timing
study measures how far Release 1.6's layout stands from that clock, and
closing it needs a later respin of every layer with revision 3 in the
sources.

Byte clock phase
~~~~~~~~~~~~~~~~

Call E0 the rising edge of ``clk_core`` right after the first one at which
``rst_core_n`` is sampled high. ``clk_quarter`` rises on the core edges
E0 + 4n and ``clk_half`` on E0 + 2n. The demodulator's byte clock divides the
same PLL and must rise on the same edges as ``clk_quarter``. You derive it
from ``rst_core_n`` in the same way. The lanes take no byte before the quarter
edge E0 + 16 and ignore bytes presented earlier.

The Liberty models present the lane inputs against ``clk_core``, the block's
clock pin, while the block samples them on its own quarter clock. The models
cannot carry the phase rule, and flat timing takes the two divided clocks as
aligned without checking it. You must hold the rule in the SoC's design and
check it in the SoC's simulation from reset.

Port budgets
~~~~~~~~~~~~

Sign-off timed the ports against these budgets for the logic outside the
block, counted from the clock's mean arrival at the block's port registers.
The minimum outside delay is 0 ns for every port. Every input was driven by a
``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. The budgets hold
only if your registers at the other end see the clock at that mean arrival.

====================================  =======  =======  ======================
Ports                                 Clock    Budget   Mean arrival (ns),
                                                        ss / tt / ff
====================================  =======  =======  ======================
Lane inputs                           quarter  19.0 ns  3.521 / 1.902 / 1.258
``egress_*`` outputs                  core     6.4 ns   3.174 / 1.771 / 1.179
``egress_tready``, ``rst_core_n``     core     5.8 ns   as above
Chains 0 to 6 scan ports, functional  core     5.8 ns   as above
``ring_in_*``, ``ring_out_*``         ring     18.0 ns  1.502 / 0.814 / 0.546
Chain 7 scan ports, functional        ring     18.0 ns  as above
Every port in shift                   scan     20.0 ns  5.358 / 2.979 / 1.946
====================================  =======  =======  ======================

The budgets are fixed by the constraints. The mean arrivals were measured by
sign-off at each corner on its own extraction, and they move whenever the
layout is rebuilt.

``rst_ring_n`` is asserted asynchronously and is timed only to reach its
synchronizer within one core period.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Effect when asserted alone
   * - ``rst_core_n``
     - 16 core cycles (186.6 ns)
     - Synchronous to ``clk_core``. Clears all traffic state, every stored
       frame and the configuration. ``egress_tvalid`` falls from the first
       core edge that samples the reset. The ring node stays up and answers
       every access with status not-ready until the core reset has passed its
       synchronizer.
   * - ``rst_ring_n``
     - 4 ring cycles (160 ns)
     - Asserted asynchronously and released through a synchronizer on
       ``clk_ring``. Clears the ring node alone. An access that the reset cuts
       is made once or not at all and is never answered, so the ring master
       must time out. The node takes its first frame from the third ring edge
       after the release.

The two resets need no order. Each side clears its own state, and the block is
idle once both have ended. Keep ``clk_core`` running through a core reset,
because the reset is synchronous and the dividers take their phase at its
release. Keep ``clk_ring`` running through it as well, because the ring node
must see the core reset through its synchronizer. The demodulator and the DMA's
stream interface must share ``rst_core_n``, because a frame in transfer when
the reset comes is cut without ``egress_tlast``.

Scan
----

The block has full scan in eight chains, each within one clock domain. The
lengths are those of the layout's chain list:

=======  ========  ==========
Chains   Domain    Flops
=======  ========  ==========
0        core      2,351
1 to 3   core      2,352 each
4        half      1,008
5, 6     quarter   1,634 each
7        ring      99
=======  ========  ==========

The chains include the 51 spare flops (see `Spare cells`_). Their D pins are
tied low, so they always capture 0, except in Release 1.6 the one that holds
CONTROL bit 30.

To shift, hold ``scan_mode`` and ``scan_en`` high and clock ``clk_scan`` at up
to 20 MHz. ``scan_mode`` selects ``clk_scan`` at the root of every tree, the
dividers included, and holds the ring reset synchronizer inactive. ``scan_en``
also opens every clock gate. A full load takes 2,352 shift cycles, the length
of the longest chain. Tie both low in functional mode. Only shift is timed at
sign-off. A capture with ``scan_en`` low has no signed-off timing.

SRAM timing
-----------

The kit gives the SRAMs typical Liberty only, so every timing, power and IR
figure that rests on it is an estimate, and the block's Liberty models at ss
and ff rest on typical SRAM data. The SRAM tables end at an input slew of
40 ps and are flat over it, so the timer reads the 40 ps figures at any
slower edge. The block holds every SRAM input to 0.5 ns, the views' own
default limit. On this layout ``make sram_slew`` measured a worst SRAM input
slew at ss of 0.320 ns (a bank's ``addr0``), and 0.117 ns on ``clk0``. The
specification (Memories, SRAM timing) lists the figures that rest on the
tables. The constraints derate the SRAMs' delays by 10% (early 0.90,
late 1.10) and their setup and hold checks late by 10%.

Views
-----

``make views`` writes the hand-off views from the main flow's routed layout,
with the extraction of its sign-off in ``make signoff``, into one folder under
``build/``. They match the signed-off layout only when both come from the
same build.

======================  ===================================================
View                    Use
======================  ===================================================
LEF abstract            Floorplan, placement and routing of the chip
Liberty models          Top-level timing with the block as one cell, at
                        ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Routed netlist          Flat top-level timing, with the SPEF and the SDC
Netlist with supplies   LVS of the chip
SPEF                    Flat top-level timing, one file for each extraction
                        corner (max RC at ss, nominal at tt, min RC at ff)
SDC                     Flat top-level timing, one self-contained file for
                        each mode (``func``, ``shift``)
GDS                     Merge into the chip's GDS
Routed database         Analysis or an ECO of the block in the layout tool
======================  ===================================================

``make views`` checks them against the layout before you receive them, and
the hand-off notes (``NOTES.rst`` beside the views) give every file name.
On this layout the check passed, with all 780 port figures of the ss model
within 36.5 ps of the routed netlist (the check allows 50 ps).

The Liberty models hold only with the rule of `Byte clock phase`_. They
check the lane pins on every core edge, so you must give those pins a
multicycle path of four core periods, with its hold on the launching edge
(``u_rsq`` is your instance of the block):

.. code-block:: tcl

   set_multicycle_path -setup -end 4 -to [get_pins u_rsq/lane_*]
   set_multicycle_path -hold -end 3 -to [get_pins u_rsq/lane_*]

Time the models with propagated clocks, because they carry the block's
insertion delay as clock tree paths, and with ideal clocks the timer takes
it out of every arc. The models include the block's derates, so do not
derate the instance again. For flat timing, keep the SDC's clocks, case
analysis and exceptions, and let the chip's own paths replace its port
budgets. The GDS holds the kit's standard cells and SRAMs under their own
names. Merge it with the same kit as the rest of the chip.

Spare cells
-----------

The block contains 1,071 spare cells for a later change in metal alone:
1,020 gates and tie cells in 68 groups, and 51 scan flops (30 on the core
clock, 7 on the half, 10 on the quarter and 4 on the ring clock), 2.7% of
the synthesized cells. They stand inside the outline, clear of the keep-out,
and add no pin. Release 1.5 uses none of them, and Release 1.6 wires
revision 3 through a few and leaves the rest free. Their power is included
in the IR figures, and the flops are counted in the clock and scan figures
above. The specification (Spare cells) describes them, and
``doc/spare_cells.txt`` lists every spare cell with its clock and place. A change that uses them
keeps the outline and pins, so your floorplan and connections to the block
stay valid.

What was not checked
--------------------

The DRC run does not look inside the SRAMs and does not check density, and LVS
treats the SRAMs as black boxes. The chip's own DRC, density fill and LVS must
cover the block. The IR analysis is static only, and the clock report holds
insertion delay and skew to their limits at ss in the functional mode alone.
No timing analysis can check the byte clock phase rule.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - Change
   * - 1.0
     - 89a2379
     - First release
   * - 1.1
     - ef4c52c
     - Revision 1 as a functional ECO on the layers of Release 1.0. The
       identification reads 0x52535131 ("RSQ1"), and the skips, late drops
       and duplicate drops of context word 3 stop at 255 (Crochet-RSQ
       interface, Context words). The outline and pins are those of Release
       1.0.
   * - 1.2
     - 79bf83f
     - Revision 1 in the sources. The layout is rebuilt from synthesis with
       the same outline, pins and floorplan, and spare cells are added so
       that a later change can be made in metal alone.
   * - 1.3
     - cbb8fb0
     - The same function, outline and pins. Each SRAM port is clocked through
       a clock gate enabled by its chip select, and the layout is rebuilt
       with spare cells, drawing 67.65 mW on the workload at ss against
       93.44 mW.
   * - 1.4
     - ef8b376
     - Revision 2 in metal alone on the layers of Release 1.3. The
       identification reads 0x52535132 ("RSQ2"), and bit 31 of register
       0x0001 holds flows under pressure (Crochet-RSQ interface). Only met1
       to met4 and via to via3 change, so the outline, pins, cells and
       views' pin data are those of Release 1.3.
   * - 1.5
     -
     - Revision 2 in the sources, with the layout rebuilt from synthesis
       with the outline, pins and pin order of Release 1.1. The core reset
       also clears the divided clocks' tick registers, and the spare cells
       are placed by reach.
   * - 1.6
     -
     - Revision 3 in metal alone on the layers of Release 1.5. The
       identification reads 0x52535133 ("RSQ3"), and bit 30 of register
       0x0001 selects the skew timer's tick for the EuroDOCSIS part
       (Crochet-RSQ interface, Skew timer tick). Only met1 to met4 and via
       to via3 change, so the outline, pins, cells and views' pin data are
       those of Release 1.5.
