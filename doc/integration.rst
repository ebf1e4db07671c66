Crochet-RSQ integration
=======================

Crochet-RSQ is the downstream bonding resequencer of the cable modem SoC. It is
one flat sky130 hard block, ``crochet_rsq``, with 43,340 cells from synthesis
and eight SRAMs. It takes the demodulator's eight lanes on its west edge and
streams frames to the packet DMA from its east edge, and the demodulator's PLL
sits in its south-west corner.

Take Release 1.10, which serves the SoC's DOCSIS and EuroDOCSIS parts with one
layout. It carries revision 3 (Crochet-RSQ interface, Revisions) in its
sources, and its layout is built again from synthesis with the outline, pins
and pin order of Release 1.1, which sign-off's frozen check holds. The outline,
keep-out and pin positions are therefore still those of Release 1.0. Sign-off
times the layout at both core clocks, 85.77 MHz and 111.232 MHz, each with its
own functional constraints (see `Two parts, one layout`_). The measured
figures in this guide come from the release run of Release 1.10
(``runs/release_1_10.rst``): its sign-off at both clocks, and the project's
clock report, ``make sram_slew`` and the view check of ``make views`` on the
same layout with that sign-off's extraction. Every figure that rests on the
SRAMs' Liberty is an estimate (see `SRAM timing`_).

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
slow corner (1.60 V), with each SRAM taken as 3.5 mW. Sign-off measures it with
the supply held ideal at every supply pin on the met5 strap ends at the die
edges, using its power on the testbench's workload at ss. The analysis counts
the SRAM power twice, from their Liberty and at 3.5 mW each. The EuroDOCSIS
part's sign-off runs that workload at 8.990 ns, so its power and drop are
measured at 111.232 MHz:

===========  ==========  ====  =================  =========================================
Part         Power       Rail  Worst static drop  Place (um)
===========  ==========  ====  =================  =========================================
DOCSIS       71.61 mW    VPWR  7.69 mV (0.48%)    ``clock_core_root7`` at (469.66, 204.00)
DOCSIS       71.61 mW    VGND  7.42 mV (0.46%)    ``clock_core_root10`` at (488.06, 206.72)
EuroDOCSIS   84.13 mW    VPWR  9.13 mV (0.57%)    ``clock_core_root7`` at (469.66, 204.00)
EuroDOCSIS   84.13 mW    VGND  8.84 mV (0.55%)    ``clock_core_root10`` at (488.06, 206.72)
===========  ==========  ====  =================  =========================================

Every worst point lies east of the keep-out and below its top, where the
straps are fed from the east edge alone.

The block's drop and the drop of your grid up to the strap ends add. Hold the
SoC grid's own drop at the strap ends within the chip's budget less the
block's share. For this layout you can take the block's share as the measured
drop of your part in the table above. If the block may still be rebuilt, take
the specification's 3% per rail. The measured figures hold only with every
strap end fed.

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

``clk_core`` enters on the south edge. Keep the PLL's wire to the pin short,
because the block's insertion delay is counted from the pin. The block makes
``clk_half`` and ``clk_quarter`` from it with its own dividers. ``clk_ring``
and ``clk_scan`` enter on the north edge and are the same in both parts.

===============  ========================  ========================
Clock            DOCSIS part               EuroDOCSIS part
===============  ========================  ========================
``clk_core``     11.659 ns (85.77 MHz)     8.990 ns (111.232 MHz)
``clk_half``     23.318 ns (42.89 MHz)     17.980 ns (55.616 MHz)
``clk_quarter``  46.636 ns (21.44 MHz)     35.960 ns (27.808 MHz)
``clk_ring``     40 ns (25 MHz)            40 ns (25 MHz)
``clk_scan``     50 ns (20 MHz), shift     50 ns (20 MHz), shift
===============  ========================  ========================

The project's clock report measures the arrival at every register and SRAM
clock pin on sign-off's extraction in the functional mode, without the 5%
on-chip variation derate. It holds the arrivals at ss to limits that do not
depend on the core period: 3.5 ns from the ``clk_core`` pin to every core sink,
4.0 ns to every half and quarter sink, and 0.6 ns of skew within each domain
and between launch and capture on the crossings among the three related clocks
(specification, Clock trees). The core sinks include the SRAM clock pins, each
behind a clock gate of its own at the pin, which clocks the port only in the
cycles in which its chip select is asserted. At ss the report gives, in ns:

===============  ============  ======  ========  =====  ======  =====
Clock            From           Sinks  Earliest  Mean   Latest  Limit
===============  ============  ======  ========  =====  ======  =====
``clk_core``     ``clk_core``  10,601  2.967     3.157  3.389   3.5
``clk_half``     ``clk_core``   1,126  3.316     3.436  3.594   4.0
``clk_quarter``  ``clk_core``   3,266  3.295     3.500  3.715   4.0
``clk_ring``     ``clk_ring``      99  1.519     1.529  1.536   none
===============  ============  ======  ========  =====  ======  =====

The core, half and quarter trees meet their insertion delay limits. The skew
within each domain is 0.422 ns (core), 0.278 ns (half) and 0.421 ns
(quarter), and 0.017 ns in the ring tree, which is held to the skew limit
alone. The worst crossing register pair (``u_page_manager.reserve_done[6]``
to ``g_lane[6].u_lane.u_info_fifo.g_entry[0].good``, ``clk_core`` to
``clk_quarter``) has 0.465 ns of skew, with the capture clock arriving later,
within its limit. Sign-off's own clock check, which holds the port registers
within 0.5 ns of their mean arrival, passed at both clocks.

At tt and ff the same sinks read, in ns (earliest / mean / latest):

===============  =====================  =====================
Clock            tt                     ff
===============  =====================  =====================
``clk_core``     1.661 / 1.771 / 1.934  1.113 / 1.188 / 1.292
``clk_half``     1.770 / 1.847 / 1.941  1.164 / 1.224 / 1.284
``clk_quarter``  1.759 / 1.891 / 2.010  1.165 / 1.254 / 1.335
``clk_ring``     0.833 / 0.838 / 0.844  0.555 / 0.559 / 0.563
===============  =====================  =====================

Two parts, one layout
~~~~~~~~~~~~~~~~~~~~~

Both parts use the same GDS, netlists and timing models. Each part has its own
functional constraints, and both share the shift constraints:

==============  ============  ====================================  ===========================
Part            ``clk_core``  Functional mode                       Scan shift
==============  ============  ====================================  ===========================
DOCSIS 3.0      85.77 MHz     ``crochet_rsq_func.sdc``              ``crochet_rsq_shift.sdc``
EuroDOCSIS 3.0  111.232 MHz   ``crochet_rsq_eurodocsis_func.sdc``   ``crochet_rsq_shift.sdc``
==============  ============  ====================================  ===========================

The two functional files are written from one source and differ only in the
core period and the values that follow from it:

===========================================  ==========  ==========
Setting                                      DOCSIS      EuroDOCSIS
===========================================  ==========  ==========
``clk_core`` period                          11.659 ns   8.990 ns
Setup uncertainty, ``clk_core``              0.350 ns    0.270 ns
Setup uncertainty, ``clk_half``              0.700 ns    0.540 ns
Setup uncertainty, ``clk_quarter``           1.400 ns    1.079 ns
Bound on ``rst_ring_n``                      11.659 ns   8.990 ns
Bound on the ring to core crossings          11.659 ns   8.990 ns
Bound on the core to ring crossings          11.659 ns   8.990 ns
===========================================  ==========  ==========

Each setup uncertainty is 3% of its clock's period, rounded up to the
picosecond. The half and quarter periods follow from the dividers. The hold
uncertainty (50 ps), the ring and scan clocks, the derates and every port
budget are the same in both files.

A core reset clears CONTROL bit 30 with the rest of the configuration, and the
skew timer's tick then falls back to 8,577 core cycles, which is 77.1 us at
111.232 MHz. In the EuroDOCSIS part your software must therefore set the bit
after every core reset, before it enables a context (Crochet-RSQ interface,
Skew timer tick). The DOCSIS part leaves it at 0.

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

Sign-off times the ports against these budgets for the logic outside the
block, counted from the clock's mean arrival at the block's port registers at
each corner. The minimum outside delay is 0 ns for every port. Every input is
driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. The
budgets hold only if your registers at the other end see the clock at that
mean arrival.

==========================================  =======  =======
Ports                                       Clock    Budget
==========================================  =======  =======
Lane inputs                                 quarter  19.0 ns
``egress_*`` outputs                        core     6.4 ns
``egress_tready``, ``rst_core_n``           core     5.8 ns
``scan_in[3:0]``, ``scan_out[3:0]``         core     5.8 ns
``scan_in[4]``, ``scan_out[4]``             half     5.8 ns
``scan_in[6:5]``, ``scan_out[6:5]``         quarter  5.8 ns
``ring_in_*``, ``ring_out_*``               ring     18.0 ns
``scan_in[7]``, ``scan_out[7]``             ring     18.0 ns
Every port in shift                         scan     20.0 ns
==========================================  =======  =======

The scan rows give the functional mode. Sign-off measured the mean arrivals
from which the budgets count on its own extraction, in the functional mode for
the four functional clocks and in shift for ``clk_scan``, in ns:

===============  =====  =====  =====
Clock            ss     tt     ff
===============  =====  =====  =====
``clk_core``     3.155  1.770  1.188
``clk_half``     3.433  1.846  1.224
``clk_quarter``  3.497  1.890  1.254
``clk_ring``     1.528  0.839  0.560
``clk_scan``     4.843  2.726  1.798
===============  =====  =====  =====

The arrivals move whenever the layout is rebuilt. The budgets are delays of your logic
outside the block, which a faster PLL does not shorten, so they are the same in
nanoseconds in both parts, and the block keeps the rest of each period. At
111.232 MHz that is 2.59 ns for the egress outputs and 3.19 ns for
``egress_tready``, against 5.26 and 5.86 ns at 85.77 MHz.

In functional mode nothing drives or samples the scan ports, but they stay
timed. Each scan port is timed on the clock of the flops of its chain (see
`Scan`_), because the requirements give a port on a divided clock that clock at
the boundary. Chains 4 to 6 therefore end on half and quarter flops where
their trees put them. Moving those chain ends to core flops by the north pins
would add about 2 mm to the quarter and half trunks and break the
specification's 4.0 ns insertion delay and 0.6 ns skew limits. Chain 7 holds
the ring flops and gets the ring ports' budget.

``rst_ring_n`` is asserted asynchronously and is timed only to reach its
synchronizer within one core period.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 46

   * - Reset
     - Minimum low time
     - 85.77 MHz
     - 111.232 MHz
     - Effect when asserted alone
   * - ``rst_core_n``
     - 16 core cycles
     - 186.544 ns
     - 143.840 ns
     - Synchronous to ``clk_core``. Clears all traffic state, every stored
       frame and the configuration, CONTROL bit 30 included.
       ``egress_tvalid`` falls from the first core edge that samples the
       reset. The ring node stays up and answers every access with status
       not-ready until the core reset has passed its synchronizer.
   * - ``rst_ring_n``
     - 4 ring cycles
     - 160 ns
     - 160 ns
     - Asserted asynchronously and released through a synchronizer on
       ``clk_ring``. Clears the ring node alone. An access that the reset cuts
       is made once or not at all and is never answered, so the ring master
       must time out. The node takes its first frame from the third ring edge
       after the release.

The minimum core reset is set in core cycles, so it is shorter in time in the
EuroDOCSIS part and spans fewer ring edges: at least three at 111.232 MHz
against at least four at 85.77 MHz, where the ring node's synchronizer needs
two (specification, Reset lengths).

The two resets need no order. Each side clears its own state, and the block is
idle once both have ended. Keep ``clk_core`` running through a core reset,
because the reset is synchronous and the dividers take their phase at its
release. Keep ``clk_ring`` running through it as well, because the ring node
must see the core reset through its synchronizer. The demodulator and the DMA's
stream interface must share ``rst_core_n``, because a frame in transfer when
the reset comes is cut without ``egress_tlast``.

Scan
----

The block has full scan in eight chains, each within one clock domain. Chain
k runs from ``scan_in[k]`` to ``scan_out[k]``, and the lengths are those of the
layout's chain list:

=====  ========  =====
Chain  Domain    Flops
=====  ========  =====
0      core      2,649
1      core      2,647
2      core      2,647
3      core      2,648
4      half      1,122
5      quarter   1,633
6      quarter   1,633
7      ring      99
=====  ========  =====

The 15,078 scan flops include the 65 spare flops (see `Spare cells`_). Their
D pins are tied low, so they always capture 0.

To shift, hold ``scan_mode`` and ``scan_en`` high and clock ``clk_scan`` at up
to 20 MHz. ``scan_mode`` selects ``clk_scan`` at the root of every tree, the
dividers included, and holds the ring reset synchronizer inactive. ``scan_en``
also opens every clock gate. A full load takes 2,649 shift cycles, the length
of the longest chain. Tie both low in functional mode. Only shift is timed at
sign-off. A capture with ``scan_en`` low has no signed-off timing.

SRAM timing
-----------

The kit gives the SRAMs typical Liberty only, so every timing, power and IR
figure that rests on it is an estimate, and the block's Liberty models at ss
and ff rest on typical SRAM data. The SRAM tables end at an input slew of
40 ps and are flat over it, so the timer reads the 40 ps figures at any
slower edge. The block holds every SRAM input to 0.5 ns, the views' own
default limit, which ``make sram_slew`` checks at ss on the routed layout. On
this layout it measured 0.407 ns at most (``addr0`` of ``g_bank[2].u_bank``).
The clock pins are held to 0.35 ns by the clock report (specification, SRAM
clock gates), which measured 0.117 ns at most (``clk0`` and ``clk1`` of
``u_link_memory``). The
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
                        ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, for
                        both parts
Routed netlist          Flat top-level timing, with the SPEF and the SDC
Netlist with supplies   LVS of the chip
SPEF                    Flat top-level timing, one file for each extraction
                        corner (max RC at ss, nominal at tt, min RC at ff)
SDC                     Flat top-level timing, one self-contained file for
                        each mode, with one functional file for each part
                        (see `Two parts, one layout`_)
GDS                     Merge into the chip's GDS
Routed database         Analysis or an ECO of the block in the layout tool
======================  ===================================================

``make views`` checks them against the layout before you receive them, and
the hand-off notes (``NOTES.rst`` beside the views) give every file name.
The check compares every port figure of the ss model with the routed
netlist's own paths and allows 50 ps. On this layout it passed 18 of 18
items, and every one of the 780 port figures lay within 8.6 ps, the widest
being the late clock-to-output of ``scan_out``. One set of models serves both
parts, because the port arcs do not depend on the core period.

The Liberty models hold only with the rule of `Byte clock phase`_. They
check the lane pins on every core edge, so you must give those pins a
multicycle path of four core periods, with its hold on the launching edge
(``u_rsq`` is your instance of the block):

.. code-block:: tcl

   set_multicycle_path -setup -end 4 -to [get_pins u_rsq/lane_*]
   set_multicycle_path -hold -end 3 -to [get_pins u_rsq/lane_*]

The same two lines serve both parts. Four core periods are 46.636 ns at
85.77 MHz and 35.960 ns at 111.232 MHz, one quarter clock period in each, so
the setup check falls on the quarter edge that samples the lanes and the hold
check on the edge that launched the byte.

Time the models with propagated clocks, because they carry the block's
insertion delay as clock tree paths, and with ideal clocks the timer takes
it out of every arc. The models include the block's derates, so do not
derate the instance again. For flat timing, keep the SDC's clocks, case
analysis and exceptions, and let the chip's own paths replace its port
budgets. The GDS holds the kit's standard cells and SRAMs under their own
names. Merge it with the same kit as the rest of the chip.

Spare cells
-----------

The block contains spare cells for a later change in metal alone: 1,335 gates
and tie cells in 89 groups, and 65 scan flops (45 on the core clock, 8 on the
half, 8 on the quarter and 4 on the ring clock). They are placed by their
reach to the registers, and the reach check passed for 18,110 registers and
clock gates, 104 of them in the channel classes that the specification excuses
from the group reach. The spares stand inside the outline, clear of the
keep-out, and add no pin. Release 1.10 carries revision 3 in its sources, so no
spare cell serves the function. Their power is included in the IR figures, and
the flops are counted in the clock and scan figures above. The specification
(Spare cells) describes them, and ``doc/spare_cells.txt`` lists every spare
cell with its clock and place. A change that uses them keeps the outline and
pins, so your floorplan and connections to the block stay valid.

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
     - 3d42ead
     - Revision 2 in the sources, with the layout rebuilt from synthesis
       with the outline, pins and pin order of Release 1.1. The core reset
       also clears the divided clocks' tick registers, and the spare cells
       are placed by reach.
   * - 1.6
     - 884539b
     - Revision 3 in metal alone on the layers of Release 1.5. The
       identification reads 0x52535133 ("RSQ3"), and bit 30 of register
       0x0001 selects the skew timer's tick for the EuroDOCSIS part
       (Crochet-RSQ interface, Skew timer tick). Only met1 to met4 and via
       to via3 change, so the outline, pins, cells and views' pin data are
       those of Release 1.5. Signed off at 85.77 MHz only.
   * - 1.7
     - 68f1d24
     - Revision 3 in the sources, with the layout rebuilt from synthesis
       with the outline, pins and pin order of Release 1.1. One layout
       serves both parts, and it is timed at 85.77 MHz and at 111.232 MHz,
       each with its own functional constraints.
   * - 1.8
     - aeeddef
     - Revision 3 in the sources with two of its faults mended, and the
       layout rebuilt from synthesis with the outline, pins and pin order of
       Release 1.1. One layout serves both parts, timed at 85.77 MHz and at
       111.232 MHz.
   * - 1.9
     - a94f118
     - Revision 3 in the sources with three more of its faults mended, and
       the layout rebuilt from synthesis with the outline, pins and pin
       order of Release 1.1. Register 0x0002 bits 23:16 count the admitted
       frames outside the windows. One layout serves both parts, timed at
       85.77 MHz and at 111.232 MHz.
   * - 1.10
     -
     - The sources of Release 1.9, with the layout rebuilt from synthesis
       with the outline, pins and pin order of Release 1.1, so that the core
       clock tree meets its insertion delay limit. One layout serves both
       parts, timed at 85.77 MHz and at 111.232 MHz.
