Release 1.3
===========

Release 1.3 keeps revision 1's function, the outline and pins of Release
1.1 and the testbench of Release 1.2, and brings the block's power on the
workload from 93.44 mW to 67.65 mW. Every SRAM port is clocked through a
clock gate of its own, enabled by the port's chip select, and the layout is
built again from synthesis with the gates fixed at their pins. The power of
Release 1.2 is broken down in ``power_release_1_2.rst``.

.. image:: release_1_3.png
   :width: 400
   :alt: Layout of Release 1.3 with the spare cells ringed in cyan and the SRAM clock gates in magenta

The picture (``make gate_picture``) rings the spare cells in cyan and the 16
SRAM clock gates in magenta. Each gate stands at its pin: on the west edge
of each bank for its write port, in the read channels for the read ports,
and beside the link, context and window memories.

Runs
----

A clean clone of 33061db, placed where sign-off finds the locked limits and
testbench so that its lock check had them to compare, with its build folder
empty, ran ``make signoff SIGNOFF_ARGS=--record`` from
09:44 to 10:24 (2,392 s), then ``make views`` (142 s), ``make test-views``
and ``signoff run signoff/crochet_rsq.toml --release --out
build/signoff/release`` (2,105 s). Sign-off refuses ``--record``
with ``--release``, so the record comes from the ``make signoff`` run of the
same clone, and the release run compared its figures with it. The commits
after 33061db change only documents, reports, the picture script and the
record. The working checkout had built the same layout before, with the
same figures to the last digit in sign-off's report, and its ``make
signoff`` failed only the record, which still held Release 1.2's power, and
the spare list, which was then written again from the layout.

``make signoff``, in which every own check passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 673 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS crochet_rsq: 31 passed; not applicable: rebuilt, levels, record
    PASS clock_gating: 25 ungated groups of 8 or more, each with a reason
    PASS spare_list: doc/spare_cells.txt matches the layout

The release run, whose bars leave nothing open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 246 s
    PASS  power        4 of 4 items passed, 775 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 51 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS crochet_rsq: 32 passed; not applicable: rebuilt, levels

The views passed 17 of 17 checks, among them::

    PASS netlists: 201 ports, 316853 VPWR and 316853 VGND connections
    PASS port_timing_ss: 780 port figures within 50 ps

The largest port figure differed from the routed netlist by 9.6 ps
(``scan_out``, late). ``make test-views`` passed, each broken copy failing
its check.

Power
-----

Sign-off's power check on the workload at ss, with 3.5 mW added to each
SRAM as the IR-drop convention asks. The first routed trial had the SRAM
gates alone (``--only power,ir,slack,electrical`` into its own folder), and
the release layout differs from it only by the hold repair of the scan
inputs, so the two agree to 1 uW.

=====================  ===========  ===============  ===========
Group (mW)             Release 1.2  Trial, gates     Release 1.3
=====================  ===========  ===============  ===========
macro                  55.37        30.92            30.92
clock                  28.63        27.09            27.09
sequential             5.41         5.42             5.42
combinational          4.04         4.21             4.21
total                  93.44        67.65            67.65
leakage (inside)       0.52         0.52             0.52
=====================  ===========  ===============  ===========

The goal is at most 72.0 mW, so 4.35 mW are left. The SRAMs' Liberty power
fell from 27.37 to 2.92 mW, and the clock group by 1.53 mW, mostly in the
balance delay cells, because the SRAM pins now end early and need no
padding.

Each SRAM port's Liberty power, from ``scripts/power_breakdown.py`` on each
release's sign-off outputs. The duty is the fraction of the workload in
which ``csb`` is low, and the clock rate is the port's clock edges per
second.

===================================  ====  ========  =======  =======  ========
SRAM                                 Port  Duty      1.2 mW   1.3 mW   1.3 MHz
===================================  ====  ========  =======  =======  ========
g_bank[0].u_bank.u_macro             clk0  0.1878    1.193    0.231    8.05
g_bank[0].u_bank.u_macro             clk1  0.0908    2.381    0.229    7.79
g_bank[1].u_bank.u_macro             clk0  0.1849    1.193    0.228    7.93
g_bank[1].u_bank.u_macro             clk1  0.0893    2.379    0.224    7.66
g_bank[2].u_bank.u_macro             clk0  0.1793    1.193    0.221    7.69
g_bank[2].u_bank.u_macro             clk1  0.0853    2.380    0.214    7.32
g_bank[3].u_bank.u_macro             clk0  0.1765    1.193    0.218    7.57
g_bank[3].u_bank.u_macro             clk1  0.0859    2.381    0.216    7.37
g_window[0].u_window_memory.u_macro  clk0  0.0004    1.615    0.005    0.03
g_window[0].u_window_memory.u_macro  clk1  0.0004    1.615    0.005    0.03
g_window[1].u_window_memory.u_macro  clk0  0.0003    1.615    0.005    0.02
g_window[1].u_window_memory.u_macro  clk1  0.0003    1.615    0.005    0.02
u_context_memory.u_macro             clk0  0.5073    1.659    0.848    43.51
u_context_memory.u_macro             clk1  0.0082    1.650    0.019    0.71
u_link_memory.u_macro                clk0  0.1006    1.650    0.171    8.63
u_link_memory.u_macro                clk1  0.0470    1.651    0.084    4.04
sum                                                  27.366   2.923
===================================  ====  ========  =======  =======  ========

The context memory's port 0 keeps half its power, since the skew timer
uses it in two of every four cycles, as the review of the plan expected.

Clock network, from the same script (mW, each part with its input pins):

======================  ======  ==========  ======  ==========
Part                    1.2     1.2 cells   1.3     1.3 cells
======================  ======  ==========  ======  ==========
root and trunk buffers  0.392   34          0.348   29
inverter levels         1.561   141         1.504   134
leaf buffers            5.412   578         5.525   580
balance delay cells     7.815   3,350       6.187   2,681
clock gates             6.790   2,846       6.969   2,915
ring tree and muxes     0.042   10          0.040   14
sink pins, registers    0.659   13,758      0.659   13,758
sink pins, SRAMs        0.021   16          0.002   16
wires                   5.933   6,959 nets  5.858   6,353 nets
sum                     28.625              27.092
======================  ======  ==========  ======  ==========

Register power by unit hardly moved (5.413 to 5.424 mW in all). The further
steps that the plan held in reserve (register-group gates, fewer balance
cells, leaf sizing) were not taken, because the SRAM gates alone met the
goal with 4.35 mW to spare. ``make clock_gating`` lists 25 ungated register
groups of eight or more with their duties, 24 of them as candidates.

Clock trees
-----------

``make clock_report`` on the final layout (extracted wires, ss):

=================================  ===========  ===========
Figure                             Release 1.2  Release 1.3
=================================  ===========  ===========
core insertion, limit 3.5 ns       3.474        3.452
half insertion, limit 4.0 ns       3.737        3.749
quarter insertion, limit 4.0 ns    3.795        3.823
core skew                          0.437        0.421
half skew                          0.347        0.290
quarter skew                       0.419        0.382
worst crossing skew, limit 0.6 ns  0.496        0.590
latest core SRAM pin               3.458        3.182
latest bank write pin              3.770        3.575
worst SRAM clock pin slew          0.271        0.119
=================================  ===========  ===========

Every SRAM clock pin's slew is 0.109 to 0.119 ns, against the flow's
0.35 ns, and no pin was left by the balance stage's rule. The tree trial
before routing (``make clock_report_cts``, estimated wires) gave the latest
core SRAM pin at 3.214 ns and the latest bank write pin at 3.630 ns, every
SRAM pin's slew at 0.110 to 0.116 ns, core insertion 3.445 ns, and every
skew target but one: ``clk_quarter`` to ``clk_core`` read 0.606 ns against
0.6 ns. On the extracted wires the balance stage brought it to 0.590 ns.
The SRAM pins now end earlier than in Release 1.2, because a gate at the pin
replaces a leaf buffer that stood up to a few hundred um away.

Timing
------

====================================  ========================  ========================
Figure (ns)                           Release 1.2               Release 1.3
====================================  ========================  ========================
setup, functional, ss / tt / ff       +1.184 / +3.362 / +3.746  +1.393 / +3.459 / +3.920
hold, functional, ss / tt / ff        +0.336 / +0.181 / +0.083  +0.274 / +0.165 / +0.068
setup, shift, ss                      +23.420                   +24.056
hold, shift, ss / tt / ff             +0.307 / +0.125 / +0.049  +0.196 / +0.080 / +0.035
crossing table, worst setup / hold    +1.850 / +0.121           +2.043 / +0.131
clock-pin slew at tt (ps, limit 150)  131.3                     141.8
====================================  ========================  ========================

The enable slack of the clock gates (``make gating_slack``, sign-off's
extraction, one corner a session):

==============  ==============  ==============  ==============
Corner          SRAM gates      Other gates     SRAM ``csb``
==============  ==============  ==============  ==============
ss setup        +2.857          +1.461          +3.110
tt setup        +7.101          +3.803          +7.205
ff setup        +8.683          +4.502          +8.711
ss hold         +1.520          +1.064          +1.207
tt hold         +0.750          +0.513          +0.626
ff hold         +0.456          +0.298          +0.409
==============  ==============  ==============  ==============

The SRAM gates' enable has 0.25 ns less setup slack than ``csb`` at ss, less
than the plan's 0.5 to 0.8 ns, because the gates stand at their pins and
their clock arrives only one gate delay ahead. Sign-off's slack check times
every gate's enable at each corner as well.

The first sign-off of the new layout failed shift hold at ff by 8 ps, from
``scan_in[2]`` to the scan input of ``u_egress.u_queue.g_entry[13].value[9]``,
whose clock arrives 0.25 ns after the mode's reference register. The flow
had read that path as +0.15 ns, because the functional budget of the scan
inputs counts from the core tree's mean register and the shift budget from
the mean of every tree in shift. The clock balance stage now repairs hold a
second time with ``scan_en`` free, which did not reach the path, and puts a
``dlygate4sd3_1`` behind the port buffer of any scan data pin under 0.30 ns
there. One pin got one, and the shift hold at ff became +0.035 ns.

Layout and other figures
------------------------

=====================================  ===================  ===================
Figure                                 Release 1.2          Release 1.3
=====================================  ===================  ===================
synthesized cells                      39,591               39,535
cell area (um2)                        675,183              674,643
utilization after routing              49.7%                49.7%
IR drop, worse rail (limit 3%)         0.73%                0.57%
worst SRAM input slew (ns, limit 0.5)  0.337                0.358
DRC, LVS, antennas                     0                    0
spare cells (gates and ties, flops)    600+40, 28           675, 28
coverage, lines / branches             98.10% / 96.76%      98.10% / 96.76%
mutants, all / control                 29 of 30 / 18 of 20  29 of 30 / 17 of 20
bench instructions (billion)           104.2                101.9
bench processor time in sign-off (s)   18.3                 17.7
=====================================  ===================  ===================

The bench instructions are the ``I refs`` of ``valgrind --tool=cachegrind
--cache-sim=no`` on sign-off's bench binary, summed over the twelve runs, as
``bench_speed.rst`` measured Release 1.2. Every run passed. The bench times
are those of the two releases' ``make signoff`` runs on this machine;
Release 1.2's run record gave 23.4 s on another one.

The new control-logic survivor holds a window memory's ``port1_read_pending``
high. Behind a gated port ``dout1`` holds its word between reads, so the read
data register takes the same word in every cycle, and the specification's
testbench section gives the reason. Release 1.2's rule for spare cells
gives 45 gate groups on this placement, where Release 1.2 had 40. Holding
Release 1.2's 40 sites was tried: the placement then changed, and that
layout missed core insertion at 3.601 ns and two crossing skews at 0.607 and
0.622 ns, so the rule stands as it was. The spare flops stay 12 core, 4 half,
8 quarter and 4 ring, and ``make spare_trial`` passed on this layout
(``spare_trial.rst``).

Not run
-------

The spare trial's layout had no LVS, antenna, equivalence or scan run, as in
Release 1.2. Insertion delay and skew are measured at ss only. SRAM power
and timing rest on typical-only views.
