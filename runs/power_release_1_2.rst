Power of Release 1.2
====================

Release 1.2 draws 93.44 mW at ss_100C_1v60 on the testbench's ``workload``
run, the figure of sign-off's power check. The next release gates the clock
of each SRAM port by its chip select to reach 72.0 mW, which is 21.44 mW
less. This record shows where the 93.44 mW goes, by SRAM port, by part of the
clock network and by register unit, so that you can judge each step of the
plan against the goal.

Run
---

Run ``power_release_1_2`` read the sign-off outputs of a clean clone of
79bf83f (Release 1.2), whose ``make signoff`` ended ``SIGNOFF PASS
crochet_rsq: 31 passed; not applicable: lock, rebuilt, levels``. With
``BUILD`` set to that clone's build folder and ``OUT`` to an empty scratch
folder, the command was:

.. code-block:: sh

   python3 scripts/power_breakdown.py \
     --instances $BUILD/signoff/crochet_rsq/power/instances.tsv \
     --activity $BUILD/signoff/crochet_rsq/activity/activity.tcl \
     --netlist $BUILD/crochet_rsq/final.v \
     --spef $BUILD/signoff/crochet_rsq/parasitics/ss_100C_1v60.spef \
     --cell-liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
     --macro-liberty $BUILD/crochet_rsq/views/*.lib \
     --report $BUILD/signoff/crochet_rsq/report.json \
     --limits signoff/crochet_rsq.limits.toml \
     --out $OUT

It took 22 s. ``sta`` (``scripts/power_breakdown.tcl``) reads the Liberty,
the routed netlist and the SPEF, and writes each net's pin and wire
capacitance with its pins to ``$OUT/nets.tsv``. The script then sorts
sign-off's per-instance power into groups and parts, and writes
``power_breakdown.rpt`` and ``power_breakdown.json``. It exits with 1 when a
file is missing, a line cannot be parsed, or a total is more than 1% away
from sign-off's. This run ended::

    power_breakdown: 6961 clock cells, 13774 clock sinks
    power_breakdown: PASS, every total within 1% of sign-off

The clock cells are found by following each clock mux output
(``u_clock_reset.u_<domain>_mux.u_cell``) through buffers, inverters and
clock gates to the register and SRAM clock pins. They are the same 6,961
instances that sign-off counts as its clock group.

Sign-off groups
---------------

=============  =============  ===========
Group          Script (mW)    report.json
=============  =============  ===========
macro          55.366         55.366
clock          28.625         28.625
sequential     5.413          5.413
combinational  4.037          4.037
total          93.441         93.441
=============  =============  ===========

The macro group contains 28.000 mW of ``power.macro_mw`` (3.5 mW for each
of the 8 SRAMs). Sign-off adds it whatever the activity, so no clock change
can reduce it, and the 72.0 mW goal leaves 44.0 mW for the Liberty power,
which is now 65.44 mW.

SRAM ports
----------

The Liberty power of each SRAM in ``instances.tsv`` is divided between its
two ports. The internal power is shared in proportion to each clock pin's
energy per transition times its toggle rate. The energy comes from the clock
pin's internal power tables, each ``when`` condition weighted by its
probability from the pin duties. Over the 8 SRAMs these products give
27.234 mW, equal to the internal power in ``instances.tsv``. The switching of
each output goes to the port whose clock times it, and the leakage is
shared equally. In the banks, ``clk0`` is the write port and ``clk1`` the
read port.

The chip-select duty is 1 minus the fraction of time that ``csb`` is high in
``activity.tcl``. When ``csb`` changes only at its own port's clock edge,
this equals the fraction of that port's cycles in which ``csb`` is low. The idle
clock power is the port's internal power times (1 - duty), which is what a
clock gate enabled by the chip select would remove before the gate's own
power is counted.

===================================  ====  ===========  ======  ========  ==========
SRAM                                 Port  Clock        mW      csb duty  Idle clock
===================================  ====  ===========  ======  ========  ==========
g_bank[0].u_bank.u_macro             clk0  clk_half     1.193   0.1878    0.962
g_bank[0].u_bank.u_macro             clk1  clk_core     2.381   0.0908    2.154
g_bank[1].u_bank.u_macro             clk0  clk_half     1.193   0.1849    0.965
g_bank[1].u_bank.u_macro             clk1  clk_core     2.379   0.0893    2.157
g_bank[2].u_bank.u_macro             clk0  clk_half     1.193   0.1793    0.972
g_bank[2].u_bank.u_macro             clk1  clk_core     2.380   0.0853    2.167
g_bank[3].u_bank.u_macro             clk0  clk_half     1.193   0.1765    0.975
g_bank[3].u_bank.u_macro             clk1  clk_core     2.381   0.0859    2.165
g_window[0].u_window_memory.u_macro  clk0  clk_core     1.615   0.0004    1.610
g_window[0].u_window_memory.u_macro  clk1  clk_core     1.615   0.0004    1.610
g_window[1].u_window_memory.u_macro  clk0  clk_core     1.615   0.0003    1.610
g_window[1].u_window_memory.u_macro  clk1  clk_core     1.615   0.0003    1.610
u_context_memory.u_macro             clk0  clk_core     1.659   0.5073    0.811
u_context_memory.u_macro             clk1  clk_core     1.650   0.0082    1.631
u_link_memory.u_macro                clk0  clk_core     1.650   0.1006    1.479
u_link_memory.u_macro                clk1  clk_core     1.651   0.0470    1.568
sum                                                     27.366            24.447
===================================  ====  ===========  ======  ========  ==========

Clock network
-------------

Each part's cells are listed with their internal and leakage power. The
switching power of each clock net, ``0.5 C V^2`` times the driver's toggle
rate, is split between the pins' Liberty capacitance and the extracted wire
capacitance. The
input pins of tree cells are counted with their part, and the register and
SRAM clock pins as sink pins.

==============================  =====  ====================  ===========  ======
Part                            Cells  Internal and leakage  Input pins   Total
==============================  =====  ====================  ===========  ======
root and trunk buffers          34     0.345                 0.047        0.392
inverter levels                 141    0.559                 1.002        1.561
leaf buffers                    578    4.741                 0.670        5.412
balance delay cells             3350   6.192                 1.623        7.815
clock gates                     2846   4.667                 2.123        6.790
scan clock feed                 0      0.000                 0.000        0.000
ring tree                       6      0.022                 0.003        0.025
clock muxes                     4      0.015                 0.000        0.015
other clock cells               2      0.001                 0.000        0.002
sink pins, register clock pins  13758                        0.659        0.659
sink pins, SRAM clock pins      16                           0.021        0.021
wires                           6959                         5.933        5.933
sum                                    16.542                12.083       28.625
==============================  =====  ====================  ===========  ======

All figures are in mW, and the cells of the wires row are the 6,959 clock
nets. The sum equals sign-off's clock group of 28.625 mW
to within 0.001 uW, which is rounding in the capacitance dump. The
switching that the script computes from capacitance and activity
(12.0833 mW) is the same as the switching that ``instances.tsv`` carries for
the clock cells, so the split of pins and wires is measured, not scaled.
The two other clock cells are antenna load buffers (``antload53``,
``antload377``) on ``clk_half`` leaf nets. The 9 scan clock feed cells lie outside the clock
group, because ``clk_scan`` is idle on the workload, and draw 0.0001 mW in
the combinational group. The ring tree is the 6 ``clkbuf_*`` cells of the
``clk_ring`` tree. By driver, the balance delay cells' output nets carry
3.657 mW of switching and the leaf buffers' 3.468 mW.

Registers by unit
-----------------

Registers are the flops and latches other than clock gates, which are
counted in the clock network. This layout has no such latches. The clock
pin load is the switching on the clock nets that the unit's register clock
pins take, which lies inside the clock group.

======================  =====  ========  =========  =======  =====  ===============
Unit                    Cells  Internal  Switching  Leakage  Total  Clock pin load
======================  =====  ========  =========  =======  =====  ===============
u_resequencer           4558   2.288     0.012      0.0683   2.368  0.320
g_lane[*]               3296   0.714     0.077      0.0507   0.842  0.083
u_lane_writer           959    0.753     0.036      0.0154   0.805  0.093
u_page_manager          709    0.582     0.029      0.0109   0.622  0.078
u_egress                1420   0.289     0.021      0.0214   0.332  0.036
SRAM wrapper read data  237    0.094     0.021      0.0037   0.119  0.011
u_ring_node             90     0.082     0.000      0.0017   0.084  0.012
u_descriptor_queue      1460   0.055     0.000      0.0225   0.077  0.008
u_clock_reset           24     0.059     0.010      0.0004   0.069  0.007
u_registers             977    0.034     0.000      0.0144   0.049  0.005
spare flops             28     0.046     0.000      0.0004   0.046  0.006
sum                     13758  4.997     0.206      0.2097   5.413  0.659
======================  =====  ========  =========  =======  =====  ===============

All figures are in mW. The SRAM wrapper row holds the read data and read
pending registers of the banks, window, context and link memories.

Effect on the plan
------------------

Gating the SRAM port clocks remains the first step, and it is the only one
large enough to reach the goal alone. The idle clock power of the 16 ports
is 24.447 mW, 3.0 mW more than the 21.44 mW needed. The bank read ports hold
8.643 mW of it, the window memories 6.440 mW (their chip select is low in
less than 0.05% of cycles), the bank write ports 3.875 mW, the link memory
3.047 mW and the context memory 2.442 mW. The context memory's port 0
gives only 0.811 mW, because its duty is 0.507. The 3.0 mW margin must pay
for the 16 new gates and for any cycle in which a gate is enabled without a
chip select. The 2,846 gates of the design average 2.4 uW each with their
clock pin load, so 16 more gates of that kind would cost about 0.04 mW. An enable that is one cycle longer than the chip select costs
most on the context memory's port 0, whose chip select changes nearly
every other cycle.

Register-group gating is a small reserve. The whole sequential group draws
5.413 mW and the register clock pins 0.659 mW, or 0.39 uW and 0.05 uW for
each of the 13,758 registers. Even the largest unit,
``u_resequencer`` at 2.368 mW, can give back only a part of that.

The balance delay cells are the larger reserve. The 3,350 cells draw
7.815 mW with their input pins, more than the whole sequential group, and
the 578 leaf buffers draw 5.412 mW. If the SRAM step falls short of the
goal, fewer or smaller balance cells should therefore come before
register-group gating, within the skew and hold margins that the balance
cells were placed for. The clock wires (5.933 mW) only shrink with the
cells they connect.

The root and trunk buffers (0.392 mW), the inverter levels (1.561 mW), the
ring tree, the clock muxes, the scan clock feed, the SRAM clock pins and the
small register units (``u_registers``, ``u_clock_reset``, the spare flops)
are too small to matter for the goal.

Unchecked
---------

* The idle clock power is an upper bound of what the SRAM gates save. No
  layout with the gates was measured, and the gates' own power and enable
  timing were not modeled.
* The duty assumes that every ``csb`` changes only at its own port's clock
  edge. It was not compared with cycle counts from the simulator.
* Register internal power was not split into its clock pin and data parts,
  so the reserve of register-group gating is bounded, not measured.
* The activity comes from a simulation without cell delays, so glitch power
  is not included, as in sign-off. The SRAM power comes from the views'
  typical-corner Liberty, as in sign-off.
* ``sta`` reads the fill and tap cells as black boxes, because the slow
  library does not contain them. They draw no power in ``instances.tsv``
  either.
