Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each finding below has its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. O marks ordinary operation, L
limits and mode changes, B budgets, and R a case of the second review.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Eight lanes start 1,518-byte PDUs together. After 992 bytes each, all
       256 pages are taken, and about 37% of the bytes are lost.
     - Serious
     - A frame reserves all its pages when its header ends or is dropped
       whole. Line rate is measured with PDUs of 64 to 512 bytes.
     - Jumbo run (no leak, whole drops counted), workload run
   * - O2
     - Expected 100, frames 101, 102, 100, 103 in one quarter cycle. A jump of
       the expected number sends 103 before 102, and a step-by-step walk
       leaves 103 waiting for the timeout.
     - Serious
     - The walk is part of the context. Arrivals are classified against the
       walk's end and join the walk, and a bit is cleared only when the walk
       reads its slot.
     - Ordering run, both Murphi models
   * - O3
     - With a registered ``egress_tready``, a word is overwritten in the cycle
       after ready falls.
     - Serious
     - The raw ready enables only the output and skid registers. The skid
       holds the three words in flight.
     - Backpressure run
   * - O4
     - The latency total left out the slot wait and the transfer edge.
     - Minor
     - Budget recounted to 16 to 21 of 24 cycles.
     - Latency run
   * - O5
     - A prefetched page and a finished frame in transit had no owner.
     - Minor
     - Owner list completed.
     - Murphi message model (page tokens)
   * - L1
     - A core reset held the dividers, so the quarter domain never saw it and
       a prefetched page could be handed out twice.
     - Serious
     - The dividers run through reset and take their phase at release. The
       reset is retimed into each domain, and the minimum length is 16 core
       cycles.
     - Resets run, four-state reset simulation
   * - L2
     - A one-sided reset of the toggle bridge gives a false write, a replayed
       write or a stale acknowledge.
     - Serious
     - Four-phase handshake on levels. Each reset clears its own side, and an
       access cut by a reset is made whole or not at all and answered not
       ready.
     - Resets run, registers run
   * - L3
     - Expected 100 with 102 held, then (1, 0), (1, 2), (0, 101), (1, 1). The
       late (0, 101) flushes again and egress order is 0, 2, 101, 1.
     - Serious
     - After a change, frames with the previous count are dropped as late for
       one timeout.
     - Ordering run, Murphi message model
   * - L4
     - Context words are random after power-up, and a rewritten context
       inherits the old flow's numbers and held frames.
     - Serious
     - A fresh flag per context. The first frame sets the context words, and
       held frames leave in order before a rewrite or disable takes effect.
     - Resets run from random SRAM content, registers run
   * - L5
     - A core reset with a frame half sent drops ``egress_tvalid`` without
       ``egress_tlast``.
     - Serious
     - The DMA's stream interface must share ``rst_core_n``, and egress holds
       valid low in reset.
     - Resets run
   * - B1
     - The divided trees carry 1.1 to 1.2 ns more than the core tree, so one
       window of 3.1 +/- 0.25 ns cannot hold lane 7.
     - Serious
     - Separate windows for core and divided sinks and a quarter trunk up
       the west side. Trunks get repeaters only beyond 3 mm, and inverter
       pairs replace two buffer levels (specification, Clock trees).
     - Clock-tree trial, the skew and insertion-delay script
       (``runs/clock_inverter_levels.rst``)
   * - B2
     - The cell limit of 74,000 would allow 111,000 cells.
     - Serious
     - Not adopted. The limit is a ceiling, because synthesis settings alone
       move the count by half. The planned size stays 37,000.
     - Cell count at every synthesis, against 37,000
   * - B3
     - SRAM power is counted twice in the IR-drop limit.
     - Serious
     - Adopted in part. The power corner is ss 1.60 V. The double count stays,
       because it is stricter, never easier.
     - Sign-off's IR-drop check
   * - B4
     - Skew and insertion-delay targets are missing from the limits.
     - Minor
     - Not adopted, because sign-off's figures leave out macro pins. The
       project measures them with its own script.
     - The skew and insertion-delay script
   * - B5
     - The memory group put pin-heavy edges 10 um from the die edges.
     - Minor
     - The group sits at least 40 um in, window memories mirrored.
     - Floorplan check, sign-off's placement checks
   * - B6
     - SRAM outputs overrun 27.6 fF when their registers sit 150 to 540 um
       away.
     - Minor
     - Every SRAM output is registered within 150 um of its pin.
     - Sign-off's electrical check
   * - R1
     - A context expects 0 and holds 1 to 10. Frame 0 leaves, the walk end is
       11, and frame 42 meets slot 10, still set for frame 10, and is dropped
       as a duplicate. A stalled walk of 1 to 31 also lets frame 32 extend
       the release check over the old bits.
     - Serious
     - Adopted. An insert, a flush's frame included, is held back while it
       would meet a slot that the walk has yet to read. The release check
       stops at the unread walk slots.
     - Murphi message model, ordering run
   * - R2
     - The phase of ``clk_quarter`` against the demodulator's byte clock was
       not defined.
     - Serious
     - Settled. The interface gives the core edge (E0 + 4n), which the
       demodulator must follow. The testbench drives the lanes from its own
       model of that phase.
     - Workload run, resets run
   * - R3
     - Enabling a context erased its timeout.
     - Serious
     - Adopted. DSID and enable writes keep the timeout.
     - Registers run
   * - R4
     - A held frame's priority was stored nowhere.
     - Serious
     - Adopted. The priority is written into the link word of the frame's
       head page and last page, and egress takes it from the head page's
       link word.
     - Workload run, ordering run
   * - R5
     - Admission by free pages alone can overflow the release queue.
     - Serious
     - Adopted. Every admitted frame holds a queue entry until its chain is
       freed, and admission also needs a free entry.
     - Murphi message model, backpressure run, jumbo run

Findings of the protocol models
-------------------------------

The Murphi models found one rule that the plan lacked. A fresh context whose
first frame carries a new sequence change count, while a frame of the
previous count is still on another lane, took that late frame as a second
change and sent it after the newer one. The first frame of a fresh context
now starts the late guard too, in the models and in the RTL, and the ordering
run has the case. Two smaller points are settled: a restart without a count
change leaves a running guard as it is, and a drain ends in the decision of
the seek that finds its context empty. The models' README gives the runs and
what they leave out.

Findings of the testbench
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A ring reset cuts a context rewrite that waits for a drain. The ring
       node raises its next request before the core has dropped the cut
       access, and the core waits for a low request that never comes, so no
       later access is answered.
     - Serious
     - The core takes a new request once it has seen the request low at any
       time since the cut access began, which the ring reset always causes.
       The cut access is never acknowledged.
     - ``rewrite_wait`` run, first part
   * - A core register that drives the half or quarter domain and changes on
       a divided edge is sampled after its change in zero-delay simulation of
       the netlist, and before it in silicon.
     - Serious
     - Such registers change only on the core edge after a divided edge, and
       assertions hold the rule.
     - Every run, and the assertions in the page manager and the
       resequencer's intake
   * - A flush or a rewrite of a context that holds frames stops every
       descriptor until its drain ends (up to about 256 core cycles). With the
       shortest frames at line rate on every lane, the descriptor queues fill
       and the lanes' FIFOs could overflow.
     - Serious
     - A descriptor queue of 24 entries on the core clock now stands between
       the writer's descriptor FIFO (eight entries) and the intake, so 34
       places hold the at most 24 descriptors of a drain or a rewrite at line
       rate with the shortest frames. An empty queue passes a descriptor
       straight on, so the latency stays at 20 cycles. Without the queue the
       test failed: the FIFO was full 181 cycles after the flushing frame's
       last byte, the word FIFOs of lanes 0 to 2 overflowed 67 cycles later,
       and six frames left egress with 22 bytes instead of 18, with no counter
       showing it.
     - ``flush_line_rate`` run

Findings of the layout
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The SRAM inputs reached 1.04 ns of slew at ss, while the SRAM views'
       tables end at 40 ps, so every SRAM setup, hold and clock-to-output
       figure was read far beyond its table.
     - Serious
     - Every SRAM input is held to 0.5 ns in the flow's copy of the views,
       the bank pins in the write channels are driven from rows beside them,
       and slow SRAM clock pins get a stronger leaf buffer. The worst is now
       0.381 ns, and the specification lists the figures that stay
       estimates.
     - Sign-off's electrical check, ``make sram_slew``
   * - Sign-off fed the grid 21 um inside the east die edge, at the strap
       ends of an earlier die.
     - Minor
     - The feed points are taken from the supply pins of the routed layout.
     - ``make power_sources`` in ``make signoff``
   * - The outline followed the synthesized area on every run, so a change of
       synthesis would have moved every pin and strap at integration.
     - Minor
     - The outline is fixed in the flow's settings and derived once in the
       specification.
     - Floorplan check in CI and in ``make signoff``

Findings of the revision 1 plan
-------------------------------

The plan for revision 1 as a functional ECO on Release 1.0's routed layout was
reviewed by reading, against the released project. E marks its serious
findings, and the lesser ones have no number. The checks named here belong to
Release 1.1 (ef4c52c) and retired with the ECO once revision 1 went into the
sources.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The patched RTL answers 0x52535131, while the register cases, the
       reference model and the testbench's identification constant still
       expect 0x52535130, and the model wraps every count of word 3.
     - Serious
     - The patches in ``eco/`` cover the RTL, the model, the testbench's
       constant and case paths, and ``eco/design.json`` describes the copy.
       The copy's cases are written again from the patched model.
     - ``make eco-copy`` (the generator's check fails on Release 1.0's cases
       and passes on the written ones), the copy's testbench in CI and in the
       ECO's sign-off
   * - E2
     - A patch that also stopped frames accepted at 255 would pass cases that
       only fail on the old RTL, and equivalence proves whatever RTL was
       written.
     - Serious
     - The run ``counter_limits`` takes each stopping count through 254, 255
       and 255 on its own while the others count, and wraps frames accepted
       from 255 to 0 while the other three hold at 255.
     - ``counter_limits``, which fails on Release 1.0's RTL
       (``runs/rev1_bench.rst``), and the fault
       ``eco/faults/accepted_saturates.patch``, which it catches
   * - E3
     - The frozen check does not compare fill, decap or tap cells, whole
       cones add more cells than the change itself, and sweeping the old
       cones removes start cells.
     - Serious
     - No fill is listed. The bounds come from a trial run of the stage, and
       each swept cell is listed under ``except`` with its old cone.
     - The ECO sign-off's frozen check and goals, ``make eco-except``
   * - E4
     - On a routed layout the router also moves neighbouring wires and clock
       trunks, while the core clock has 19 ps of insertion-delay margin.
     - Serious
     - The changed nets are routed in a scratch session in which every other
       net is held as special wiring, and only their wiring is spliced back.
     - The frozen check's ``nets_rerouted`` goal, ``make eco_clock_report``
       and the crossing table on the ECO layout
   * - E5
     - The testbench already has 11 of its 12 runs, and all runs must finish
       within 40 s, so 256 timeouts of 8,577 cycles each are out of reach.
     - Serious
     - Both changes share one new run, and skips come from a low-water mark
       above the free pages.
     - The copy's design and bench checks in CI
   * - \-
     - The views and their check read Release 1.0's sign-off extraction, so
       Release 1.1 could ship Release 1.0's SPEF and still pass.
     - Minor
     - ``make views`` takes the ECO layout and the ECO sign-off's extraction.
     - ``make views``
   * - \-
     - The crossing table generator rewrites one committed table.
     - Minor
     - The ECO layout's table is ``doc/crossings_rev1.rst``.
     - ``make eco_crossing_table`` in ``make signoff``
   * - \-
     - Hold repair on the whole layout would move the 0.055 ns lane FIFO
       path and other paths that the change does not touch.
     - Minor
     - A repair, if needed, is limited to the new endpoints. The trial
       needed none.
     - The ECO sign-off's slack check, ``make eco_worst_paths``

Findings of the Release 1.2 plan
--------------------------------

The plan for Release 1.2, a full-layer respin of revision 1 with spare
cells, was reviewed by reading, against Release 1.1. P marks its serious
findings, and the lesser ones have no number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The stitcher takes only flops that already have a scan input and scan
       enable, so a plain spare flop made after the stitch sits in no chain,
       and the scan-shift bench checks only the chains of the chain list.
     - Serious
     - Spare flops are scan flops made after the first global placement and
       before the stitch, on their domain's tree with scan enable on
       ``scan_en``.
     - ``make chain_list`` in ``make signoff`` and CI, which
       ``tests/test_chain_list.sh`` shows failing on a flop left out; 28
       spare flops among 13,758 listed (``runs/spare_cells.rst``)
   * - P2
     - Cell pins are on li1 and the router starts at met1, so a spare output
       that was never routed has no contact, and using it needs a new mcon.
     - Serious
     - Every spare output and the kept tie output get an mcon and a met1
       stub when the spares are made.
     - The metal-only trial (``runs/spare_trial.rst``) and the sign-off DRC
       and LVS of the layout
   * - P3
     - With the patches gone, ``make eco-copy``'s must-fail check passes and
       CI fails, and the ECO stage cannot make a metal-only change.
     - Serious
     - The patched copy, its configuration, its CI steps and the ECO stage
       retire together. Held routing and the DEF splice stay for metal-only
       changes.
     - CI on the landing that retired them (9827b8c) and on every later one
   * - P4
     - Spare core flops at a regular pitch would stand up to 1.5 mm beyond
       the farthest core sink, against 19 ps of insertion margin.
     - Serious
     - Spare flops go only where eight or more of their domain's registers
       stand within 100 um, each at the middle of the eight nearest, and
       groups elsewhere hold gates alone.
     - The tree trial (``make clock_report_cts``, core 3.458 ns) and the
       clock report at sign-off (``runs/spare_cells.rst``,
       ``runs/release_1_2.rst``)
   * - P5
     - The bench already drives its inputs after the edge, so the gain of
       the falling-edge trial was overstated, and the bench is held fixed
       after this release.
     - Minor
     - The bench drives at the falling edge, shortens the timeouts run, and
       is measured in instructions executed as well as seconds.
     - ``runs/bench_speed.rst``
   * - \-
     - A range clamp on the descriptor queue's read has an arm that no state
       reaches, which costs branch coverage.
     - Minor
     - Zeros stand past the last entry, so the read needs no arm.
     - Coverage in sign-off, and the first equivalence job with x taken as
       free (``make equivalence``)
   * - \-
     - With core spare flops alone, the lanes, the lane writer and the ring
       node would have no spare register on their own clock.
     - Minor
     - Each clocked domain gets spare flops: core 12, half 4, quarter 8,
       ring 4.
     - ``doc/spare_cells.txt``, checked by ``make spare_list``
   * - \-
     - The first spare mix lacked the cells that revision 1's cones used.
     - Minor
     - XOR2, NAND3, AOI21, OAI21, AOI22 and MUX2 are in every group.
     - The specification (Spare cells)


Findings of the Release 1.3 plan
--------------------------------

The plan for Release 1.3, power recovery of revision 1 with the testbench
held fixed, was reviewed by reading, against Release 1.2. G marks its serious
findings, and the lesser ones have no number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - An SRAM gate in a leaf group ends behind a leaf buffer and then the
       gate, a whole stage late. The context memory's ``clk1``, about 3 mm
       from the clock pin, would end near 3.8 ns against 3.5 ns.
     - Serious
     - Each SRAM gate joins its tree on a first-level inverter and drives its
       pin alone, and the window carries the gate's delay.
     - The tree trial (``make clock_report_cts``) and the clock report of
       the final layout (``make clock_report``), which give every SRAM clock
       pin's arrival against 3.5 ns (core) and 4.0 ns (bank write ports),
       in ``runs/release_1_3.rst``
   * - G2
     - The gate-moving step puts an SRAM gate at the middle of its macro,
       hundreds of um from the pin, and nothing repairs the gate's slew.
     - Serious
     - The floorplan fixes each SRAM gate on the row nearest its pin, the
       tree stage leaves it there, and the clock balance stage sizes a gate
       below ``sdlclkp_4`` and prints every SRAM pin that it leaves.
     - The SRAM pin slews of both clock reports against 0.35 ns, the
       report's own test (``make test-clock-report``, a weak gate 600 um
       from its pin), and sign-off's electrical check
   * - G3
     - The estimated saving clears the goal by 1 to 2.5 mW at best, since
       the context memory's port 0 is enabled in half the cycles.
     - Serious
     - Each port's duty comes from the chip selects of Release 1.2's power
       run, register-group gating stays in reserve, and power is measured on
       the gates-only trial and on the final trees.
     - ``runs/power_release_1_2.rst`` (ports and clock split before),
       ``runs/release_1_3.rst`` (the trial, the final layout and its split)
   * - \-
     - The gate's enable has 0.5 to 0.8 ns less slack than ``csb``.
     - Minor
     - The enable is timed at the gate in every corner.
     - ``make gating_slack``, in ``runs/release_1_3.rst``
   * - \-
     - Leakage was listed as a fifth part of the power.
     - Minor
     - Leakage lies inside sign-off's four groups, which add up to the
       total.
     - ``scripts/power_breakdown.py``
   * - \-
     - A gate away from its pin lengthens the enable net, which is also the
       ``csb`` net, whose slew is already 0.28 to 0.31 ns.
     - Minor
     - The gate stands at the pin, so the chip select net keeps its route.
     - ``make sram_slew`` on the final layout

Findings of the Release 1.4 plan
--------------------------------

The plan for Release 1.4, revision 2 as a metal-only change through the spare
cells of Release 1.3, was reviewed by reading, against Release 1.3. M marks
its serious finding, and the lesser ones have no number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Terms ORed in at the read data register's D differ from the patched
       RTL in states that the block never reaches, and sign-off's
       equivalence starts from such states. In ``ACCESS_WINDOW`` with
       ``register_ready``, window bit 31 at 0 and ``decode_control`` and the
       new bit at 1, the RTL loads 0 and such a patch 1. The identification
       and ``pressure`` fail the same way if the terms sit elsewhere.
     - Serious
     - Each term goes where the RTL's priority puts it. Bit 31 of the read
       data takes the control select that already masks the status, lane,
       global and window terms. The identification takes the select that
       masks every other term. ``pressure`` is gated at its D in both the
       patch and the gate list. Sign-off's equivalence runs on the edited
       netlist before routing.
     - ``make eco-equiv-edited`` (passes on the edited netlist, and fails
       on Release 1.3's layout against the patched RTL) and sign-off's
       ``equiv`` on the ECO layout, in ``runs/release_1_4.rst``
   * - \-
     - A goal on spare cells used has no figure in sign-off and fails the
       run.
     - Minor
     - The four cell figures of the frozen check are held at 0 and
       ``nets_rerouted`` is bounded from a trial of the stage. The spare
       list of the ECO layout counts the used spares.
     - Sign-off's ``goals`` and ``frozen`` checks, ``make eco_spare_list``
   * - \-
     - The spare flop's ``sdfxtp_1`` output allows about 102 fF at ss, and
       the flop stands by the register block, far from ``pressure``.
     - Minor
     - A spare ``buf_2`` beside the flop drives the bit back to the register
       block and on to the skew timer. The run record gives each changed
       net's length, load and slew.
     - ``make eco-estimate`` before routing and ``make eco-nets`` after it
   * - \-
     - A configuration named ``crochet_rsq_rev2`` finds no locked limits of
       its own name.
     - Minor
     - The configuration is named ``crochet_rsq-rev2``, a variant of the
       block.
     - Sign-off's ``lock`` check of the configuration

Findings of the Release 1.5 plan
--------------------------------

The plan for Release 1.5, revision 2 in all layers with the reset, spare and
clock fixes that Release 1.4 left open, was reviewed by reading, against
Release 1.4. R marks its serious findings, and the lesser ones have no
number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A crossing goal of 0.50 ns leaves the core partner of the latest
       quarter sink a 66 ps window, against 0.27 ns for the smallest delay
       cell, and four attempts at 100 ps of core margin are on record.
     - Serious
     - No margin goal is set. The run record gives the margin that the
       rebuilt trees leave.
     - ``make clock_report_corners`` on the Release 1.5 layout against
       Release 1.4's (``runs/crossing_skew_pairs.rst``,
       ``runs/release_1_5.rst``)
   * - R2
     - A 250 um group reach exceeds the spare outputs' load limits on the
       routed extraction (``a21oi_1`` at 250 um carries about 52 fF against
       44.9 fF).
     - Serious
     - The reach comes from the routed density and the weakest spare output
       (190 um), and the spare flop's from its group's ``buf_2`` (450 um).
       Groups stand on a lattice inside that reach, with groups added where
       registers are left out, and the bank and memory channels are listed
       as classes.
     - ``make spare_reach`` with its failing cases (``make
       test-spare-reach``), and the spare trial on the routed layout
       (``runs/spare_trial_1_5.rst``)
   * - R3
     - In ``shift`` the clock counts from ``clk_scan`` on the north edge,
       1 to 2 ns over the insertion limits, so a check in both modes can
       never pass.
     - Serious
     - The insertion limits are judged in ``func`` at ss. ``shift`` arrivals
       and skews are reported.
     - ``make clock_report_corners``, both modes at ss, tt and ff
   * - R4
     - On a reset entered mid-traffic, ``writer_ready``, ``reserve_done``
       and ``core_reset_delayed`` can change on a divided edge, so the
       retiming rule does not hold there whatever the ticks do.
     - Serious
     - The specification states the rule from E0 on with the reset-entry
       exception and its reason (Clocking). The ticks are cleared.
     - The testbench case ``reset_in_traffic`` in the ``registers`` run with
       the fault ``held_slots_kept``, and ``tests/test_reset_entry.sh``
       (``runs/reset_mid_traffic.rst``)
   * - R5
     - With only the arm ignoring the tick, ``u_page_manager.slot`` and
       ``quarter_launch`` still go unknown from E0.
     - Serious
     - The core reset clears ``half_tick`` and ``quarter_tick``. Every flop
       still unknown half a core cycle after E0 + 12 must be in the list
       of flops left unreset by design.
     - ``make reset_four_state_netlist reset_four_state_routed
       unknown_flops_netlist unknown_flops_routed`` with their failing
       cases, which include Release 1.4's netlists
   * - R6
     - The crossing skew took the worst path into each capture register,
       so a wider pair with more data slack was never seen.
     - Serious
     - The clock report measures every launch and capture register pair on
       a crossing path, and checks the pairs against a fan-in walk.
     - ``tests/test_clock_report.sh`` (a late launch register that no
       endpoint path sees), ``runs/crossing_skew_pairs.rst``
   * - \-
     - The divider offset is about 1.3 ns, not 1.1 ns.
     - Minor
     - The specification takes the measured offset.
     - ``make clock_report_corners``
   * - \-
     - A spare flop's own output reaches about 490 um, so its group's
       ``buf_2`` is part of its reach.
     - Minor
     - The flop reach of 450 um counts the ``buf_2``.
     - Specification, Spare cells
   * - \-
     - ``count_armed`` stands west of the banks, so the trial's spare flop
       must stand there too.
     - Minor
     - Core spare flops stand on both sides of the bank column, and the
       trial takes one west of the banks.
     - ``runs/spare_trial_1_5.rst``
   * - \-
     - ``u_clock_reset`` keeps half and quarter registers at the pin, 650 to
       950 um from the nearest divided spare flop.
     - Minor
     - The pocket by the clock pins holds a core, a half and a quarter
       spare flop.
     - ``make spare_reach`` (flop reach by domain)

Findings of the Release 1.6 plan
--------------------------------

The plan for Release 1.6, revision 3 (the EuroDOCSIS tick) in metal on
Release 1.5's routed layout with a timing study at 111.232 MHz, was reviewed
by reading, against Release 1.5. S marks its serious findings, and the
lesser ones have no number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A second compare with a select on ``tick`` would move all 17 D pins
       that read the tick, and the gate list's net query, which compared
       functions on 256 random patterns, would take a compare that is true
       in one state of 16,384 for a constant 0.
     - Serious
     - The compare and its 17 readers stay. At a tick with the bit set the
       count loads 13,838, so only the D pins of bits 13, 12, 10, 9, 3, 2
       and 1 move, each to its next state or'ed with the restart. Every net
       query is checked on every pattern of its cone's inputs (up to 20).
     - ``make test-metal-gates`` (the tick compared at 8,577 matches 4 nets
       on random patterns and is refused), ``make eco-equiv-edited``
       (sign-off's equivalence on the edited netlist before routing; the
       unedited layout fails it on the 9 changed registers)
   * - S2
     - Port budgets scaled with the period gave the block 4.06 and 4.52 ns
       for the egress ports, time that the SoC never offers.
     - Serious
     - The outside budgets stay in nanoseconds, which leaves the block 2.59
       ns for egress outputs and 3.19 ns for ``egress_tready``.
     - ``make grade_study``, ``runs/eurodocsis_timing_study.rst``
   * - S3
     - The timeouts run's window overlaps for timeouts up to four ticks, so
       it cannot tell an 11,123-cycle tick from an 8,577-cycle one.
     - Serious
     - The bench dates a one-tick timeout's skip from the tick edges, which
       it knows from the core reset, and checks the tick lengths across
       writes of bit 30 in both directions.
     - The ``timeouts`` run of the patched bench on revision 2's RTL, where
       it fails, and the fault ``euro_tick_ignored``
       (``runs/rev3_bench.rst``)
   * - \-
     - With an equality compare, a write from 1 to 0 at a count of 8,577 to
       11,122 gave a tick of up to 24,961 cycles.
     - Minor
     - Moot with S1's form: the longest tick after any write is 11,123
       cycles.
     - The ``timeouts`` run (bit 30 cleared with the count above 8,576)
   * - \-
     - A write from 0 to 1 with the count past 8,577 cannot happen.
     - Minor
     - The case writes 1 to 0 with the count above 8,576, and 0 to 1
       mid-tick.
     - The ``timeouts`` run
   * - \-
     - The study's constraints must also change the setup uncertainties and
       the three bounds of one core period.
     - Minor
     - ``scripts/grade_sdc.py`` changes the periods, the uncertainties and
       the bounds, and nothing else.
     - ``constraints/grade_111232``, ``runs/eurodocsis_timing_study.rst``
   * - \-
     - The study timed Release 1.5's layout, which lacks the change's
       wires, and a pass at tt sorts nothing.
     - Minor
     - The study times the ECO layout on its own sign-off extraction, and
       claims no sort.
     - ``runs/eurodocsis_timing_study.rst``
   * - \-
     - The spare reach check counted used spares as free, and no fault
       covered the select.
     - Minor
     - The check takes the used spares from the ECO's spare list, and a
       register left out of reach stands in ``signoff/pending``. The fault
       ``euro_tick_ignored`` ignores bit 30.
     - ``make eco_spare_reach`` with its failing case, ``make signoff``
       (faults of ``crochet_rsq-rev3``)

Findings of the Release 1.7 plan
--------------------------------

The plan for Release 1.7, revision 3 in all layers with one layout signed off
at 85.77 MHz and at 111.232 MHz, was reviewed by reading, against the locked
testbench and Release 1.6 with its timing study. T marks its serious findings,
and the lesser ones have no number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A read reaches the pins three cycles after it is issued and its credit
       returns a cycle after the transfer, so four words are in flight. Two
       skid entries with two credits give 500 words per 1000 cycles, two
       entries with four credits lose words when ``egress_tready`` falls, a
       registered ``egress_tready`` sends a word twice, and ``egress_tvalid``
       as a flop cleared by the core reset register falls one edge late.
     - Serious
     - Four skid entries and four credits stay. The raw ``egress_tready``
       selects between two next values of each register that it loads, and
       the output register holds its word through its D inputs instead of a
       clock gate. Every stream output comes from a register, the
       ``egress_tvalid`` register and a reset copy by the east pins both
       sample ``rst_core_n``, and the output stage is fenced beside the
       egress pins.
     - The ``workload``, ``backpressure`` and ``resets`` runs (egress 1000,
       latency 20), the assertion in ``rsq_egress_output`` that
       ``egress_tvalid`` equals the masked valid flag, and the egress port
       paths at ss in the placed and routed timing at 8.990 ns
   * - T2
     - A pick loaded at the end of phase 2 sees the length from before the
       step. A context that holds one frame beyond a release (W 7, E 6, L 1)
       is picked twice on the stale E 6, and the walk then reads slot 7,
       which was never written.
     - Serious
     - The pick keeps its phase 3 edge and is loaded one-hot and as an
       index, and the selects are registers loaded with the next phase's
       context. The write-back starts from strobes loaded with the decision,
       and the walk step is decided in phase 1 from the credits that phase 2
       will hold.
     - ``make model-faults`` (``rsq_slots`` with ``PICK_AFTER_STEP`` off
       fails with the walk reading an empty slot), the bench with the bitmap
       assertions, and the assertions ``selects_follow_phase`` and
       ``walk_index_encodes_pick``
   * - T3
     - Chain-end flops moved to the north pins put a quarter sink about
       4.06 mm of trunk from the divider (near 4.6 ns against 4.0 ns) and
       make the core chain ends the core tree's farthest sinks.
     - Serious
     - The chain ends stay where their trees put them, and each scan port is
       timed on the clock of its chain's flops (chains 0 to 3 core, 4 half,
       5 and 6 quarter, 7 ring), as the requirements give a port on a
       divided clock that clock at the boundary. The integration and
       hand-off notes give the reason.
     - The stitcher's chain split check (``flow/scan_stitch.tcl`` stops when
       the chains fall on other clocks than ``CHAIN_DOMAINS``), the grade's
       scan port classes at ss, the clock report
   * - T4
     - Release 1.6's generator rounds to nearest and writes 0.539 ns for the
       half clock at 8.990 ns (0.03 x 17.980 = 0.5394), below the grade's
       0.540 ns, which sign-off's constraint check rejects. Rounded to
       nearest, the quarter clock at 85.77 MHz would read 1.399 ns against
       the locked 1.400 ns.
     - Serious
     - ``scripts/func_sdc.py`` writes both functional SDCs from
       ``constraints/crochet_rsq_func.sdc.in``, so they differ in the period
       and what follows it. Each setup uncertainty is 3% of its period
       rounded up to the picosecond: 0.270, 0.540 and 1.079 ns at 8.990 ns,
       and the released 0.350, 0.700 and 1.400 ns at 11.659 ns.
     - ``make sdc-check`` with the generator's failing cases (``make
       test-func-sdc``), and sign-off's ``sdc`` check on both configurations
       (24 of 24 in the early run on the first placed layout and in the
       release run)
   * - T5
     - A register stage after the subtract and borrow takes the snapshot of
       one context and the upper bits of another's word 2, because the
       operation's phase 0 read reloads the port 1 read register. A stage
       after the whole expression still leaves about 3.6 ns of decrement and
       multiplexer.
     - Serious
     - The word is copied as it arrives, together with the length subtract
       and the walk-start borrow, and the borrow is applied to the copy in
       the next cycle. Reads of words 1 to 3 are answered at most seven
       cycles after the accepting edge, one more than before.
     - The ``registers`` run, and synthesis at 8.990 ns without wires
       (``snapshot_start`` to the copy through 6 cells and the borrow to
       ``register_read_data`` through 16, where one path of 19 cells had
       0.498 ns of slack)
   * - \-
     - The grade's 2.59 ns for the egress outputs and 3.19 ns for
       ``egress_tready`` come before the 0.270 ns uncertainty and the late
       derate on about 3.4 ns of clock, so the block has about 2.15 ns and
       2.75 ns.
     - Minor
     - The plan and the specification take the budgets after both, and the
       output stage is built and placed for them (T1).
     - The egress output and ``egress_tready`` port paths at ss in the
       placed and routed timing at 8.990 ns
   * - \-
     - Sign-off holds registers on port paths within 0.5 ns of the mean
       clock arrival, not 0.6 ns, so early leaves of the output flops would
       fail there.
     - Minor
     - The output stage's leaves must stay within 0.5 ns of the mean core
       arrival, and hold at ff is checked again on those ports.
     - Sign-off's check of port registers against the mean clock arrival,
       and hold at ff on the egress and ``rst_core_n`` ports, under both
       configurations
   * - \-
     - The shared sign-off settings name the 11.659 ns functional SDC and a
       workload without a period, and a value set twice is an error, so the
       grade's configuration cannot include them.
     - Minor
     - The shared settings (``signoff/crochet_rsq_common.toml``) name
       neither. Each configuration names its own functional SDC and runs
       the workload at its own period (``+period_ns=8.990`` for the grade).
     - ``signoff validate`` on both configurations, and sign-off's ``sdc``
       check on each (early run and release run, 24 of 24)
   * - \-
     - The grade's limits file is not locked, so the lock check only notes
       that those limits are the project's own.
     - Minor
     - Not changed. The grade is a change after release, whose targets
       stand in the project's configuration as the power goal and the
       metal-change goals did, and the plan gives every value.
     - ``signoff validate`` and sign-off's ``sdc`` check on both
       configurations (``runs/release_1_7.rst``, The grade's limits as read)
   * - \-
     - Sixteen core cycles of reset are 143.8 ns at 8.990 ns, which hold
       fewer ring edges than at 85.77 MHz, and a core reset clears CONTROL
       bit 30, so software must set it after every core reset, not once.
       The four spare latency cycles are shared by every added stage.
     - Minor
     - The specification gives the reset lengths at both clocks (the
       retimed copy's 15 cycles still hold three ring edges at 111.232 MHz,
       where the synchronizer needs two), and the interface, integration
       and hand-off notes ask for bit 30 after every core reset. No stage
       was added on a frame's path, so the latency stays 20 of 24 cycles.
     - The ``resets`` run (every run starts with both resets at their
       minimum length), the ``registers`` run (CONTROL reads 0x00000010
       after a core reset), and the ``latency`` run (20 cycles)

Findings of the Release 1.8 plan
--------------------------------

Release 1.8 mends two faults of revision 3 that were seen at the ports, and
holds the ring clock tree to the skew limit. The changed rules (the match
table write and the admission count) were reviewed by working cases through
the changed specification and RTL, one of them in simulation. U marks the
serious findings, and the lesser ones have no number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - Context 5 expects 101 and holds nothing. Frame 101 reaches the
       resequencer while a ring write of word 0 to context 5 is pending
       (byte 0 on ``ring_in`` 28 to 44 core cycles before the frame's last
       byte). The frame is held back as busy and stays at the head of the
       intake, so once the drain ends every slot chooses its insert, the
       table write waits for a slot on another context, and no write answer
       and no later frame of any lane ever comes. The same holds with 15
       held frames and the frame arriving during the drain, and after a
       flush.
     - Serious
     - The write waits only for an operation that can change the context:
       a seek, a run, or an insert with a sequence number and a match on a
       context with no rewrite or drain pending. The held-back insert is
       decided after the write against the new entry (specification, Fresh
       contexts and Register port).
     - The ``rewrite_wait`` run (three inputs over their spacings) and the
       sign-off fault ``rewrite_waits_for_slot``
   * - U2
     - A flow with a timeout of three ticks holds frames 1001 to 1024 behind
       frame 1000, and eight frames without a sequence number wait for a
       stalled egress. The 32 frames in flight take every release-queue
       entry, so frame 1000 is dropped at admission with 208 pages free, and
       the flow waits for its timeout.
     - Serious
     - A frame held or joined to a walk gives its entry back and the walk's
       release takes it again. Admission needs fewer than 32 admitted frames
       outside the windows (register 0x0002 bits 22:16, 7 bits, at most 71).
       Every push into a release queue waits for room, so no release queue
       can overflow.
     - The ``held_admission`` run, the sign-off fault
       ``held_frames_take_entries``, and the message model's rule
       ``RETURN_HELD_ENTRIES`` with its counterexample
   * - U3
     - With the release path full and ``egress_tready`` low, a write of word
       0 to a context that holds frames is never answered, because the
       drain's walk waits for a release credit. The old rule kept every
       frame in flight within the release path, so a drain never waited.
     - Serious
     - Not changed in Release 1.8, and mended in Release 1.9 (V2 below).
       Keeping a drain from waiting that way needs every held frame counted
       against the release path, which is the fault of U2. The descriptor
       places in front of the resequencer rest on admission (at most 32
       undecided frames against 34 places) instead of the drain's length.
     - The review's case in simulation, and the ``held_admission`` run's
       part with the release path full
   * - U4
     - ``flow/clock_report.tcl`` judged insertion delay and skew of the
       core, half and quarter trees alone, so a ring tree of any skew
       passed.
     - Serious
     - The report judges the ring tree's skew against 0.6 ns in functional
       mode at ss and prints its insertion delay, which has no limit.
     - ``make test-clock-report``: a ring leaf delayed by three delay cells
       fails at 2.530 ns while the built tree passes
   * - \-
     - The testbench read register 0x0002 bits 21:16 as every frame in
       flight, so two runs failed on the new count and its idle check could
       pass with frames still held.
     - Minor
     - The testbench reads bits 22:16 with their new meaning and proves
       held frames by free pages and later release.
     - Every run that reads register 0x0002
   * - \-
     - The message model still admitted by every frame in flight and let a
       release push into a full queue.
     - Minor
     - The model counts only frames outside the windows, every release and
       window set waits for room, and the rules ``RETURN_HELD_ENTRIES`` and
       ``WAIT_FOR_ROOM`` each fail when turned off.
     - ``make model`` and ``make model-faults``
   * - \-
     - Register 0x0002 and admission change, but the identification still
       reads 0x52535133.
     - Minor
     - Not changed. No port, register or bit is added, and the interface's
       Revisions section tells Release 1.8 from Releases 1.6 and 1.7.
     - None
   * - \-
     - A held head-page link write refuses every lane's word 7 and last
       word for a half cycle, and the round robin moves past the waiting
       lane. A simulated schedule of legal frames of 18 to 220 bytes on all
       eight lanes made one lane's word 7 wait 26 half cycles, so its word
       FIFO entry was written again before the writer took it and the frame
       left egress with a wrong byte.
     - Serious
     - Not changed in this release, which mends only U1 and U2. The
       specification (FIFOs and their margin) states the fault, and it is
       open. The egress order between lanes is given without a spacing,
       since none holds until the writer is mended.
     - None in the testbench
   * - \-
     - The late guard's age in word 1 bits 23:16 survives a rewrite of word
       0, so a guard started by the first frame after the rewrite, before
       the timer's next visit, inherits the old age and can end early.
     - Minor
     - Not changed in this release. The interface does not yet give the
       age's value outside an active guard.
     - None in the testbench

Findings of the Release 1.9 plan
--------------------------------

Release 1.9 mends three faults of revision 3 in the RTL and lays the block out
again. The changed rules were reviewed by working cases through the changed
specification and RTL, several of them in simulation, and by synthesizing the
changed release queue alone. V marks the serious findings, and the lesser ones
have no number.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A context with a timeout of three ticks has a late guard of age 3.
       Word 0 is written again, and the first frame after the write (count
       1) arrives before the timer's next visit. The visit finds bit 25 of
       word 1 set from the old guard and continues its age, so the new guard
       ends at the next aging visit, frame 101 of count 0 flushes the
       context 1.5 ticks later and frame 5001 of count 1 is dropped as late.
     - Serious
     - A write of word 0 marks the ages in word 1 stale, and the timer's next
       visit takes both ages and bits 24 and 25 as 0, so every guard starts
       at age 0 and no wait of the new flow continues the old one. Reads of
       word 1 give 0 in bits 25:8 until that visit.
     - The ``rewrite_wait`` run and the sign-off fault ``guard_age_kept``
   * - V2
     - 15 frames of a context are held, and 32 frames without a sequence
       number wait behind a stalled egress. A write of word 0 to the context
       is not answered while ``egress_tready`` stays low, because the
       drain's walk waits for room in the release path (U3).
     - Serious
     - Egress's release queue holds 248 head pages, every frame that the
       free pages can hold, so no release waits for egress. A frame's DSID
       moves into its head page's link word, where the writer puts it with
       the priority, so the queue needs no DSID. The entry count has 8 bits
       (register 0x0002 bits 23:16).
     - The ``held_admission`` run, the sign-off fault
       ``release_queue_short``, the egress queue's assertion and the message
       model's rule ``SIZE_QUEUE_BY_PAGES``
   * - V3
     - Legal frames on all eight lanes: held head-page link writes refuse a
       lane's word 7 in the half cycles in which it is next in turn, and
       the grant moves past it each time, so it waits 26 half cycles and
       its word FIFO entry is written again before the writer takes it.
     - Serious
     - While a held link write refuses the first ready lane from the
       pointer, the pointer stays where it is. A ready word is then taken
       within 16 half cycles, against a margin of 26.
     - The writer schedule of the testbench, the sign-off fault
       ``writer_passes_refused_lane`` and the writer's assertion on the bound
   * - V4
     - The first version of V2 kept head page and DSID in each of the 248
       entries. Synthesis gave about 10,300 more cells and 164,000 um2 more
       area, 49.4% utilization at the floorplan against the 46% setting and
       the 50% that a placed layout may reach, and an estimated 1.0 to 1.5 mW
       of clock gates and tree against 1.58 mW left under the power goal.
     - Serious
     - The DSID moved into the head page's link word (V2), and the queue
       keeps 8-bit entries: 46.9% at the floorplan.
     - The floorplan check of CI, and the release run's power figure
   * - V5
     - The first version of V3 moved the pointer back to the refused lane.
       With eight frames whose last words wait for their own held link
       writes, the pointer then stood on lane 0 ahead of lanes 1 to 7, every
       burst left from lane 0, and the ``latency`` run's turn check failed.
     - Serious
     - The pointer is held where it is. The bound of 16 half cycles still
       holds, because the pointer never passes a ready lane.
     - The ``latency`` run
   * - \-
     - A drain waits one walk slot per frame for every other context whose
       walk is in progress, so six walks of 30 frames made a write of word
       0 take about 112 slots, against the figure of about 70.
     - Minor
     - The interface and the specification (Limits) give the figure for a
       drain without other walks and state the added wait.
     - The review's case in simulation, not a testbench run
   * - \-
     - The testbench read register 0x0002 bits 22:16, which show 148
       entries as 20.
     - Minor
     - The testbench reads bits 23:16.
     - Every run that reads register 0x0002
   * - \-
     - The sign-off fault ``held_frames_take_entries`` no longer applied to
       the page manager, so sign-off's fault check could not run.
     - Minor
     - The patch follows the 8-bit count.
     - Sign-off's fault check
   * - \-
     - The four-state simulation of the testbench reports failures of the
       assertion ``length_difference`` in every run, on Release 1.8 as well.
     - Minor
     - Not mended in this release. The lookahead subtraction that the
       assertion checks equals the walk end less the walk start for all
       1,024 pairs of values (checked by enumeration), so the design is not
       at fault there, and how that simulator evaluates the assertion was
       not investigated. The simulation that sign-off and CI run does not
       report it.
     - None
