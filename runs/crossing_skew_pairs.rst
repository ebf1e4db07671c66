Crossing skew over every register pair
======================================

The requirements limit the skew between launch and capture registers on
paths among ``clk_core``, ``clk_half`` and ``clk_quarter`` to 0.6 ns. Up to
Release 1.4 the clock report took only the worst path into each capture
endpoint (``-endpoint_path_count 1``) and the skew of that path's launch
register. A launch register with a wider skew but more data slack into the
same register was never seen, so the reported 0.590 ns was a lower bound.
This record gives the corrected figure on the layouts of Releases 1.3 and
1.4, and the clock figures at ss, tt and ff.

Measure
-------

``flow/clock_report.tcl`` (commit 5c98e91) now counts every register pair
joined by a timing path from one related clock to another. The timer is asked
for the worst path from each launch register (``all_registers -clock``) into
every endpoint of the other clock, one launch register at a time, so no pair
can hide behind a worse one. Asking for many paths per endpoint instead ran
out of memory: every quarter to half endpoint (the lane writer's enables
among them) had 100 paths or more, and the search with a larger count was
killed after 15 minutes.

The pairs are counted a second way, by a fan-in walk (``get_fanin``) from the
checked input pins of every sink of the three trees and the two divider flops
back to register clock pins. The walk asks for no path. The report fails if
the two sets differ. On every run below they were equal, 93,161 pairs on
Releases 1.3, 1.4 and 1.5. Paths into clock gate enables (13,931) have no
capture register and are counted apart, as before.

The skew of a pair is the launch register's clock arrival less the capture
register's, both late arrivals with the 5% derate, as the report did before.
Its size is held to 0.6 ns. SRAM clock pins count as registers.

Each corner runs in a timer session of its own, because with several corners
loaded a generated clock's latency mixes them. The limits are held at ss in
``func`` mode only. tt, ff and the ``shift`` mode are reported. You run all
six with ``make clock_report_corners`` (``scripts/clock_report.mk``), which
reads sign-off's extraction from ``<sign-off out>/parasitics``. For an
earlier layout you give ``CLOCK_LAYOUT`` and ``CLOCK_PARASITICS``. The runs
below read copies of ``8_clock_eco.odb`` (Release 1.3) and ``9_eco.odb``
(Release 1.4), whose DEF files are identical to the released ``final.def``
files, with the SPEF files that sign-off wrote for them.

Corrected figure
----------------

Worst crossing skew at ss in ``func`` mode, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - Layout
     - Wires
     - Endpoint-only
     - Every pair
     - Worst pair
   * - Release 1.3
     - flow's extraction (``8_clock_eco.spef``)
     - 0.590
     - 0.590
     - quarter to core, ``g_lane[5].u_lane.event_good`` to
       ``u_registers.g_lane[5].u_counters.counts[7]``
   * - Release 1.4
     - flow's extraction (``9_eco.spef``)
     - 0.590
     - 0.590
     - the same pair
   * - Release 1.3
     - sign-off's ss extraction
     - 0.454
     - 0.454
     - quarter to core, ``g_lane[5].u_lane.event_good`` to
       ``u_registers.g_lane[5].u_counters.counts[8]``
   * - Release 1.4
     - sign-off's ss extraction
     - 0.454
     - 0.454
     - the same pair

Release 1.4 meets the 0.6 ns crossing target on the corrected measure. Its
worst pair is the endpoint's own worst path (data slack 6.606 ns on the
flow's wires), so the endpoint-only measure happened to find it. The other
clock pairs do widen:

.. list-table:: Release 1.4, flow's extraction, ss
   :header-rows: 1

   * - Launch to capture
     - Pairs
     - Endpoint-only
     - Every pair
     - Worst pair
   * - core to half
     - 361
     - -0.365
     - -0.421
     - ``u_page_manager.refill_page[3]`` to ``u_lane_writer.prefetch_page[3][3]``
   * - core to quarter
     - 306
     - -0.406
     - -0.406
     - ``u_page_manager.reserve_done[1]`` to ``g_lane[1].u_lane.length_deferred``
   * - half to core
     - 17,866
     - 0.448
     - 0.515
     - ``u_lane_writer.g_descriptor[3].value[10]`` to
       ``u_descriptor_queue.g_entry[17].value[10]``
   * - half to quarter
     - 0
     - none
     - none
     -
   * - quarter to core
     - 1,108
     - 0.590
     - 0.590
     - ``g_lane[5].u_lane.event_good`` to ``u_registers.g_lane[5].u_counters.counts[7]``
   * - quarter to half
     - 73,520
     - 0.191
     - 0.311
     - ``g_lane[5].u_lane.u_word_fifo.commit_pointer[2]`` to
       ``u_lane_writer.g_descriptor[2].value[24]``

The worst pair spans about 950 um of the die's west half. The launch
register stands at (286, 1595) um, 1,604 um from the quarter mux, on quarter
root 2 behind the delay cell ``clock_pad1823`` (3.812 ns), which pads it up
into the quarter window. The capture register stands at (1238, 1614) um,
2,180 um from the core mux, behind a copy of the lane 5 counter bank's clock
gate on the core feed, and arrives at 3.223 ns, near the core mean
(3.198 ns). The pair therefore spans most of the gap between the two
windows.

Clock figures at three corners
------------------------------

Sign-off's extraction, ``func`` mode, latest arrival from the ``clk_core``
pin and skew within each tree, in ns. Release 1.3 reads the same to within
1 ps.

.. list-table:: Release 1.4
   :header-rows: 1

   * - Corner
     - Core
     - Half
     - Quarter
     - Core skew
     - Half skew
     - Quarter skew
     - Crossing
   * - ss (held)
     - 3.640
     - 3.802
     - 3.937
     - 0.618
     - 0.321
     - 0.450
     - 0.454
   * - tt
     - 2.032
     - 2.052
     - 2.124
     - 0.313
     - 0.194
     - 0.250
     - 0.239
   * - ff
     - 1.360
     - 1.356
     - 1.406
     - 0.209
     - 0.131
     - 0.169
     - 0.161

Release 1.4 misses two limits at ss on sign-off's extraction: the core
insertion delay (3.640 ns against 3.5) and the core skew (0.618 ns against
0.6). On the flow's own extraction, which the report read until now, the
same layout reads 3.452 and 0.421 ns. The flow's final SPEF is extracted
with the platform's rules, while sign-off at ss uses the kit's maximum rules.
Without the derate the latest core sink reads 3.467 ns, and sign-off's own
arrival list gives 3.466 ns for the same pin, so the two sessions agree and
the gap is the 5% derate that the report applies.

The latest core sinks on sign-off's ss extraction are the lane 1 counter bank
(``u_registers.g_lane[1].u_counters.counts[93]``, ``[92]``, ``[47]``,
``[89]``, ``[71]``), all at 3.640 ns, behind the gate copy
``u_registers.g_lane[1].u_counters.u_bank_gate.u_cell_copy1583`` on the core
feed, about 2,150 um from the core mux at (1400, 1410) um. On the flow's
extraction they are ``u_page_manager.both_pages[4]`` and ``[3]`` at 3.452 ns
behind the delay cell ``clock_pad537``, and ``both_pages[2]``, ``[1]`` and
``reserve_next_valid[4]`` at 3.444 ns behind ``clock_pad542``, 1,610 to
1,660 um from the core mux.

In ``shift`` mode every tree counts from ``clk_scan`` on the north edge, and
the figures are reported only:

.. list-table:: Release 1.4, shift mode
   :header-rows: 1

   * - Corner
     - Core
     - Half
     - Quarter
     - Ring
     - Over every tree
     - Worst pair between trees
   * - ss
     - 5.882
     - 5.855
     - 5.551
     - 5.478
     - 5.101 to 5.882
     - -0.638
   * - tt
     - 3.277
     - 3.225
     - 3.062
     - 3.053
     - 2.812 to 3.277
     - 0.378
   * - ff
     - 2.149
     - 2.105
     - 2.004
     - 2.001
     - 1.834 to 2.149
     - 0.259

The worst shift pair at ss is ``g_lane[0].u_lane.u_word_fifo.entry_last[3]``
to ``u_lane_writer.bank_write_data[31]`` (19,178 pairs between trees on shift
paths).

Release 1.5
-----------

The same report ran on the Release 1.5 layout as it stood at 16:12 (copies of
``8_clock_eco.odb``, its SPEF and sign-off's extraction of it). That layout
was still being built and may have changed since.

.. list-table::
   :header-rows: 1

   * - Wires
     - Core insertion
     - Endpoint-only
     - Every pair
   * - flow's extraction
     - 3.484
     - 0.443
     - 0.543
   * - sign-off's ss extraction
     - 3.582 (fails)
     - 0.450
     - 0.589

Here the corrected measure finds a wider pair than the endpoint-only one:
``u_page_manager.reserve_granted[6]`` (core, 3.221 ns on sign-off's wires) to
``g_lane[6].u_lane.u_info_fifo.g_entry[1].good`` (quarter, 3.810 ns), with
7.825 ns of data slack. The worst path into that register starts at
``reserve_done[6]`` (skew -0.440 ns), so the endpoint-only measure would
have missed it. Both registers stand beside lane 6's latest quarter sinks,
about 1,750 um from their muxes. At tt and ff the worst pairs read -0.243
and 0.151 ns.

Failing case
------------

``tests/test_clock_report.sh`` gained a case (``tests/cases/late_launch.tcl``)
on the tree stage. It picks a launch register that is on no endpoint-only
path and whose data slack stays above every endpoint's worst, and puts a
``clkdlybuf4s15_1`` ahead of its clock pin. On Release 1.3's ``5_cts.odb``
the report then fails::

  FAIL clk_quarter to clk_half skew at most 0.6 ns over every register pair:
  0.722 over 73520 pairs, g_lane[6].u_lane.u_info_fifo.g_entry[1].sequence_number[4]$_DFF_P_/CLK
  -> u_lane_writer.g_descriptor[4].value[9]$_DFF_P_/CLK (endpoint-only 0.179)

The endpoint-only figure is 0.179 ns before and after the delay. The delayed
register also ends above the quarter insertion limit (4.289 ns), because on
that layout no register outside the endpoint-only paths can pass 0.6 ns of
crossing skew with one delay cell and stay within its tree's limits.

Not checked
-----------

The pairs come from setup paths. Hold paths were not enumerated, and no
exception among the three clocks differs between setup and hold. The fan-in walk does not run in
``shift`` mode, whose constraints cut the functional data pins, which a walk
cannot see, so there the pairs rest on the path search alone. The flow's
clock balance (``crossing_skews`` in ``flow/clock_common.tcl``) still pads
from the endpoint-only pairs.
