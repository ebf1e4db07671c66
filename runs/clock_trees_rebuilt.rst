Clock trees built from the leaves up
====================================

The partial sign-off of the layout with gate copies (run ``flow5_4``, see
``cts_gate_copies.rst``) still failed on clock-pin slew (522.95 ps at tt on
1,065 pins), on the shift mode's port skew (4.05 ns) and output hold
(-2.436 ns), and on functional setup at ss (-0.211 ns, one ``scan_in[7]``
path). ``make clock_report`` measured core sinks at 4.50 to 4.86 ns and
divided sinks at up to 5.10 ns, against 3.5 and 4.0.

Cause
-----

The clock path of the worst pins showed three causes:

* Loads were not bounded. The root buffer drove eight branch trunks
  (0.42 pF, 0.70 ns), each branch buffer drove 19 to 42 leaf buffers (up to
  0.62 pF, 1.1 ns), and gate copies that drove 9 to 14 registers gave
  150 to 200 ps of slew at tt. The padding then moved every other sink up to
  the latest one.
* Each leaf buffer of an SRAM clock pin stood at the middle of the macro, far
  from its pin, and drove up to 0.13 pF.
* In shift all four muxes take ``clk_scan``, whose pin is on the north edge.
  The ring mux is beside it, and the divided trees skip their divider there,
  so the ring registers were clocked about 4 ns and the divided ones about
  1.3 ns ahead of the core registers.

The ``scan_in[7]`` miss came from the constraints: chain 7 holds only ring
flops, but its scan input was timed on the core clock, so the crossing's
one-period bound applied to it.

Fix
---

* ``flow/cts.tcl`` builds each tree from its leaves up. Gate copies drive at
  most six registers, leaf groups at most 16 loads and 0.07 pF, and upper
  groups at most eight loads and 0.18 pF, split by halving across the longer
  side. Up to eight top buffers get a root buffer each beside the mux, which
  is a ``mux2_8``. SRAM clock loads are placed at their pins. One window of
  0.45 ns, ending at the latest sink of the three related trees, replaces the
  two windows of the plan.
* The scan clock runs from its pin buffer as a trunk to the muxes beside
  ``clk_core``, and delay cells on the scan inputs of the half, quarter and
  ring muxes bring their registers to the core registers' mean arrival in
  shift, judged with a probe clock on the scan pin.
* The tree was judged on estimated wires, and extraction moved core
  branches by -0.33 to +0.22 ns against them, so a new stage,
  ``flow/clock_eco.tcl``, balances the routed layout again on extracted
  wires. It takes a delay cell out of each group that ends after 3.97 ns,
  pads each group that starts more than 0.5 ns before the window's end,
  repairs slew and hold, and routes the changed nets again, in two rounds.
* ``scan_in[7]`` and ``scan_out[7]`` are timed on ``clk_ring`` with the ring
  ports' budget in functional mode.
* Repair of slew and load now reaches the scan-enable nets (constant by case
  analysis), runs again after hold repair, and a bare input port gets its
  buffer back.

Results
-------

Partial sign-off of the tree before the ECO stage (run ``s2_2``, RTL
e7fdb42)::

    PASS  electrical   19 of 19 items passed
    FAIL  clocks       17 of 20 items passed
      fail slew/func/tt_025C_1v80: 207.35 ps (at most 150),
        u_page_manager.link_data[9]$_DFFE_PP_/CLK; 2 of 12268 pins over

The two pins were behind a padding buffer placed at one sink. It now stands
at the middle of its sinks and is a ``clkbuf_16``.

``make clock_report`` on extracted wires, worst sink of each domain in ns:

==========================  ==========  ============  ===========  ==========
Layout                      core        half          quarter      core skew
==========================  ==========  ============  ===========  ==========
flow5_4 (estimate)          4.86        5.06          5.10         0.36
s2_2, before the ECO stage  4.112       3.969         3.980        0.645
same layout after the ECO   3.975       3.980         3.982        0.477
final (RTL 19588e9)         4.090       3.975         4.048        0.479
==========================  ==========  ============  ===========  ==========

The targets are 3.5 ns (core), 4.0 ns (divided) and 0.6 ns of skew. Every
skew within a domain and across crossings passes on the final layout (half
0.284, quarter 0.439, crossings 0.350 at most). A window of 0.35 ns at the
tree stage was tried too, and gave a core skew of 0.685 ns after routing,
because the extracted wires moved the branches more than the window gained.

What limits insertion
---------------------

The divided trees start 1.3 ns after the core mux (divider clock-to-output of
0.74 ns and a second mux), and below them the farthest lanes need a root
trunk of 1.9 mm, three buffer levels and a clock gate, about 0.35 to 0.5 ns
each at ss. Their latest sinks end near 4.05 ns. Because every crossing pair
must lie within 0.6 ns, the core sinks stay within 0.5 ns of the divided
ones, so the core target of 3.5 ns is missed by about 0.6 ns. Three designs
have missed it: the tree builder's own tree (``cts_trial.rst``), the trunks of
``cts_trunks.rst`` and this one.

Not checked
-----------

The figures rest on the slow corner's extraction. The insertion of other
corners was not measured.
