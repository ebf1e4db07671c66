Crochet-RSQ hand-off views
==========================

Crochet-RSQ is delivered as one flat hard block, ``crochet_rsq``. These views
are written by ``make views`` from the routed layout of the release, with
the extraction of its sign-off, and the same target checks them against that
layout before you receive them. Release 1.10, the release to integrate,
carries revision 3 of the block (identification 0x52535133, "RSQ3") in its
sources, built from synthesis with the outline, pins and pin order of Release
1.1. One layout serves the DOCSIS and the EuroDOCSIS part, and its views serve
both. Releases 1.7, 1.8 and 1.9 also carry revision 3 in their sources, Release
1.6 made revision 3 in metal on Release 1.5's layout, Release 1.5 carries
revision 2 (0x52535132, "RSQ2"), and Releases 1.2 and 1.3 carry revision 1
(Crochet-RSQ interface, Revisions).

Files
-----

===================================  =================================================================
File                                 Contents
===================================  =================================================================
``crochet_rsq.gds``                  Merged stream of the block, as sign-off read it
``crochet_rsq.lef``                  Abstract: size, pins and obstructions
``crochet_rsq_<corner>.lib``         Timing model of the functional mode, one corner each, both parts
``crochet_rsq.v``                    Routed netlist
``crochet_rsq.pg.v``                 Routed netlist with ``VPWR`` and ``VGND`` connections, for LVS
``crochet_rsq_<corner>.spef``        Sign-off extraction, one corner each
``crochet_rsq_func.sdc``             Constraints of the functional mode, DOCSIS part (85.77 MHz)
``crochet_rsq_eurodocsis_func.sdc``  Constraints of the functional mode, EuroDOCSIS part (111.232 MHz)
``crochet_rsq_shift.sdc``            Constraints of the scan shift mode, both parts
``crochet_rsq.odb``, ``.def``        Routed layout database and its DEF
===================================  =================================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. Each
model was written in a timing session that had only its own corner and its
own extraction loaded.

From Release 1.2 on, the netlists and the layout include the block's spare
cells (Crochet-RSQ integration, Spare cells). Release 1.10 has 1,335 spare
gates and tie cells in 89 groups and 65 spare flops (45 core, 8 half,
8 quarter and 4 ring), and uses none of them. Their inputs are tied low and
their outputs are left unloaded on purpose.

Abstract
--------

Signal pins are on met2 (north and south edges) and met3 (west and east
edges), with the placement given in the integration notes. ``VPWR`` and
``VGND`` are met5 pins at the ends of the block's met5 straps on the west and
east edges. Obstructions cover li1 to met4 over the whole block, except the
400 x 400 um keep-out corner at the south-west and a margin of one routing
pitch round each pin. On met5 only the straps are obstructed, so you can route
met5 between them.

Core clock
----------

The SoC's DOCSIS part runs ``clk_core`` at 85.77 MHz (11.659 ns) and its
EuroDOCSIS part at 111.232 MHz (8.990 ns). The layout, netlists, extraction,
Liberty models and shift constraints are the same for both parts. Each part
has its own functional constraints, ``crochet_rsq_func.sdc`` for the DOCSIS
part and ``crochet_rsq_eurodocsis_func.sdc`` for the EuroDOCSIS part.

A core reset clears CONTROL bit 30. In the EuroDOCSIS part your software must
set it after every core reset, before it enables a context, so that the skew
timer's tick stays 100 us (Crochet-RSQ interface, Skew timer tick).

Timing models
-------------

The port checks and the clock-to-output arcs of a model include the block's
on-chip variation derates, as the project's constraints set them. Do not
derate the block's instance again. Clock uncertainty
is not included, so your own uncertainty applies at the block's pins. The
arcs are tables over the input and clock slews, so the slews that your timer
computes at the pins are the ones used.

Time the block with propagated clocks. Each model also gives the block's
clock insertion delay as clock tree paths, and with ideal clocks OpenSTA
takes that delay out of every arc of the block. In Release 1.2's ss model the
worst lane hold requirement, 2.86 ns, then reads as -0.72 ns.

``rst_ring_n`` has a setup arc to ``clk_ring`` only, which stands for the
one-core-period bound on its clear and has no hold, because the synchronizer
takes any arrival. ``scan_en`` and ``scan_mode`` have no arcs, because the
models are of the functional mode, in which both are held low. Shift timing is
given only by the shift constraints with the netlist and its extraction.

The SRAMs have typical Liberty only, so every figure that rests on them is an
estimate at every corner.

Clock-to-output arcs were written without the derates and were scaled by them
afterwards. Every cell and wire on those paths carries the same design-wide
derate. The check of ``make views`` times the ss model in a wrapper with
propagated clocks and compares every port's setup, hold and clock-to-output
with the routed netlist's own paths at ss, and allows 50 ps. In the release run
of Release 1.10 (``runs/release_1_10.rst``) it passed 18 of 18 items, and
every one of the 780 port figures lay within 8.6 ps, the widest being the late
clock-to-output of ``scan_out``.

Lane pins and the clock phase
-----------------------------

The lanes are sampled by registers on ``clk_quarter``, which the block divides
from ``clk_core`` itself. The model has no divided clock, so the setup and hold
arcs of ``lane_data``, ``lane_valid``, ``lane_start``, ``lane_end`` and
``lane_error`` are related to ``clk_core``. The divider's delay is included in
those arcs.

A model cannot carry the phase rule of the interface (Crochet-RSQ interface,
Clock phase). The lanes are sampled only on the core edges E0 + 4n, but the
model checks them on every core edge, so a timer sees a path of one core
period from the byte clock to the lane pins. You must constrain that path to
four core periods at the block's lane pins, with its hold on the launching
edge (``u_rsq`` stands for your instance of the block):

.. code-block:: tcl

   set_multicycle_path -setup -end 4 -to [get_pins u_rsq/lane_*]
   set_multicycle_path -hold -end 3 -to [get_pins u_rsq/lane_*]

Both parts use the same two lines. Four core periods are 46.636 ns at
85.77 MHz and 35.960 ns at 111.232 MHz, one quarter clock period in each. The
lane budget of 19 ns is
the same in both parts, so the block keeps 27.636 ns of the quarter period at
85.77 MHz and 16.960 ns at 111.232 MHz.

The multicycle path is correct only if your byte clock rises on the core edges
E0 + 4n. No timing analysis of the block, of the model or of the top can check
that alignment, which is up to the reset sequence of the demodulator.

Constraints
-----------

The three constraint files are written by the timer from the project's
constraints after the clock trees were built, with propagated clocks. They
read no other file. Port delays count from the mean clock arrival of the
block's registers, which the files express as ``-reference_pin`` on one
register clock pin per clock. They therefore apply to the routed netlist and
its extraction, not to the timing model. The integration notes (Crochet-RSQ
integration, Port budgets) give those mean arrivals at each corner.

The two functional files come from one source and differ only in the core
period and what follows from it: the setup uncertainty of the core, half and
quarter clocks, 3% of each period rounded up to the picosecond (0.350, 0.700
and 1.400 ns at 11.659 ns, 0.270, 0.540 and 1.079 ns at 8.990 ns), and the
three bounds of one core period, on ``rst_ring_n`` and on the ring to core and
core to ring crossings. The port budgets are the same in nanoseconds in both.

Each scan port is timed in the functional mode on the clock of the flops of
its chain: chains 0 to 3 on ``clk_core``, chain 4 on ``clk_half``, chains 5 and
6 on ``clk_quarter`` and chain 7 on ``clk_ring``. The requirements give a port
on a divided clock that clock at the boundary. The half and quarter chains end
on flops of their own trees, because moving those ends to core flops by the
north pins would add about 2 mm to the quarter and half trunks and break the
specification's 4.0 ns insertion delay and 0.6 ns skew limits.
