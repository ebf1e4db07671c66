Hold of egress_tready in the hand-off view
==========================================

``make views`` checks each of the 780 port figures of the ss timing model
against the routed netlist, and allows 50 ps. On Release 1.5's layout the
check passed, and the records give the widest difference as 36.5 ps on the
hold of ``egress_tready``, against 10.5 ps in Release 1.4. This record traces
that figure. Nothing in the design or the views changes.

How the two figures are made
----------------------------

The model figure is written by the layout tool's timing model writer in the
views session of ``flow/views.tcl`` (``8_clock_eco.odb``, the sign-off
extraction at ss and the functional constraints). The check reads the model
in a wrapper that holds the block alone, with the clock propagated from an
ideal clock port and no driver at ``egress_tready``. Both slews are therefore
zero, and the figure is the first entry of the ``hold_rising`` table, with no
interpolation.

The netlist figure comes from the check's own timer session on
``final.v``, the same extraction and the written constraints without port
delays or drivers. The port gets a zero input delay, and the figure is the
capture clock latency less the data arrival plus the library hold time of
the worst endpoint. The clock uncertainty is left out of both.

Which arc is widest
-------------------

Per port and edge, from ``ports_ss.rpt`` and ``model_ss.rpt`` of each
release run's check (``rel15_build/crochet_rsq/handoff_work/check`` and
``rel14_build/eco/crochet_rsq/handoff_work/check``):

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Release
     - Port and figure
     - Edge
     - Model (ns)
     - Netlist (ns)
     - Difference (ps)
   * - 1.5
     - ``ring_in_start`` hold
     - fall
     - 0.2309
     - 0.1944
     - 36.5
   * - 1.5
     - ``egress_tready`` hold
     - fall
     - 2.0144
     - 1.9789
     - 35.5
   * - 1.5
     - ``egress_tdata[31]`` late
     - fall
     - 5.3456
     - 5.3342
     - 11.4
   * - 1.4
     - ``egress_tdata[5]`` late
     - fall
     - 4.6754
     - 4.6649
     - 10.5
   * - 1.4
     - ``egress_tready`` hold
     - fall
     - 2.5556
     - 2.5548
     - 0.8
   * - 1.4
     - ``ring_in_start`` hold
     - fall
     - -0.0738
     - -0.0734
     - -0.4

The 36.5 ps of Release 1.5 belongs to ``ring_in_start``, and
``egress_tready`` follows at 35.5 ps. The 10.5 ps of Release 1.4 is the late
clock-to-output of ``egress_tdata[5]``, an arc of another kind, whose
counterpart in Release 1.5 is 11.4 ps. The two hold arcs of Release 1.5 are
the only figures of either release above 11.4 ps. The check's log gives per
port group the worst model and netlist figures and the widest difference,
which may come from different edges. For ``ring_in_start`` it prints 0.254
against 0.254 beside 36.5 ps, which explains how the records took the
widest difference for ``egress_tready``. Release 1.4's record gives 9.6 ps
(``scan_out``) where its log shows 10.5 ps.

The egress_tready path
----------------------

The netlist's worst hold path from a falling ``egress_tready`` ends at
``u_egress.u_output.out_valid$_SDFFE_PP0P_/D``::

    Fanout   Cap     Slew    Delay    Time   Description
         1  0.0040  0.0000  0.0000  0.0000 v egress_tready (in)
         1  0.0044  0.0670  0.1374  0.1375 v input6546/X (sky130_fd_sc_hd__clkbuf_1)
         1  0.0146  0.1142  0.1190  0.2566 ^ rebuffer7525/Y (sky130_fd_sc_hd__inv_2)
         3  0.1455  0.2185  0.1757  0.4328 v rebuffer7526/Y (sky130_fd_sc_hd__inv_6)
                    0.2376  0.0472  0.4800 v _48611_/B2 (sky130_fd_sc_hd__o22ai_1)
         1  0.0026  0.1553  0.2253  0.7052 ^ _48611_/Y (sky130_fd_sc_hd__o22ai_1)
         1  0.0026  0.0698  0.1741  0.8794 ^ hold11234/X (sky130_fd_sc_hd__clkbuf_1)
                    0.0698  0.0001  0.8794 ^ u_egress.u_output.out_valid$_SDFFE_PP0P_/D (sky130_fd_sc_hd__sdfxtp_2)
                    0.0567  0.0003  3.0258 ^ u_egress.u_output.out_valid$_SDFFE_PP0P_/CLK
                           -0.1675  2.9083   library hold time

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - Netlist
     - Model
   * - Capture latency, ``clk_core`` to the ``CLK`` pin through ``clock_pad8``
     - 3.0258 ns
     -
   * - Data arrival at ``D``, zero port slew
     - 0.8794 ns
     -
   * - ``hold11234`` delay, load 0.0026 pF
     - 0.1741 ns (input slew 0.1553 ns)
     - about 0.139 ns (input slew 0.05 to 0.07 ns)
   * - Library hold time at ``D`` (slews 0.0698 and 0.0567 ns)
     - -0.1675 ns
     -
   * - Figure
     - 1.9789 ns
     - 2.0144 ns
   * - Port capacitance
     - 0.0040 pF
     - 0.0042 pF

The model has no parts of its own to read, so its column is found by the
trials below. Both sessions were run again on copies in the build folder.
The model writer repeats the release model exactly (every table of the ss
Liberty equal to ``crochet_rsq_ss_100C_1v60.raw.lib``), and the netlist
session repeats the check's figures to 0.1 ps.

Trials
------

Each trial applies one change in both sessions and compares the fall
figures. With the ``out_valid`` path cut, the next endpoints of the same
port agree to 1.5 to 1.8 ps (``transfer``, and ``read_pointer[0]`` on the
same clock buffer ``clock_pad8``), so that is the background.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change in both sessions
     - Model (ns)
     - Netlist (ns)
     - Difference (ps)
   * - None
     - 2.0144
     - 1.9789
     - 35.5
   * - ``hold11234/A`` slew set to the timer's 0.1553 and 0.0930 ns
     - 1.9804
     - 1.9789
     - 1.5
   * - Arcs ``A1``, ``A2``, ``B1`` to ``Y`` of ``_48611_`` disabled
     - 1.9587
     - 1.9572
     - 1.5
   * - Derates at 1.0
     - 1.8257
     - 1.7885
     - 37.2
   * - Driving cells removed from the constraints
     - 2.0144
     -
     - model unchanged
   * - ``hold11234`` renamed, or made a ``buf_1``
     - 2.0144, 2.0141
     - 1.9789, 1.9785
     - 35.5, 35.6

In the netlist session, ``hold11234/A`` set to 0.05 and 0.07 ns gives 2.0213
and 2.0128 ns, which brackets the model's 2.0144 ns.

Cause
-----

The whole difference lies in the delay of ``hold11234``, the hold buffer
that hold repair placed in front of ``out_valid``. With the buffer's input
slew set to the timer's value, the model agrees with the netlist to 1.5 ps.
Left to itself, the writer delays the buffer as if its input slew were about
0.06 ns, where the timer takes 0.1553 ns from the four arcs of the
``o22ai_1`` before it. No arc of the ``o22ai_1`` gives so small a slew at its
routed load of 0.0026 pF (0.159 ns at least, even at the table's smallest
input slew), and the slew depends on the three inputs that the port does not
reach. With their
arcs disabled, the two agree again. The buffer's name and cell do not
matter. The writer's rule is its own and could not be read further. The
clock latency, the library hold time and the port's part of the path agree
in both.

``ring_in_start`` has its 36.5 ps in one arc too, ``A2`` to ``X`` of the
``o221a_1`` (``_45827_``) in front of ``u_ring_node.lag_valid$_DFFE_PP0P_/D``.
With that arc's delay set in both sessions they agree to 2.1 ps, and with
the arc disabled to 5.5 ps on the next endpoint. Setting the slews at its
input or output does not move the model, so there the writer takes a
shorter delay for the arc itself. Disabling the cell's other arcs (``A1``,
``B2`` or ``C1`` alone, or all four) leaves the difference as it is. This one is traced to
the arc only.

Both differences make the model ask for more hold than the netlist needs,
so they are on the safe side for the integrator. Release 1.4 had neither,
because its paths were different. There ``egress_tready`` drove a 0.1445 pF
net straight into a ``buf_2`` and an ``o21ai_0`` at the ``D`` pin, with no
hold buffer behind a multi-input gate, and the writer and the timer agreed
to 0.8 ps. The new synthesis of Release 1.5, its port buffer and its hold
repair made the paths that the writer times differently. Neither is a fault
of the project's scripts or constraints. The check measures what it should,
and the model writer is the layout tool's.

The misnamed arc is a fault of the records and of the check's log. A fix
would print the port and edge of the widest difference beside each group
in ``scripts/check_views.py``, and correct the figure in
``runs/release_1_5.rst``, ``README.rst`` and ``runs/release_1_4.rst``. None of
this is done here.

Commands
--------

From the project's root, with ``REL=/var/cache/crochet/rel15_build/crochet_rsq``,
``LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib``
and ``CHANGE`` a Tcl file of the change (empty for none). The model side runs
under the layout tool, as ``flow/views.tcl`` does (``$PNR_RUN``)::

    CORNER=ss_100C_1v60 THREADS=1 CORNER_LIB=$LIB MACRO_LIBS="$(ls $REL/views/*.lib)" \
      FINAL_ODB=$REL/8_clock_eco.odb CORNER_SPEF=$REL/handoff/crochet_rsq_ss_100C_1v60.spef \
      SDC=constraints/crochet_rsq_func.sdc ARC_PORT=egress_tready ARC_MODEL=build/arc/tready.lib \
      ARC_CHANGE=$CHANGE $PNR_RUN scripts/view_arc_model.tcl

``build/arc`` must exist first.

The netlist side runs in OpenSTA::

    ARC_LIBS="$LIB $(ls $REL/views/*.lib)" ARC_NETLIST=$REL/final.v \
      ARC_SPEF=$REL/handoff/crochet_rsq_ss_100C_1v60.spef \
      ARC_SDC=$REL/handoff_work/check/ports_bare.sdc ARC_PORT=egress_tready ARC_CLOCK=clk_core \
      ARC_CHANGE=$CHANGE sta -no_init -no_splash -exit scripts/view_arc_ends.tcl

The model side takes about 4 s. The two end with lines such as::

    arc: model egress_tready hold_rising fall_constraint 2.0144
    arc: netlist egress_tready fall hold 1.9789 = latency 3.0258 - arrival 0.8794 + check -0.1675 at u_egress.u_output.out_valid$_SDFFE_PP0P_/D

For Release 1.4 the same commands on ``rel14_build/eco/crochet_rsq`` with
``9_eco.odb`` gave 2.5556 and 2.5549 ns, equal to its release check. The
changes were single commands (``set_assigned_transition``,
``set_disable_timing``, ``set_assigned_delay`` and ``replace_cell`` on the
instances named above). A copy of the constraints without
``set_driving_cell`` served for the driver trial.

Not checked
-----------

* The writer's rule for the slew into ``hold11234`` and for the delay of
  ``_45827_`` was not found. The trials bound where it acts, not how.
* Only the ss model and the func constraints were traced, as the check
  compares only those.
* Other hold buffers behind multi-input gates were not searched for. The
  check's 780 figures show no other hold difference above 2 ps in Release
  1.5.
