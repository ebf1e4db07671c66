Spare cells
===========

Release 1.2 rebuilds the layout from the synthesis of the RTL with revision
1, in the floorplan of Release 1.0, and adds the spare cells of the
specification (Spare cells). Three layouts decided the design of the
spares, the last of them with the flow of e39c48f. Each ran from synthesis to
the clock balance stage with 4 threads, and detailed routing with 8 threads
in the first and last and 6 in the second.

Without spares
--------------

The first layout of the new RTL had no spares. It routed with no violation,
but the core clock missed its insertion limit (``make clock_report`` at ss on
the extracted wires)::

    FAIL core insertion delay at most 3.5 ns: 3.546
    core       9386    3.113    3.246    3.546  latest u_descriptor_queue.g_entry\[8\].value\[4\]$_DFF_P_/CLK

The latest group is a clock gate copy of the descriptor queue behind a
``clkbuf_1`` pad that the tree stage shares with a split copy, so the
balance stage could not take the pad out. The queue's registers capture from
the lane writer on ``clk_half`` and get a raised window for that crossing.
The placement of the new netlist put them at the end of a 1.9 mm path from
the core root. Nothing was changed for this, since the layout with spares
placed them differently.

Stubs beside the input pins
---------------------------

The second layout had the spares, with each stub running 0.35 um from the
contact towards the middle of the cell. Detailed routing stopped at 56
violations, all spacing between a group's tie net and a stub obstruction::

    violation type: Metal Spacing
        srcs: net:spare_0_low obstruction:
        bbox = (149.1550, 635.1500) - (149.4450, 635.2200) on Layer met1

Every one of the 161 reported shapes lay in a ``nor2_1`` in a flipped row.
Its output pin is the upper part of the cell there, so the stub ran down
over input B, and the router's access to B came within spacing of it. The
stub now runs 0.17 um along the pin, the least that gives met1 its minimum
area with the contact's pad, and the obstruction is the pad and the wire
rather than their bounding box. A check of every cell of the mix in both
orientations found at least 20 contact places on each input pin that keep
spacing from the stub.

The balance stage of that layout also showed the core window ending at
3.482 ns after its second round, against 3.522 ns without spares.

Final layout
------------

The third layout routed with no violation in every pass, and the clock
balance stage drew the stubs::

    drew 600 spare stubs in place of 1200 obstructions

The balance stage had freed every cell from dont_touch before its repairs,
spares included, and on the first try it drew no stub. It now keeps the
spares, and ``draw_spare_stubs`` fails when it draws nothing or leaves a
stub's obstruction in a spare cell (seen to fail on a copy with one spare
freed: "the stub of spare_3_xor2_1_0 was not drawn").

The tree trial, ``make clock_report_cts`` on the tree stage with estimated
wires and the spare flops among the sinks, met every clock target with the
core at 3.458 ns. On the final layout, with extracted wires::

    PASS core insertion delay at most 3.5 ns: 3.480
    PASS half insertion delay at most 4.0 ns: 3.742
    PASS quarter insertion delay at most 4.0 ns: 3.804
    PASS clk_half to clk_core skew at most 0.6 ns: 0.431 over 1694 register paths
    PASS clk_quarter to clk_core skew at most 0.6 ns: 0.452 over 873 register paths
    clock report: all targets met

The chain list holds the 28 spare flops (``make chain_list``: 13,758 scan
flops, each listed once), and ``make spare_list`` found the committed list
equal to the layout and failed on a copy with one place changed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (flow's own timer)
     - Without spares
     - Stubs beside inputs
     - Final
   * - Cells after the tree stage, taps apart
     - 50,316
     - 51,206
     - 51,036
   * - Global route congestion, total
     - 504
     - 679
     - 340
   * - Detailed route violations
     - 0
     - 56
     - 0
   * - ``clk_core`` setup slack at ss, final stage
     - +1.472 ns
     - not reached
     - +1.224 ns
   * - Hold slack at ff, worst clock
     - +0.073 ns
     - not reached
     - +0.081 ns
   * - Core insertion delay
     - 3.546 ns
     - not reached
     - 3.480 ns

Supply pins
-----------

CI's check of the placed design then failed on the spares' supply pins::

    FAIL supplies: 2512 problems
      spare_0_conb_1_0/VGND is not on VGND

Cells made in the database get no supply connection until the next global
connection, which the flow makes only at detailed routing. The spare stage
now connects them itself (4d23677). The tree stage came out the same (core
3.458 ns in the tree trial), but the antenna repair placed its diodes
elsewhere, and the layout differs from there on. On that layout every clock
target is met again, with the core at 3.474 ns, half at 3.733 ns, quarter at
3.795 ns, and at most 0.495 ns of skew on a crossing (``clk_half`` to
``clk_core``). The spare list is unchanged.

Not checked here: sign-off of these layouts, which the release run covers,
and the use of a spare, which the metal-only trial covers.
