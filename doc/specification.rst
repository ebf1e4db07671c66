Crochet-RSQ specification
=========================

Crochet-RSQ is the downstream bonding resequencer of an eight-channel DOCSIS 3.0
cable modem SoC. Each bonded channel (ITU-T J.83 Annex B, 256-QAM) delivers MAC
frames from the demodulator's convergence layer as a byte stream. The block
checks each frame, stores its PDU in a paged buffer, puts the frames of each
bonded flow (DSID) back into sequence order, and streams them to the packet
DMA on a 32-bit AXI4-Stream. It is built in sky130 with the sky130_fd_sc_hd
cells and eight SRAMs of the kit's sky130_sram_macros, as one flat level,
``crochet_rsq``. The ports, registers and frame formats are given in the
interface document (Crochet-RSQ interface).

Data flow
---------

Frames move through the block as follows:

#. A lane (``rsq_lane``, one per channel, on the quarter clock) registers its
   pins, walks the MAC header, checks HCS and CRC-32, and reserves the frame's
   pages and a release-queue entry when the header ends. It packs the PDU into
   32-bit words in a four-word FIFO.
#. The lane writer (``rsq_lane_writer``, half clock) takes one word per half
   cycle from the lanes in turn and writes it into the data banks. Each lane
   holds a prefetched page, so no write slot waits for an allocation. When a
   frame ends, the writer passes a descriptor (head and tail page, DSID,
   sequence number, count, priority) to the resequencer through the
   descriptor queue (``rsq_descriptor_queue``, core clock), which holds the
   descriptors that arrive while the resequencer drains a context. For a bad
   frame it sends only an end event, from which the page manager frees the
   pages.
#. The page manager (``rsq_page_manager``) keeps the free list and the page
   chains in the link memory, and the page and queue reservations.
#. The resequencer (``rsq_resequencer``) matches the DSID, holds early frames
   in a 32-slot window of their context, releases in-order runs, and drops
   duplicates and late frames. The skew timer (``rsq_skew_timer``) ages held
   flows and forces a skip when a flow waits too long.
#. Egress (``rsq_egress``) walks each released chain, reads the banks and
   sends the words on the stream, then frees the chain.
#. The registers (``rsq_registers``) and the ring node (``rsq_ring_node``)
   give access to the configuration and counters over the register ring.
#. ``rsq_clock_reset`` divides the clock, retimes the resets into each
   domain, and holds the scan clock muxes.

Frames carry only their PDU into the buffer. The MAC header, at least six bytes
with its HCS, is parsed and not stored.

Sizes and rates
---------------

Buffer
~~~~~~

The buffer has 256 pages of 32 bytes (eight words). Page p lies in bank
p[7:6], rows {p[5:0], word}. A PDU of L bytes needs ceil(L / 32) pages, so a
1,522-byte PDU needs 48 pages and a 64-byte PDU two.

Eight 1,518-byte frames that end together would alone need 384 pages, more
than the buffer has. A frame is therefore admitted only if its whole page count
can be reserved when its header ends, and otherwise it is dropped whole and
counted. No partly received frame is ever lost for pages, and no admitted frame
can run out of pages. The line-rate figure is measured with PDUs of 64 to 512
bytes.

Each admitted frame also takes one of 32 release-queue entries from its
admission until its chain is freed, except while it is held in a resequencer
window. Admission needs a free entry too, so at most 32 admitted frames wait
outside the windows, and a held flow never refuses the frame that it waits
for while pages are free.

Write port
~~~~~~~~~~

A lane takes one byte per quarter cycle, so eight lanes bring 8 bytes per
46.636 ns, which is 171.5 MB/s. The banks' write port takes one 32-bit word per
half cycle (42.89 M words/s), also 171.5 MB/s. The port keeps up because no
lane produces more than one word per four quarter cycles: a PDU that is not a
multiple of four bytes ends with a short word, but the next frame's header of
at least six bytes comes before its first word. The writer serves the lanes in
turn, so each lane is served once every eight half cycles, which is exactly its
peak rate, and the four-word FIFO absorbs the phase between a lane and its
turn.

Ingress line rate is two bytes per core cycle for all lanes together, which the
testbench reports as 2000 bytes per 1000 core cycles.

Egress
~~~~~~

Egress reads one word per core cycle (343 MB/s), twice the ingress rate, so a
backlog drains at twice the rate at which it builds.

Resequencer
~~~~~~~~~~~

The resequencer works in four-cycle slots. Each slot has one insert, one
release step, one timer visit and one register access, scheduled in fixed
phases on the context memory's two ports. The insert rate, one frame per four
core cycles, is about three times the highest frame rate of eight lanes with
the shortest accepted PDU (18 bytes plus a six-byte header, one frame per 24
quarter cycles per lane, or one per 12 core cycles for all lanes). A flow's
release check (select its bitmap, find the in-order run, write it back)
completes in two core cycles (see `Release check`_).

Latency
~~~~~~~

An in-order frame that meets no contention leaves within 24 core cycles of its
last byte at the lane pins. Counted from the edge that samples the last byte to
the edge that transfers the first egress word, with ``egress_tready`` high, the
RTL takes exactly 20 cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Step
     - Core cycles
   * - Last byte consumed and checked, last word and frame information visible
       to the writer
     - 4
   * - Writer takes the last word at the next half edge and pushes the
       descriptor
     - 2
   * - Resequencer takes the descriptor on the core edge after the half edge
     - 1
   * - DSID match
     - 2
   * - Wait for phase 0 of the next slot
     - 2
   * - Context operation and release queue
     - 5
   * - Egress start, bank read and output register
     - 3
   * - The transfer edge
     - 1
   * - Total
     - 20

The wait for the slot is 2 on this path, because descriptors are taken on odd
core edges after E0 and the slots count from E0 - 1. When the writer waits for
other lanes, each half cycle of waiting adds two cycles, less two in all when
their number is odd, because the slot wait then falls to 1.

The lane writer forms a frame's last link word in the half cycle after it
takes the last word (see `Link writes`_), and no step of the table waits for
it, so that stage adds nothing to this path. The four cycles left to the
limit would be used up by two stages on the half clock or one on the quarter
clock.

Contexts
~~~~~~~~

The block keeps ``CONTEXTS`` DSID contexts, 50 in this build. The RTL accepts
32 to 56. The skew timer visits one context per slot, so a sweep takes
``CONTEXTS`` x 4 core cycles (200 cycles, 2.3 us, for 50), far below the
100 us tick.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 28

   * - Memory
     - Kit macro
     - Ports
     - Use
   * - Data banks 0 to 3
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - port 0 write on ``clk_half``, port 1 read on ``clk_core``
     - 256 pages of eight words
   * - Link memory
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - both on ``clk_core``
     - One word per page: next page, last-page flag, byte count, priority,
       and on a frame's head page its DSID
   * - Context memory
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - both on ``clk_core``
     - Four words per context (up to 64)
   * - Window memories 0 and 1
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - both on ``clk_core``
     - Head page of each held slot. Memory slot[0], address
       {context[5:0], slot[4:1]}

The SRAMs give read data after the falling edge of their clock, so a read has
half a core cycle. Every SRAM output is registered in its wrapper, before any
logic, by a register placed within 150 um of the macro, because ``dout`` drives
at most 27.6 fF. A read enabled in cycle c gives registered data in cycle c + 2.
The kit gives typical Liberty only for these macros, so every timing figure
that rests on them is an estimate.

SRAM timing
~~~~~~~~~~~

The SRAM views hold one corner (tt, 1.8 V, 25 C), and the flow and sign-off
use it at ss and ff as well. The constraints derate its cell delays by 10%
late and its checks by 10%, and sign-off adds its own 10% on instances with a
typical view only. Every table of the views is indexed by input slew from
1.25 to 40 ps and by load from 1.7 to 27.6 fF, and every value is flat over
the slew index:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure of the view
     - Value at every input slew of the table
   * - Setup of address, data, mask, chip select and write enable
     - 0.103 ns
   * - Hold of the same pins
     - -0.056 ns
   * - Clock to read data
     - 0.383 to 0.529 ns (32x512), 0.339 to 0.484 ns (32x256),
       0.363 to 0.508 ns (8x1024), rising with the load

The timer holds a value beyond the index at the value of its last column,
so at any slew above 40 ps these figures are the 40 ps figures, however slow
the edge. The real setup, hold and clock to output at the slews below are
not known, and every slack of a path that starts or ends at an SRAM pin
(the write ports, the read addresses and the read data into the read
registers) is an estimate. The flow's copy of the views limits the slew of
every SRAM input to 0.5 ns, the views' own default limit, because the kit's
0.04 ns on the address and mask pins is met by no cell. The flow repairs
with a 20% margin, and the data pins of the banks in the write channels are
driven from rows beside them. ``make sram_slew`` gave these worst slews at
ss on Release 1.5's routed layout, with the extraction of its sign-off
before the release run:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Pins
     - Worst slew at ss
     - Beyond the 40 ps of the tables
   * - ``din0``
     - 0.317 ns
     - 7.9 times
   * - ``addr0``
     - 0.320 ns
     - 8.0 times
   * - ``addr1``
     - 0.313 ns
     - 7.8 times
   * - ``wmask0``
     - 0.096 ns
     - 2.4 times
   * - ``csb0``, ``csb1``
     - 0.296 ns, 0.300 ns
     - 7.4 and 7.5 times
   * - ``web0``
     - 0.296 ns
     - 7.4 times
   * - ``clk0``, ``clk1``
     - 0.117 ns, 0.115 ns
     - 2.9 times

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Clock
     - Period
     - Source
     - Use
   * - ``clk_core``
     - 11.659 ns
     - port
     - Page manager, resequencer, timer, egress, registers, bank reads
   * - ``clk_half``
     - 23.318 ns
     - divider
     - Lane writer, bank writes, read side of the lane FIFOs
   * - ``clk_quarter``
     - 46.636 ns
     - divider
     - Lanes
   * - ``clk_ring``
     - 40 ns
     - port
     - Ring node, asynchronous to the others
   * - ``clk_scan``
     - 50 ns
     - port
     - Every register in scan shift

``clk_core`` is 16 times the 5.360537 Msym/s symbol rate. The two divider flops
run from the core clock through a core reset and take a fixed phase on the
edge that releases it (see Clock phase in the interface document), so the half
and quarter domains keep their clocks while in reset and the demodulator's byte
clock, which divides the same PLL, stays aligned with ``clk_quarter``.

The SoC's EuroDOCSIS 3.0 part (ITU-T J.83 Annex A, 256-QAM at 6.952 Msym/s)
uses the same die, and its PLL runs ``clk_core`` at 16 times that rate,
111.232 MHz (8.990 ns), with the divided clocks at 55.616 and 27.808 MHz. The
block counts every interval in core cycles except the skew timer's tick,
whose length CONTROL bit 30 selects (see `Tick length`_). One layout serves
both parts, and sign-off times it at both core clocks, each with its own
functional constraints (Crochet-RSQ integration, Two parts, one layout).

``scripts/func_sdc.py`` writes both functional SDCs from one source,
``constraints/crochet_rsq_func.sdc.in``, so they differ only in the core
period and the values that follow it. Each setup uncertainty of the core,
half and quarter clocks is 3% of that clock's period, rounded up to the
picosecond so that it never falls below 3%. At 8.990 ns the half clock gets
0.540 ns, since 3% of 17.980 ns is 0.5394 ns. The generator refuses a source
that gives the core period, one of these uncertainties or a bound of one
core period as a number, and ``make sdc-check`` fails when a committed SDC
differs from what the source gives.

Crossings
~~~~~~~~~

The core, half and quarter clocks are related and timed together from the
generated clocks at the dividers, with no false path among them and no
multicycle path. Every crossing among them is registered at both ends and has
no synchronizer, and every handshake across them is an ordinary synchronous
one, counted in half or quarter cycles. The core side of each crossing keeps
two rules:

- A core register may sample a half or quarter signal on any core edge, and it
  sees the value launched at the last divided edge. The units sample on a tick
  (``half_tick`` or ``quarter_tick``, high in the core cycle that ends at that
  clock's rising edge and made from copies of the divider state, never from
  the clock nets) or on the core edge right after the divided edge.
- From E0 on, a core register whose output reaches a half or quarter
  register never changes on a core edge at which that clock rises. The units
  change such a register on the core edge right after the divided edge:
  E0 + 2n + 1 toward the half domain, enabled by the inverted ``half_tick``,
  and E0 + 4n + 1 toward the quarter domain, enabled by a registered copy of
  ``quarter_tick``. A pulse toward a slower domain is set on such an edge and
  cleared on the same edge one slow cycle later, so the slow side samples it
  exactly once.

The second rule is needed because the divided clocks come from flops of the
core clock. Zero-delay simulation of the netlist, which the gate-level runs of
sign-off use, updates the divider flops in the same step as every other core
register. A half or quarter register then samples a core register that changed
on its own edge after the change, a path of zero cycles, while in silicon it
samples the old value. A core register that never changes on a divided edge
gives the same result in RTL simulation, in netlist simulation and in silicon.
The divider flops are therefore plain registers, with no ordering trick for the
simulator. The rule covers the retimed core reset (``core_reset_delayed``),
whose release falls on E0 + 5, the descriptor queue's ``writer_ready`` toward
the lane writer, and the page manager's refills (``refill_valid``) toward the
writer and its reservation answers (``reserve_done`` and ``reserve_granted``)
toward the lanes. The other
direction needs no rule. A core register that samples a half or quarter
register on a divided edge sees the old value in both simulations and in
silicon, because in zero-delay simulation the divided clock also rises only
after the core edge has been taken.

The rule does not hold on entry into a core reset that comes after an
earlier E0. Let A be the first core edge that samples ``rst_core_n`` low. The
core reset clears ``writer_ready``, ``refill_valid``, ``reserve_done`` and
``reserve_granted`` on A + 1, and ``core_reset_delayed`` rises on A + 6,
because it loads whenever ``core_reset`` and ``core_reset_held`` are both
high, whatever ``half_tick`` says. The SoC's reset controller sets A with no
regard to the dividers, and A + 1 and A + 6 are five edges apart, so one of
the two always falls on a half edge. On that edge RTL and netlist simulation
give the divided register the new value and silicon the old one. The
divided resets assert, and clear the registers that took the value, as
follows, where a single entry holds for both. The reset entry testbench
(``tb/reset_entry_tb.sv``) checks these edges on ``rsq_clock_reset`` alone for
each phase of A, and takes silicon's view from the value held before each
divided edge.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Divided edges near the entry
     - ``half_reset`` high, half registers cleared (simulation / silicon)
     - ``quarter_reset`` high, quarter registers cleared (simulation / silicon)
   * - A + 6 a quarter edge
     - A + 6 / A + 8, A + 8 / A + 10
     - A + 6 / A + 10, A + 10 / A + 14
   * - A + 6 a half edge, A + 8 a quarter edge
     - A + 6 / A + 8, A + 8 / A + 10
     - A + 8, A + 12
   * - A + 1 a half edge, A + 7 a quarter edge
     - A + 7, A + 9
     - A + 7, A + 11
   * - A + 1 a quarter edge
     - A + 7, A + 9
     - A + 9, A + 13

The lane writer and the lanes can therefore hold different state in
simulation and in silicon from A + 1 until A + 10 at the latest in the half
domain and A + 14 in the quarter domain, when the divided reset has cleared
the register that took the value. None of it reaches a port or a core
register, because ``rst_core_n`` stays low for at least 16 core cycles, so
the core reset clears every core register on each edge up to A + 16, and the
divided resets stay high until after E0 + 5 of the same reset. A bank word
that the lane writer writes in one and not in the other lies in a page that
is written again before it is read after the reset (see `Resets`_). Gating
the clears with the launch enables would keep the rule on entry as well, but
it would change no port, so the RTL does not do it. The testbench's
``reset_in_traffic`` case (``registers`` run) enters a core reset with frames
on five lanes, held frames, a stalled egress and a ring read open, and
compares everything after it with the reference model.

Timing analysis checks every path between the core clock and a divided clock
at one core period, and every path from the quarter clock to the half clock at
one half period. One core period is the real budget of a core launch on the
edge after a divided edge, and it is stricter than needed for a divided launch
that the core samples on the tick.

At 111.232 MHz a path from a half or quarter register into the core clock has
8.990 ns, less the time by which its launch clock arrives after its capture
clock. The data of every crossing into the core clock (the oldest descriptor,
the lane writer's events and link words, and each lane's page count) therefore
reaches its core register directly or through the descriptor queue's output
multiplexer, and its valid or request bit passes only the few gates that decide
whether the first core registers take it. Any other logic on the value follows
the core register.

Only the ring crossings are asynchronous. The bridge between the ring node and
the registers is a four-phase handshake on levels through two-flop
synchronizers, with the address and data held stable while the request is
high. Each such path is bounded by one core period. The list of crossings is
given under `Registers and ring node`_.

Resets
~~~~~~

``rst_core_n`` is synchronous to ``clk_core``. It is registered once
(``core_reset``), which resets the core registers synchronously. Egress keeps a
copy of that register by the east pins (``u_egress.u_output.reset_copy``),
which samples ``rst_core_n`` on the same edges and resets the output stage, and
the ``egress_tvalid`` register takes ``rst_core_n`` as well (see `Stream`_).
The pin therefore has three endpoints, ``core_reset`` by the south pins and the
two egress registers by the east pins, and all three are timed against its
input budget. A second register (``core_reset_held``) delays ``core_reset`` by
one edge, and the dividers load their phase where the two differ. All of these
are registers of the core tree, so ``rst_core_n`` itself reaches no register at
the tree's root. E0 is therefore the edge after the first one that samples
``rst_core_n`` high. A four-stage shift register (``reset_tail``) delays
``core_reset_held`` by four more edges, and a third register
(``core_reset_delayed``) copies its last stage on core edges without a divided
edge. Each divided domain retimes that copy through two registers of its own,
and the second one also takes the copy directly, so a divided reset asserts on
the first divided edge that sees the copy. The dividers keep running through
the reset, so the divided domains see their reset on their own edges. The four
extra edges hold the reset over two divided edges after E0 as well. In a
four-state simulation from power-up the dividers are unknown until they load at
E0, so only those later edges make the divided registers known.

Each reset clears the control registers of its own domain:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Reset
     - Clock
     - Registers cleared
   * - ``core_reset``
     - ``clk_core``
     - State, valid, pointer and count registers of the page manager,
       resequencer, egress, descriptor queue and register block (the lane
       counters and ``count_armed`` among them), and the ticks
       ``half_tick`` and ``quarter_tick``. Egress's output stage is cleared
       through ``reset_copy``, on the same edges.
   * - ``half_reset``
     - ``clk_half``
     - The lane writer, and the read side of each lane's word and
       information FIFOs
   * - ``quarter_reset``
     - ``clk_quarter``
     - Each lane's receiver state and counters, and the write side of its
       FIFOs
   * - ``rst_ring_n``, through its synchronizer
     - ``clk_ring``
     - The ring node and the ring domain's synchronizers, asserted at once

After a reset of at least the minimum length:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal or event
     - Phase
   * - ``core_reset``
     - High up to E0 - 1, low after it
   * - ``half_tick``, ``quarter_tick``
     - Low in every cycle up to the one that ends at E0 + 1, first high in
       the cycle that ends at E0 + 2 (half) or E0 + 4 (quarter)
   * - ``core_reset_delayed``
     - Low after E0 + 5
   * - ``half_reset``
     - High in the half cycles that end at E0 + 2 to E0 + 8, low after E0 + 8,
       and known from E0 + 2 in a four-state simulation
   * - ``quarter_reset``
     - High in the quarter cycles that end at E0 + 4 to E0 + 12, low after
       E0 + 12, and known from E0 + 4 in a four-state simulation
   * - List of unknown flops taken
     - Half a core cycle after E0 + 12
   * - First quarter edge on which a lane takes a byte
     - E0 + 16
   * - First core edge on which a lane event is counted
     - E0 + 12

The core reset clears the ticks because they have readers that sample them
on E0 itself: the lane-counting arm (``count_armed``), the page manager's
slot and the quarter launch enable. The clear gives the value that the phase
copies' load at E0 gives, so the tick sequence from E0 on is the same as
without it. Release 1.4 lacked the clear. In its netlists a four-state run
arms lane counting from an unknown tick, and the lowest bit of each of the
five counters of every lane becomes unknown (40 flops), so the read of lane
0's good-frame counter in the four-state reset check returns ``0X`` at
24,403 ns.

The divider flops and their phase copies (``half_divider``,
``quarter_divider``, ``half_phase``, ``quarter_phase``) are the only control
registers that no reset clears. They keep toggling through the reset and
load their phase at E0. ``core_reset``, ``core_reset_held`` and
``reset_tail`` follow ``rst_core_n`` and are known once it has been low for
six edges. A register that loads on every edge from known registers, such as
an SRAM wrapper's read pending bit, is known from E0 without a reset of its
own.

Data registers that a valid bit, a state or a pointer qualifies are left
unreset in every domain. They fall into these classes:

* SRAM read data registers in the wrappers
* FIFO, queue and skid buffer entries
* lane header and PDU fields, loaded in the lane state that reads them
* lane writer frame state and write registers
* page manager event, link, allocation and free list registers
* egress frame state and read tags
* register access data, and the answer to the ring, which is kept through a
  core reset so that the ring can still read an access that ended before it
* resequencer slot pipeline stages and release walk state
* the ring bridge's held address, command, data and status

The list "Crochet-RSQ flops left unreset by design" names every such
register with its reason. ``make unknown_flops_netlist`` (synthesized
netlist) and ``make unknown_flops_routed`` (routed netlist) run
the netlist from all X with the kit's cell models and read the state of
every flop and clock gate latch half a core cycle after E0 + 12. By then
every domain has sampled its own reset high for the last time, the core at
E0 - 1, the half domain at E0 + 8 and the quarter domain at E0 + 12. The run
also checks that ``quarter_reset`` is high before that edge and low after
it. The check fails on an unknown flop that the list does not name and on a
listed flop that is known. Sequential cells are found from the kit's models,
so scan flops count as well. Each instance name is read without its
synthesis type suffix and without the copy number that the tree builder
gives a clock gate copy. Both netlists therefore give the RTL register
names, and a gate with copies is unknown if any copy is. Spare flops are
known after their first clock edge. On Release 1.5's synthesized netlist
8,577 of 14,400 registers are unknown, all of them listed, and both Release
1.4 netlists fail with the 40 lane counter bits above. The routed netlist of
Release 1.5 is checked in sign-off.

A core reset does not clear the SRAMs. The banks and the link memory need no
clearing, because allocation restarts from the never-used pool at page 8 and
the lanes restart with pages 0 to 7 as their prefetched pages, so no page is
read before it has been written again. The context and window memories need
none either, because every context is fresh after the reset and a fresh
context ignores its words.

``rst_ring_n`` is asserted asynchronously and released through a synchronizer
on ``clk_ring``. Each side's reset is synchronized into the other and clears
that side's half of the bridge. The minimum lengths of both resets and their
reasons are given under `Registers and ring node`_, and what each reset does at
the ports is given in the interface document (Crochet-RSQ interface, Resets).

Clock trees
~~~~~~~~~~~

The requirements limit insertion delay from the ``clk_core`` pin to 3.5 ns for
core sinks (registers and SRAM clock pins) and 4.0 ns for divided sinks at the
slow corner, and skew to 0.6 ns within each domain and between launch and
capture registers on paths among the three related clocks. The crossing skew
counts every register pair joined by a timing path from one of these clocks
to another, whatever the path's slack, as the launch register's clock arrival
less the capture register's, and its size is held to 0.6 ns. The clock
report gives these figures at ss, tt and ff, one corner per timer session,
and holds them to the limits at ss in functional mode alone. It judges them
without the 5% on-chip variation derate, as sign-off's list of clock
arrivals gives them, because the derate is a margin of sign-off's setup and
hold checks, which apply it, and prints the derated figures after them. In
shift mode the arrivals count from ``clk_scan`` and are reported only. The
divided trees
start about 1.3 ns after the core mux (divider clock-to-output and a second
mux), so they end later than the core tree. Each tree is therefore balanced
into a window of its own, 0.45 ns wide. The core window ends at 3.45 ns at
most, and the divided windows end at the latest divided sink, at most 3.95 ns.
A core register that faces a divided register on a crossing gets a later
window start, taken from its partner's arrival less 0.45 ns, so that every
crossing pair stays within 0.6 ns although the two windows overlap only in
part.

Each tree is built by script from its leaves up. Registers behind a clock gate
are split among copies of the gate, at most six registers each, next to them.
Sinks and gates are then grouped by place into leaf groups of at most 16 loads
and 0.07 pF behind a ``clkbuf_16`` or ``clkbuf_8`` at the group's middle. The
two levels above the leaves are ``clkinv_16`` inverters, in groups of at most
eight loads and 0.25 pF on the first level and 0.35 pF on the second. An
inverter stage takes about 0.2 ns less than a ``clkbuf_16`` stage at the slow
corner, and a pair keeps the clock's sense, so every tree must have exactly two
inverter levels, and the build stops with an error if one does not. For that
the core tree ends with up to 24 second-level inverters and each divided tree
with up to eight. Each of those gets its own root ``clkbuf_16`` beside the mux
and an unbroken trunk to it. A trunk gets repeaters only beyond 3 mm, because
at these lengths a repeater costs more delay than the slew of an unbroken
trunk, and the longest core trunk is about 2.9 mm. Gate copies and leaf groups
never mix loads from different bank channels, or from both sides of the bank
column, because a bank blocks the routing layers and a wire round it is far
longer than its box. The inverter levels keep the channels apart in the same
way, so that a channel's subtree enters it on one trunk. A gate that feeds
another gate, and a gate that drives an SRAM clock pin, joins one level
higher, on a first-level inverter.

The muxes are ``mux2_8`` cells. Four core roots hang on the core mux with the
divider flops, and the rest behind one ``clkbuf_16`` beside it (the feed),
which adds about 0.43 ns. More loads on the mux would break the slew limit at
the divider flops' clock pins and delay the divided trees. The four roots on
the mux are those whose sinks end latest once the tree is timed on estimated
wires. The ring tree is separate, local to the north, and built by the tree
builder.

The trees are balanced twice. On the placed layout with estimated wires,
every leaf group that starts before its window is padded towards the middle of
the window with a delay cell on its driver's input. The cells are
``clkbuf_1``, ``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` and
``clkdlybuf4s50_1``, which add about 0.27, 0.46, 0.60 and 0.93 ns there. A
group on a net that also feeds gates or repeaters, or on the core mux, moves
behind a ``clkbuf_16`` of its own instead, with a delay cell before it where
needed, because a delay cell that drives a spread group breaks the clock slew
limit. Crossing pairs whose arrivals still differ by more than 0.5 ns then get
their early side padded, as far as its window allows.

The extracted wires move some core branches by up to 0.3 ns against that
estimate, and a trunk into a bank channel runs round the banks and ends later
than estimated. The routed layout is therefore balanced again in a scripted
stage (``8_clock_eco``), on sign-off's extraction. Before each round the stage
writes its layout as DEF and extracts it at ss and ff with
``scripts/layout_extract.tcl``, whose SPEF equals sign-off's, because the
router's own extraction reads the trees tens of ps away from sign-off's. It
judges the trees without the derate, as the clock report does, so its targets
of 3.45 ns (core) and 3.95 ns (divided) stand 50 ps inside the limits on the
limits' own measure. Its core window is 0.5 ns wide, as wide as the start
that taking a delay cell out allows and 0.1 ns inside the skew limit, since
every delay cell on the free-running clock draws power in every cycle. It
first moves a core root on the feed whose sinks end
after 3.45 ns even without their delay cells onto the mux, in place of the mux
root that has the most room. The driver of an SRAM clock pin whose slew is
above 0.35 ns, the project's limit there, is made stronger: a ``clkbuf`` leaf
becomes a ``clkbuf_16`` and a smaller gate becomes ``sdlclkp_4``, and the stage
prints every pin that it cannot drive harder. A clock gate whose slowest
register clock pin is above 0.24 ns at ss gets a copy for the far half of its
registers, because sign-off's limit of 150 ps at tt is about 0.58 times the
slew at ss. It then judges each group, takes a delay cell out of each group
that ends after its clock's target, pads each group that starts before its
window, repairs setup at ss and then hold at ff, and routes the changed nets
again, in two rounds. A delay cell that the stage itself added and that ends
its group late becomes the next smaller cell of the table, because behind
another delay cell's slow edge a cell can take 0.1 ns more than the table
gives, and a group that lost or shrank a cell is not padded in the same
round. A third round only takes delay out of late groups, and repairs setup
and hold again where it did, so that every delay cell that stays was judged on
its routed wires. Further rounds repair slew and load alone, until no pin is
over its limit or six rounds in all have run, because a repair buffer at the
mouth of a bank channel can be routed round the bank and break the slew limit
again. The stage ends with the clock report on its ss extraction. Where a
tree misses a limit, the stage fails and its database is moved aside, so that
no later stage starts from it.

SRAM clock gates
~~~~~~~~~~~~~~~~

Every SRAM clock pin is driven by a clock gate of its own (``sdlclkp_4``, in
the wrapper as ``u_port0_gate`` and ``u_port1_gate``). Its enable is the
port's chip select, the same signal in the same cycle that drives ``csb``, and
its test enable is ``scan_en``, as on every other gate. A port is therefore
clocked only in the cycles in which it reads or writes, while the SRAM views
charge their clock energy on both edges whatever ``csb`` does. The registers
that sample ``dout`` stay on the free clock, because a register behind the
port's gate would miss the cycle after the read.

The floorplan fixes each gate on the row nearest its pin, just outside the
macro's halo. Left to the tree stage, the gate would move to the middle of its
one load, inside the macro, and legalizing would then take it hundreds of um
from the pin, because the rows beside the banks' west edges are full.
``sdlclkp_4`` is the library's largest gate, so the gate's place alone must
keep the pin's slew within 0.35 ns. The gate joins its tree on a first-level
inverter, so that the pin ends one gate delay after the leaf buffers' inputs
rather than a whole leaf stage later, and the balance treats the pin as a leaf
group of its own. The clock report (``make clock_report_cts`` on the tree
stage, ``make clock_report`` on the final layout) lists every SRAM clock
pin's arrival and slew, and fails a slew above 0.35 ns.

The gate's latch closes at the rising clock edge, so its enable is timed as a
setup check at the gate. The gate's setup is 0.25 to 0.47 ns, against about
0.11 ns at the macro, and its clock arrives one gate delay before the pin's,
so the enable has 0.5 to 0.8 ns less slack than ``csb``. ``make
gating_slack`` reports the worst enable slack of the SRAM gates, of the other
gates and of the chip selects at each corner on sign-off's extraction. In
shift the gates pass the scan clock through their test enable.

In shift every tree runs on ``clk_scan``, whose pin is on the north edge. A
trunk takes it to the three muxes beside ``clk_core``, and delay cells on the
scan inputs of the half, quarter and ring muxes bring their registers to the
mean arrival of the core registers in shift, because without the dividers the
divided trees are about 1.3 ns early there and the ring tree about 3 ns early.
This keeps the port registers of the shift mode near the clock's mean arrival,
which the port budgets and the output hold of that mode need.

Scan
~~~~

The block has full scan in eight chains, none crossing a clock domain (the ring
domain has its own). Each of the four trees has a scan clock mux at its root.
With ``scan_mode`` high every mux selects ``clk_scan``, so every register,
divider flops included, shifts on the scan clock, and the ring reset
synchronizer is forced inactive. Clock gates are ``sky130_fd_sc_hd__sdlclkp``
cells whose test enable is ``scan_en``. No chain ends on a synchronizer's first
stage.

In the functional constraints each scan port is timed on the clock of its
chain's flops (chains 0 to 3 core, 4 half, 5 and 6 quarter, 7 ring), because a
port on a divided clock takes that clock at the boundary. The scan stitch stops
when the chains fall on other clocks than ``CHAIN_DOMAINS`` gives. The flow
times the scan inputs with the functional constraints, whose budgets count from
the mean register of each chain's tree, while the shift mode's budget counts
from the mean of every tree in shift, which stands later. The clock balance
stage therefore repairs hold a second time with ``scan_en`` free, and puts a
``dlygate4sd3_1`` behind the port buffer of any scan data pin whose hold slack
there is under 0.30 ns. Shift setup has more than 20 ns to spare.

Lane
----

Each lane (``rsq_lane``) runs on the quarter clock with ``quarter_reset``.
Only the read pointers of its two FIFOs run on the half clock with
``half_reset``. Both clocks come from one divider with aligned rising edges, so
the FIFOs need no synchronizers. The pins enter an input register on the
ungated quarter clock, which clears the valid, start, end and error bits while
``quarter_reset`` is high, so the lane ignores its pins during reset. A byte
sampled at quarter edge P is consumed by the parser at P + 1. Every lane output
except the read side of the FIFOs changes only at quarter edges. The frame
format, the check definitions and the order of the errors are given in the
interface document (Crochet-RSQ interface, Lane interface and Lane frame
details).

Header walk
~~~~~~~~~~~

The parser has one state for each header field: FC, MAC_PARM, the two LEN
bytes, the extended header and the two HCS bytes, then one for the PDU. A byte
with ``lane_start`` begins a new frame in any state, and a byte outside a frame
is ignored. The extended header is walked element by element. A type byte
loads the element's length, and the body bytes count it down. The fields of the
downstream service element are kept in five byte registers, each on its own
gated clock. They are cleared at FC and loaded from the body of every element
of type 9 with length 3 or 5, so the last such element counts. The type byte of
such an element clears the sequence flag, and the fifth body byte of a long
element sets it. Body bytes beyond the end of the extended header are not
taken, because the walk ends with the extended header.

The PDU length, LEN less the extended header length with a sign bit, is formed
when the second LEN byte is consumed and compared with 18 to 1,522 on the next
edge.

Checks
~~~~~~

The HCS register is preset at FC and runs over every byte up to the last
extended header byte. Each HCS byte is compared with its byte of the
complemented register. The CRC-32 register is preset when the header is
accepted and runs over the PDU bytes until four remain by LEN, and then it is
held. Each of the last four bytes is compared with its byte of the complemented
register, so the lane keeps no copy of the frame check sequence.

The header is decided at the edge that consumes the second HCS byte. A frame
that ends, or is cut by a new start, inside its header is a length error at the
edge that consumes its last byte, whatever its FC_TYPE, because its HCS was
never checked. Every frame that has a start byte gives exactly one event, a
pulse of one quarter cycle after the edge that decides it. Two length errors
fall on one edge only when a start byte that also carries ``lane_end`` cuts an
open frame, and the second pulse then follows one quarter cycle later.

Reservation and the answer deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane loads ``reserve_pages`` with ceil(PDU length / 32), 1 to 48, on the
edge that consumes the first HCS byte, at least one quarter edge before the
header is accepted. When the header is accepted at edge h,
``reserve_request`` rises and holds until the first edge that samples
``reserve_done`` high. The count holds until the first HCS byte of the next
header, which comes after that edge, and an assertion in the lane checks
that no request is open when the count loads. The lane keeps consuming bytes
meanwhile. Words completed before the answer are written into the word FIFO but
stay hidden from the writer, between the commit pointer and the write pointer.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Answer
     - Frame still open at the answer
     - Frame already closed (short or cut)
   * - Granted
     - The hidden words become visible, and every later word is visible after
       the edge that completes it.
     - The last word and the info entry become visible.
   * - Refused
     - The write pointer returns to the commit pointer, the admission drop
       event follows, and the lane is idle until the next start.
     - The words are discarded. The frame was already counted as a length
       error, so no other event follows.

A refusal at the edge that consumes the frame's last byte is an admission
drop, and a grant at that edge stores the frame normally.

The page manager's answer is sampled at h + 3 (see `Page manager`_). The lane
must have it before another header can end. A start byte right after the
header can cut the frame, and the next header of six bytes then ends at h + 6,
so the deadline is h + 5 and the margin is two quarter cycles. An assertion in
the lane checks that no header is accepted while a request, or a closed frame
that waits for its answer, is open. Word 0 is completed at h + 4 at the
earliest, so with the answer at h + 3 a word is hidden only when its frame
closes before the answer, and only until the answer.

FIFOs and their margin
~~~~~~~~~~~~~~~~~~~~~~

The word FIFO has four entries of 32 data bits, a byte count (1 to 4, from bit
0 up) and a last flag. The info FIFO has two entries of the frame information:
good, DSID, sequence number, count, priority and sequence flag. Entries are
written on gated quarter clocks, one gate for each byte lane of each word entry
and one for each info entry. The byte counts, the last flags and the good and
sequence flags have a reset, so no control output of the read side is unknown
after reset. The data bytes and the other info fields have none. ``word_valid``
is high while the commit pointer differs from the read pointer, and a pop
sampled at a half edge removes the entry at that edge, at every half edge. A
path from a quarter register to the writer's half registers has one half
period (23.318 ns), because the next half edge follows a quarter edge by that
much.

A lane completes at most one word per four quarter cycles, because a word takes
four bytes and a short last word is followed by at least six header bytes. The
entry of word j is written again by the first byte of word j + 4, at least 13
quarter cycles (26 half cycles) after word j became visible. The writer takes
a ready word within 16 half cycles (see `Round robin`_), well inside that
margin. The
extra word that closes a cut frame can follow the previous word by one quarter
cycle, but at least nine quarter cycles without a word follow it. The info FIFO
holds at most two entries, because a frame occupies the lane for at least 24
quarter cycles and its entry leaves with its last word. Assertions in both
FIFOs check that no entry is written before the writer has popped it.

Lane writer
-----------

The lane writer (``rsq_lane_writer``) runs on the half clock with
``half_reset``. In each half cycle it takes one word from one lane and
registers the bank write, so ``bank_write_enable``, ``bank_write_addr``
({page, word}, the bank given by page[7:6]) and ``bank_write_data`` are
launched at a half edge and sampled by the bank at the next one. The write port
therefore has a whole half period, less the macro's setup time, the uncertainty
and the skew. The choice of lane is a one-hot grant, and each lane updates its
page state from its own bit of it, so no lane number is decoded on the way
into a register.

Round robin
~~~~~~~~~~~

A pointer names the lane after the one last served, and the writer takes the
first eligible lane from the pointer on, wrapping at lane 7. A lane is eligible
when its word FIFO shows a word, the writer is out of reset, and these hold:

- A word that needs a page finds the lane's prefetched page present. The first
  word of a frame takes the prefetch, and so does word 7 of a page when more
  words follow.
- A last word finds the lane's info entry visible, no held head-page link write
  of that lane, and room in the descriptor FIFO.
- A word that writes a link (word 7 or a last word) waits in a half cycle in
  which a held head-page link write is chosen, because both link words would
  be formed in the next one.

A lane is ready when its word meets every condition but the last. When the
first ready lane from the pointer is refused only for that reason, the pointer
stays where it is instead of moving past the lane that is granted, so that lane
is still first in turn in the next half cycle. The pointer therefore never passes a ready
lane that has not been served, and each half cycle either serves a lane ahead
of a waiting one, serves the waiting one, or carries a held link write. A
ready word is taken within 16 half cycles: at most seven lanes ahead of it,
and at most eight held link writes, because each lane holds one per frame and
a lane's frames start at least 48 half cycles apart. An assertion in the writer
checks the bound on every lane.

Prefetch
~~~~~~~~

Each lane holds one prefetched page, so that no write slot waits for an
allocation. After reset lane L holds page L, and the page manager's pool
starts at page 8. Taking the prefetch sends a refill event, and the page
manager later returns a page for that lane as a refill of one half cycle. A
lane needs a new page at most once per eight words, and it produces at most one
word per eight half cycles, so the refill is back well before it is needed. An
assertion checks that a refill arrives only for a lane whose prefetch was
taken.

Link writes
~~~~~~~~~~~

Every page has one link word:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - Next page while bit 8 is 0. On a head page that is the last, bits 5:0
       hold DSID bits 19:14.
   * - 8
     - Last page of the frame
   * - 14:9
     - Bytes in this page, 1 to 32, on the last page. On a head page that is
       not the last, DSID bits 19:14, and 32 on the other pages.
   * - 17:15
     - Priority of the frame
   * - 31:18
     - DSID bits 13:0 on a head page, 0 on the others

Word 7 of a page that is not the frame's last writes that page's link with the
prefetched page as next and 32 bytes. The last word writes the link of its own
page with the last flag, the bytes in that page and the priority of the info
entry that is popped with it. A head page's link also carries the frame's DSID
from the info entry, so that the release path needs only head pages, and every
frame leaves with the DSID of its own header. Egress takes the priority and
the DSID from the head page's link word, and reads the bytes field of the last
page alone. The writer registers the page, next page, word
position, byte count, priority and DSID of the word that it takes and forms the link
word from them in the next half cycle, so a link write leaves one half cycle
after its word's bank write and events. The writer sends at most one link write
and one event per half cycle, and the page manager takes both in every half
cycle. Pages on the free list use only the next field.

Held head-page link write
~~~~~~~~~~~~~~~~~~~~~~~~~

Egress takes a frame's priority from the link word of its head page. The info
entry that carries the priority is written only when the frame closes, so when
word 7 of the head page is taken before the entry is visible, the head page's
link write is held in the writer together with its next page. It is chosen in
the first half cycle in which the lane's entry is visible and goes out in the
next one, with that entry's priority and DSID, lowest lane first when several are
held. The lane's last word is taken at the earliest in the half cycle in
which the held write goes out. A page after the head carries the priority when
the entry was visible as the page was left, and 0 otherwise. Egress never reads
the priority of such a page.

Events and descriptor FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A word that takes the prefetch sends a refill event, and a last word sends an
end event with the frame's good flag, head, tail and pages used. Both can be
in one event. For a good frame the last word also pushes a descriptor (head,
tail, pages, DSID, sequence number, count, priority and sequence flag) into
the descriptor FIFO of eight entries in the same half cycle. The page manager
frees the chain of a bad frame from its end event, so bad frames never reach
the resequencer.

The oldest descriptor and its valid flag are half-clock registers, so that
the FIFO's entry multiplexer stays off the crossing into the core clock. They
load on the half edge at which the oldest entry changes, with the next entry
on a pop, or with the pushed descriptor when it is the only one. An
assertion checks that the register equals the entry at the read pointer
whenever a descriptor is offered.

The resequencer takes descriptors on core edges that follow half edges. The
frame's last link write reaches the link memory within five core cycles of the
half edge that pushed the descriptor, and no release of the frame reaches
egress earlier than eight core cycles after that edge, so egress never reads a
stale link word.

Page manager
------------

The page manager (``rsq_page_manager``) runs on the core clock. It owns the
free list, the page accounting and the reservations, and it has port 0 of the
link memory. Egress has port 1.

Ownership
~~~~~~~~~

Every page has exactly one owner at any time:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Owner
     - Enters
     - Leaves
   * - Never-used pool (pages 8 to 255)
     - Core reset
     - Allocation for a refill
   * - Free list
     - Chain free
     - Allocation for a refill, once the pool is used up
   * - Refill in transit
     - Allocation
     - Refill taken by the writer
   * - Lane prefetch
     - Refill, or core reset (page L for lane L)
     - First word of a frame, or word 7 of a page that is not the last
   * - Open frame in the writer
     - Prefetch taken
     - The frame's last word
   * - Finished frame in transit
     - The last word
     - End event of a bad frame, or descriptor taken by the resequencer
   * - Resequencer (held slot, own release or drop queue)
     - Descriptor
     - Release to egress, or drop free
   * - Egress release queue
     - Release
     - Egress start
   * - Egress
     - Start
     - Free taken by the page manager

The free pages and the pages of every other owner add up to 256. When the
block is idle (no open frame, every frame freed, every refill returned), the
free pages read 248 and the entries in use 0, because the eight prefetched
pages stay with the lanes.

Free list
~~~~~~~~~

Allocation takes the next never-used page while any is left, and the head of
the free list after that. Because of the pool, a reset needs no sweep of the
link memory. A list allocation reads the head's link word on port 0 and loads
the next head from it two cycles later, so list allocations come at most once
per three cycles. Refills wait as one bit per lane, are served lowest lane
first, and leave at most one per half cycle.

A chain (head, tail, pages) is freed by appending it to the list in one link
write, which makes the chain's head the next page of the old tail, and the tail
moves to the chain's tail. When the list is empty, head and tail are loaded
and no link is written. Pages therefore leave the list in the order in which
they were freed. The list keeps no count. An empty flag is set when an
allocation takes the only page (head equal to tail) and cleared by every
append. An append to a non-empty list writes only the tail's link, so it can go
ahead while a list allocation waits for its read data. An append to an empty
list waits for that read.

Port 0 serves the writer's link writes first, then appends, then list reads.
End events enter an eight-entry FIFO with a head register. Each lane has at
most one end event waiting, because a lane's frames end at least 24 quarter
cycles apart.

Accounting
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Register
     - Bits
     - Reset
     - Changed by
   * - ``free_pages``
     - 9
     - 248
     - Allocation, less 1. Chain free, plus its pages.
   * - ``available`` (free and not reserved)
     - 9
     - 248
     - Grant, less the pages. End event, plus the unused reservation. Free by
       egress or a drop, plus the pages.
   * - ``entries_used``
     - 7
     - 0
     - Grant, plus 1. Chain free, less 1. Frame held or joined to a walk in
       a window, less 1. Walk release, plus 1.

A reservation is granted when ``available`` is at least the page count and
``entries_used`` is below 32 (below 31 for the second frame of a slot that
grants two). Each refill uses one reserved page, so it
leaves ``available`` as it is. At the end event the unused part of the
reservation is returned: the reservation less the pages used for a good frame,
and the whole reservation for a bad frame, whose chain is freed in the same
step. Each lane keeps the reservation of its open frame and of one following
frame, because the next header can end before the writer has taken the current
frame's last word.

``entries_used`` counts the admitted frames outside the resequencer's windows.
A frame that the resequencer holds or joins to a walk gives its entry back,
and the walk's release takes one again, so that the frames held behind a
missing frame never refuse that frame or the frames of another flow while
pages are free. The frames between admission and the resequencer's decision
are therefore at most 32, which the 34 places of the writer's descriptor FIFO,
the descriptor queue and the intake always hold. Walk releases can take the
count past 32 while egress is slower than the walk, up to every frame that the
pages can hold, so the count has 8 bits. Every admitted frame reserves at least
one page out of ``available``, which starts at 248, so at most 248 frames hold
pages at any time. Egress's release queue holds 248 frames (see `Release
queue`_), so a release never finds it full, and the resequencer's own queue
of four, which counts its credits before every push, moves on in every cycle
in which it holds a frame.

Reservation timing
~~~~~~~~~~~~~~~~~~

A request raised at quarter edge Q0 is sampled at Q1. The four core cycles of
the next quarter cycle are slots 0 to 3, and slot k decides lanes 2k and
2k + 1 together against ``available``, the lower lane first, before any other
accounting step of that cycle. Every answer is held until that quarter cycle
ends at Q2, and ``reserve_done`` and ``reserve_granted`` are driven from the
core edge after Q2 for exactly one quarter cycle. The lane samples ``reserve_done`` at Q3, three quarter edges
after it raised the request, whatever the other lanes do. The request that the
page manager samples while ``reserve_done`` is high is ignored.

The page manager copies every lane's ``reserve_pages`` at each quarter edge
and forms the slot operands and the sum of each lane pair from these copies,
so the lanes' counts reach nothing else in the core clock. The operands of a
slot are loaded in the cycle before it, and a pair sum follows the copies a
cycle later. Slot 0 therefore takes the copies of the quarter edge before
the one that sampled the requests, and so does slot 1 for its pair sum.
These copies equal the lanes' counts, because a lane loads its count a
quarter edge before it raises the request and holds it until the answer. An
assertion checks this for every request sampled.

One accounting step runs in each cycle, in this order: the reservation
decisions of the slot, the oldest end event, a free from egress, a drop free
from the resequencer.

Outcomes when requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in one cycle
     - Outcome
   * - A link write from the writer and a list operation
     - The link write goes first. A list allocation, or an append to a
       non-empty list, waits. An append to an empty list writes no link and
       goes ahead.
   * - A list allocation and a chain free
     - The append goes first and the allocation follows.
   * - A pool allocation and a chain free
     - Both take effect, and ``free_pages`` changes by the chain's pages less
       one.
   * - Several frees
     - One per cycle: the bad frame's end event, then egress, then the
       resequencer's drop. The others see their ready low.
   * - A reservation and a free
     - The reservation is decided first, and the free waits.
   * - Two reservations in one slot
     - The lower lane is decided first, and the higher lane sees what is left.

What these outcomes show at the ports is given in the interface document
(Crochet-RSQ interface, Requests that meet).

Descriptor queue
----------------

The descriptor queue (``rsq_descriptor_queue``) runs on the core clock between
the lane writer's descriptor FIFO and the resequencer's intake. It holds 24
descriptors in registers, each entry on its own gated clock. Both of its sides
move only on core edges that follow half edges, the edges on which the intake
takes a descriptor. An empty queue offers the writer's descriptor straight to
the intake and keeps it only when the intake does not take it, so a frame
without contention meets no extra cycle. A queue that holds descriptors offers
its oldest, and a descriptor from the writer joins it in the same cycle.
Each entry's clock gate opens on a registered room flag and a one-hot copy
of the write pointer. The entry at the write pointer therefore takes the
writer's descriptor in every cycle that could push, also when the writer
offers none or the intake takes it past the queue, and that entry holds
nothing until the push.
``writer_ready`` is a register that rises on that edge for a descriptor that
the queue or the intake took, and the writer pops it on its next edge. The
queue ignores the writer until six core cycles after E0, like the intake,
because in a four-state simulation the writer's outputs are unknown until
E0 + 4.

Resequencer
-----------

The resequencer (``rsq_resequencer``) puts the frames of each DSID back into
sequence order. Each context has a match entry and a 32-slot occupancy bitmap
in flops, four words in the context memory at 4 x context + word, and 16 head
pages in each window memory. Slot s holds the frame whose sequence number is s
modulo 32, in window memory s[0] at address {context, s[4:1]}.

Pointers
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Pointer
     - Meaning
     - Kept in
   * - Walk end W
     - Next sequence number that is taken in order
     - Context word 2 (16 bits), low five bits also in flops
   * - Walk start E
     - Next sequence number to leave, E = W - L
     - Low five bits in flops
   * - Walk length L
     - Frames in order that are held and wait for the release walk, 0 to 32
     - (W - E) modulo 32 from the flops, with a full flag for 32
   * - Change count
     - Sequence change count of the flow
     - Context word 2

The frames E to W - 1 are in order. They stay in their slots, with their bits
set, until the release walk reads them, one per slot. Held frames after W wait
for the gap at W to close. Arrivals are classified against W, not E, so an
in-order arrival during a walk joins the walk and never overtakes it. Context
word 2 in the SRAM holds W in bits 15:0, the count in bit 16, a flush mark in
bit 17 and a restart mark in bit 18. A register read of word 2 shows E and L
instead, computed from W and the flops (see Context words in the interface
document).

Slots and the context lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

The resequencer works in four-cycle slots. The phases 0 to 3 count from reset,
so phase 0 is the cycle that starts at E0 - 1. Each slot has one context operation
(an insert, a seek or the run that follows a seek), one release walk step, one
timer visit and one register access, in fixed phases on the two ports of the
context memory. An operation is chosen in phase 0 and takes seven cycles,
counted from that phase 0:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - Choose the operation and read word 2
   * - 1
     - Read word 3
   * - 2
     - Classify against W and sample L
   * - 3
     - Decide, and select the bitmap row (first cycle of the release check)
   * - 4
     - Find the run and write the walk state back (second cycle), set the bit
       and write the head page of a held frame, push a release or a drop
   * - 5
     - Write word 3
   * - 6
     - Write word 2

The operation of the next slot reads word 2 in its cycle 0, which is cycle 4
of this one, and word 3 in its cycle 1, before those writes. When both
operations are on one context, a bypass hands the new words 2 and 3 from the
older operation to the newer one. The SRAM never sees a read and a write of
one address in one cycle except in this bypassed case. An operation on another
context reads the SRAM.

Word 3 holds the context's four 8-bit counts. The operation builds the new
word in cycle 4 from the word it read, or from the bypassed one, by adding one
to the count of its outcome, and writes it in cycle 5. The first frame of a
fresh context sets the word to one frame accepted and no other event. Frames
accepted wraps. Skips, late drops and duplicate drops stop at 255, because
they count rare faults that software samples slowly, and a wrapped count
would read as a small one. A count that has reached 255 is written back
unchanged, so the bypass passes 255 on as well.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 12 11 12 12 19

   * - Phase
     - Context port 0
     - Context port 1
     - Window port 0
     - Window port 1
     - State view
     - Bitmap row
     - Registers loaded
   * - 0
     - Timer reads word 1
     - Operation reads word 2
     - Head page of a held frame
     -
     - Walk's context
     - Operation's result (bit set)
     - Walk state write-back, bitmap set, context flags, release or drop
       push, walk's start slot
   * - 1
     - Operation writes word 3
     - Operation reads word 3
     -
     -
     - Timer's context
     - Timer's context (held frames)
     - Walk's release push, walk step decision, timer samples the flags
   * - 2
     - Operation writes word 2
     - Register read of word 1
     -
     - Walk reads a head page
     - Operation's context (classify)
     - Walk's context (bit clear)
     - Walk step, match table write decision, timer's skip, progress and
       guard updates
   * - 3
     - Timer writes word 1
     - Register read of words 2 and 3
     -
     -
     - Register port's context
     - Operation's context (slot bit, check select)
     - Decision and its phase 0 strobes, walk pick and its index, match
       table write, timer's next visit

One multiplexer reads the flops of one context in each phase for the user that
the table names, and another reads one bitmap row. Every bitmap row and every
match entry loads from a shared bus under its own clock gate. A read enabled in
one cycle gives data two cycles later through the wrapper's register.

The selects of the state view, the match entry view and the bitmap row are
registers. Each is loaded at the end of a phase with the context that the
next phase names, taken from the value that the context's own register
loads at the same edge, so no multiplexer waits for a decode of the phase.
At the end of phase 3 the decision also loads a one-hot copy of the
operation's context, the search vector with its polarity (see `Release
check`_) and a strobe for each kind of write-back: walk end, walk start,
hold, and the flag updates. Each strobe is high in phase 0 only, so the
write-back of phase 0 starts from registers rather than from a decode of
the result.

Each clock gate enable of a match entry, a bitmap row or a descriptor queue
entry comes from registers through at most two cells, because a gate's clock
arrives a gate delay before its registers' clock. The match entries open on
the register port's one-hot context and the table write decided in phase 2.
The bitmap rows open on the hold strobe with the one-hot context, or on the
walk step with the one-hot pick. The walk step is a register with one copy
for each group of eight entries, so that no net of it spans the table.

Intake
~~~~~~

Descriptors enter a two-entry queue on core edges that follow half edges,
taken from the descriptor queue (see `Descriptor queue`_). The intake loads
its free entry on every core edge on which it can take a descriptor, whether
or not one is offered, and moves its write pointer only when one is taken,
so the writer's valid reaches only its pointers and the take. A matcher
compares the DSID of the oldest unmatched entry with every enabled match entry
in one cycle and encodes the lowest matching context in the next. A write of
the match table during the compare cancels the result, and every queued
descriptor is matched again against the new table. A frame without a sequence
number is released without a match, even when no context holds its DSID.

From the edge that takes a descriptor, ``release_valid`` for a frame released
at once rises 8 or 10 cycles later: 2 for the match, 1 or 3 waiting for phase 0,
and 5 for the operation and the release queue. Descriptors are taken only on
odd core edges after E0, so the wait is never 0 or 2.

Classification
~~~~~~~~~~~~~~

An insert is classified in cycle 3 of its operation by the first row below that
applies, with d = sequence - W and e = W - sequence, both modulo 2^16, and L
sampled in cycle 2:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Condition
     - Action
   * - No sequence number
     - Sequence flag 0
     - Released at once, in arrival order
   * - Unmatched
     - No enabled entry holds the DSID
     - Dropped, ``event_unmatched`` pulses
   * - Context busy
     - Rewrite or drain pending
     - Held back and decided again in a later slot
   * - First frame
     - Context fresh, or restart mark set
     - Released at once. W = sequence + 1, count from the frame, L = 0.
   * - Old count
     - Count differs, late guard active
     - Dropped as late
   * - New count
     - Count differs, no guard
     - Flush
   * - Walk slot collision
     - 0 <= d <= 31 and d + L >= 32
     - Held back until the walk has read the slot
   * - In order, no walk
     - d = 0 and L = 0
     - Released at once, then a release check from W + 1
   * - In order during a walk
     - d = 0 and 1 <= L <= 31
     - Joins the walk (bit set, head page written), release check
   * - Window ahead
     - 1 <= d <= 31, d + L <= 31, slot bit clear
     - Held (bit set, head page written)
   * - Duplicate in the window
     - 0 <= d <= 31, d + L <= 31, slot bit set
     - Dropped as a duplicate
   * - Beyond the window
     - 32 <= d <= 32767
     - Flush
   * - Duplicate in the walk
     - 1 <= e <= L
     - Dropped as a duplicate
   * - Late
     - Every other number behind W
     - Dropped as late

The slot bit reaches the decision late through the bitmap multiplexer, so only
the last choice between a duplicate and a new frame depends on it. Every frame
on that path is therefore taken only when both the release queue (four entries)
and the drop queue (two entries) have room, and is held back otherwise. A
release or a drop also waits for room in its queue. Every dropped frame is
freed through ``drop_free_*`` with the descriptor's head, tail and pages. A
descriptor that is held back stays at the head of the intake queue, so later
descriptors wait behind it. Space in both queues is reserved when an operation
pushes and when the walk reads a head page, so a push never meets a full queue,
which an assertion checks.

Release check
~~~~~~~~~~~~~

The release check runs for a join, for a release at once with a sequence
number, and as the run that follows a seek. It completes in exactly two core
cycles, which the assertion ``release_check_two_cycles`` holds:

#. Cycle 3 (phase 3): select the context's bitmap row, set the bit of slot W in
   the copy (the joining frame, or the frame released at once), and build the
   mask of the slots at or after W. A seek searches for a held slot and every
   other check for a free one. Only a seek operation can decide a seek, so
   the stored row takes its polarity from the operation, together with
   whether it holds a set bit.
#. Cycle 4 (phase 0): find the first clear slot cyclically from W, with two
   32-bit priority encoders, one at or above W and one below it, and write the
   new W and the full flag back. After a release at once, E moves past the
   released frame.

The slots of the unfinished walk (E to W - 1) still have their bits set, so the
cyclic search reaches them only when every other slot is set too, and the new
walk then covers the whole window (L = 32, the full flag). Bits of unread walk
slots are therefore never taken for new frames.

The length sampled in cycle 2 is taken before the walk step of the same phase,
so it can be one more than the length at the decision. That can only hold an
insert back for one more slot, or send an in-order frame through the walk
instead of releasing it at once.

Release walk
~~~~~~~~~~~~

In phase 3 the walk picks a context with L > 0, round robin, from the lengths
after the step of phase 2, and keeps the pick both one-hot and as an index. A
pick made a cycle earlier would see the length from before the step and step an
empty walk. In phase 0 the walk reads that context's E, before that
edge's write-back. The step is decided at the end of phase 1 from the release
credits that phase 2 will hold. In phase 2, when the release queue has room,
the walk reads the head page of slot E from the window memory, clears that bit
and advances E, which clears the full flag. The head page arrives two cycles
later and enters the release queue in phase 1 of the next slot. One frame leaves by the walk in each slot. An operation that
joins the same context in that slot takes E after the walk's step.

Seek, skip and drain
~~~~~~~~~~~~~~~~~~~~

A seek moves W and E to the first held slot after W when L = 0. It takes two
operations in consecutive slots: the seek finds the first set slot cyclically
from W, and the run that follows it is a release check from there. A context
seeks only while its walk is empty. When a seek and an insert both wait, they
take turns, and a run always follows its seek. Seeks serve two purposes:

- The skip of the skew timer moves the expected number to the next held frame
  and releases the run from there. The skip counter counts skips, not the
  numbers skipped. A requested skip is cancelled when an operation moves the
  context's walk end before the skip has run.
- A drain repeats seeks until one finds the context empty, so that held frames
  leave in order. The drain ends in the decision of that seek.

Flush and sequence change
~~~~~~~~~~~~~~~~~~~~~~~~~

A flush holds its frame back, sets the flush mark and starts a drain. When a
seek finds the context empty, the restart mark replaces the flush mark, and the
held-back frame is decided again as a first frame: it is released, W becomes
its number plus one and the count is taken from it. When the count changed,
the late guard starts, and while it is active frames with the other count are
dropped as late. The guard ends at the first aging visit of the skew timer at
which the guard's age has reached the context's timeout, so it lasts between
the timeout and one tick more. A restart without a count change leaves a
running guard as it is, because clearing it would let a delayed frame of the
old count flush the context once more.

The first frame of a fresh context also starts the late guard. Without it, a
delayed frame of the previous count from a slower channel would look like a
count change, flush the context, leave after the newer frame and start a guard
against the new count. The cost is that a real count change within one timeout
of the first frame is dropped as late until the guard ends.

For example, a context expects 100 and holds 102. The frame (count 1, 0)
flushes it: 102 leaves, then 0. (1, 2) is held, (0, 101) is dropped as late,
and (1, 1) is released, after which the walk sends 2. Egress sends 102, 0, 1, 2.

The rules rest on two limits of the traffic: the timeout must be longer than
the skew between the channels of one flow, and a frame of each count must
leave before the next change, because a one-bit count cannot tell apart two
changes that the resequencer saw as one.

Fresh contexts
~~~~~~~~~~~~~~

A context is fresh after reset and after any write of its word 0. A fresh
context ignores its context words, because the SRAM is never taken to be
initialized, and its first frame writes words 2 and 3 whole. Before a write of
word 0 takes effect on a context that is not fresh, the context is drained, and
its descriptors are held back until the write has been made. The write is made
in phase 3 of the first slot after the drain whose operation is on another
context, or is an insert that leaves the context as it is: one without a
sequence number or a match, or one of this context, which is held back as busy.
The run that follows the drain's last seek counts as an operation on the
context, so the write comes two slots after that seek at the earliest. The
held-back descriptor stays at the head of the intake and is decided in a later
slot against the new entry. The write makes the
context fresh, clears its drain, rewrite, skip, progress and guard flags, marks
the ages in word 1 stale (see `Skew timer`_) and keeps the timeout. Reads of words 2 and 3 return 0 while the context
is fresh.

Walk slots and new frames
~~~~~~~~~~~~~~~~~~~~~~~~~

A context expects 0 and holds 1 to 10. Frame 0 is released at once, the check
gives W = 11 and L = 10, and bits 1 to 10 stay set until the walk reads them.
Frame 42 then arrives with d = 31 and d + L = 41, so it is held back instead of
being dropped as a duplicate of the frame in slot 10. It is taken once
d + L <= 31 with d measured from the walk end of that time, here once the walk
has read all ten frames, and it is then held in slot 10.

Register port
~~~~~~~~~~~~~

``register_valid`` is held with the access until ``register_ready`` is high for
one cycle. A read of word 0 is answered in the next phase 3, and a read of
words 1 to 3 at most seven cycles after the edge that accepts it. The port 1
read register holds the word for one cycle only, because the operation's read
in phase 0 can reload it. The word is therefore copied in the cycle in which it
arrives, together with the length and the borrow of the walk start for word 2,
and the answer is formed from the copy in the next cycle. Reads of words 2 and
3 are taken in phase 3, when an operation on that context in the slot before
has written both words and the operation of the current slot has not. A write
of word 1 is merged into the timer's next visit (see `Skew timer`_), at most
two slots later. A write of word 0 waits for the drain of the context, up to
about 70 slots with a full window and no other walk (see `Limits`_), and for a slot whose
operation leaves the context as it is (see `Fresh contexts`_). It is decided at the end of phase 2 and made at the end of phase 3,
because the port's fresh, rewrite and drain flags do not change at the end of
phase 2. An access to a context at or above ``CONTEXTS`` reads 0 and writes
nothing, although the register block already answers it with status 11. How
these accesses meet frames at the ports is given in the interface document
(Requests that meet).

Limits
~~~~~~

A flush or a write of word 0 holds the descriptor stream until its drain ends.
The drain takes one seek and one run for each run of held frames, and one walk
step per frame, so it lasts up to about 64 slots (256 core cycles) with a full
window of single held frames while no other walk is in progress. The walk
serves the walking contexts round robin, one step per slot, so each step of
the drain can wait one slot for every other context whose walk is in
progress. The release path holds every frame that the
pages can hold (see `Release queue`_), so no walk step of a drain waits for
egress, whatever ``egress_tready`` does. Descriptors of other contexts wait behind the drain, two in the
intake, 24 in the descriptor queue and eight in the writer's descriptor FIFO,
and while all are full the writer takes no last word, so the lanes' word FIFOs
would then overflow. Admission keeps the frames between admission and the
resequencer's decision at 32 or fewer (see `Accounting`_), so these places
never fill, however long the drain lasts.

Skew timer
----------

The skew timer (``rsq_skew_timer``, inside the resequencer) counts core cycles
for each 100 us tick (see `Tick length`_). It visits one context per slot, so
a sweep takes ``CONTEXTS`` slots. The first sweep that starts at context 0
after a tick is an aging sweep. A visit is chosen in phase 3, reads word 1 in
phase 0, samples the context's flags in phase 1, updates the flags in phase 2
and writes word 1 in phase 3. A context is waiting when it holds frames and
its walk is empty.

At each visit:

- The wait age is cleared when the context is not waiting, was not waiting at
  the last visit, or has moved its walk end since then. Otherwise an aging
  visit adds one, up to 255.
- A skip is requested when the context is waiting, has not moved since the
  last visit, and either the free pages are below the low-water mark while
  hold under pressure is clear (checked at every visit) or the context was
  waiting at the last visit too and an aging visit finds the wait age at or
  above the timeout. A skip by the timeout therefore comes between the
  timeout and one tick more after the wait began, within one sweep either
  way, because the aging sweep starts at the first sweep after the tick.
- The guard age is cleared at the first visit after a guard starts and counts
  on aging visits while the guard is active. The guard ends when an aging visit
  finds its age at or above the timeout.

A write of word 0 leaves the old flow's ages and flags in word 1, so it marks
them stale (``age_valid``), and the next visit takes both ages and bits 24
and 25 as 0. A guard that the first frame after the write starts before that
visit therefore starts at age 0 as well, and lasts between the timeout and one
tick more, and a wait of the new flow never continues the old one. Reads of
word 1 return 0 in bits 25:8 until that visit has written the word.

The free pages are compared with the mark in a register of the timer, one
cycle after the page manager's count, and hold under pressure (CONTROL bit 31)
masks that register. With the bit set, the free pages skip nothing, and the
lanes' whole-frame admission check alone protects the buffer: a frame whose
pages or release-queue entry cannot be reserved is dropped whole at its
header and counted. The timer keeps visiting every context whatever the bit
does, so every held flow is still skipped within its timeout plus one tick
and one sweep. With the bit clear the block behaves as revision 1.

Until its first visit after reset, a context's word 1 is taken as the default
timeout of 100 ticks (10 ms) with zero ages, and that visit writes it, so the
SRAM's content after power-up is never used. A register write of the timeout
redirects the timer's next visit to that context, without aging, and that
visit writes the new value with the ages it has just read, so no update is
lost.

Tick length
~~~~~~~~~~~

A tick takes 8,577 core cycles (``TICK_CYCLES``), 100 us at 85.77 MHz. At
111.232 MHz the same count would give 77.1 us and end every timeout and guard
23% early, so CONTROL bit 30 (``euro_tick``) selects a tick of 11,123 core
cycles (``TICK_LONG_CYCLES``), 99.998 us at 111.232 MHz.

``tick`` is ``tick_count == 8576`` on a 14-bit count that the core reset
clears, and both lengths use that one compare. When ``tick`` is high with the
bit set and no core reset (``tick_long``), the count loads
``TICK_LONG_START``, 13,838 (16,384 + 8,577 - 11,123), in place of 0. It then
wraps through 16,383 to 0 and reaches 8,576 again 11,123 cycles later. The
load is or'ed onto the count's next state, which is 0 whenever ``tick`` is
high.

A write of CONTROL loads ``euro_tick`` on the same core edge as the low-water
mark and bit 31, the edge that ends the access's result cycle. The restart
reads the register's output in the cycle in which ``tick`` is high, so the
bit in that cycle sets the length of the next tick, and a write that lands
on the edge ending that cycle is too late for the restart on that edge. No
write gives a tick longer than 11,123 cycles. A write that clears the bit
while the count stands above 8,576 lets the count run on to 16,383, wrap and
reach 8,576, at most 16,384 - 13,838 + 8,577 = 11,123 cycles after the last
tick. A write that sets the bit in mid-tick lets the present tick end at
8,577 cycles, and the later ones take 11,123.

Egress
------

Egress (``rsq_egress``) runs on the core clock. It has port 1 of the link
memory and the read ports of the four banks.

Release queue
~~~~~~~~~~~~~

The release queue holds 248 head pages behind a head register, one for every frame that the free pages can hold (``PAGES`` less
``LANES``), so a release never finds it full and no walk step or drain waits
for egress. An assertion checks that no release meets a full array. Each group
of four entries has one clock gate, opened by the write pointer, and the
entries of a group hold their value through the flop's enable. Synthesis keeps
every register of the queue out of its inferred clock gating, because the
queue's branch, about 2.9 mm from the core mux, ends the core tree, and a gate
for each entry behind its group's gate would add a clock cell to its latest
sinks. The head register
loads from a multiplexer on the read pointer. An empty queue passes a release
straight to the walker, which starts it in the cycle in which it is presented.
``release_ready`` is low while the array is full, which the assertion rules
out, and during a core reset.

Walk
~~~~

A read of word w of page p enables bank p[7:6] at {p[5:0], w}, and the data is
in the wrapper's output register two cycles later. The first read of a frame
also reads the head page's link word. A head page holds at least 18 bytes,
five words, so words 0 to 3 are read before that link word is known. While a
page is read, the next page's link word is read, one page ahead, so the walk
moves on to the next page without a gap, and the next frame's word 0 follows a
frame's last word in the next cycle. The chain (head, tail, pages) is freed one
cycle after its last word is read, and the request is held until the page
manager takes it. The walker does not read the next frame's last word while a
free still waits.

Credit and skid
~~~~~~~~~~~~~~~

The stream outputs come from an output register backed by a skid buffer of four
entries. Reads are issued against a credit of four words, the output register
and three skid entries, counted from the registered transfer, so every read in
flight has a place when ``egress_tready`` falls. The fourth skid entry tells a
full skid from an empty one without a count. Every arriving word is written
into the skid, and a word that goes straight to the output register is read
out of the skid in the same cycle.

The raw ``egress_tready`` reaches only the output register, its valid flag,
the ``egress_tvalid`` register, the skid's read pointer and the two registers
that record the transfer. The read pipeline never sees it. The output
register has no clock gate and holds its word through a multiplexer at its D
inputs. Each register that ``egress_tready`` loads has two next values formed
from registers alone, one for each level of ``egress_tready``, which only
selects between them, so ``egress_tready`` meets a flop's setup after one or
two gates and its fan-out tree. The output stage (``u_egress.u_output``: the
output register, the skid, the ready logic and the reset copy) is placed
beside the egress pins (see `Floorplan`_).

Stream
~~~~~~

``egress_tkeep`` is 1111 except on a frame's last word, where it follows the
bytes of the last page modulo 4 (0 gives 1111, 1 gives 0001, 2 gives 0011 and 3
gives 0111). ``egress_tuser`` carries the priority and the DSID from the head
page's link word, which egress reads with word 0. Every stream output is driven by a register
of the output stage, with only the port buffer after it. ``egress_tvalid`` has
a register of its own, which takes the next valid flag and ``rst_core_n``
itself, so it is low from the cycle after the first edge that samples
``rst_core_n`` low, the edge at which ``core_reset`` rises. An assertion checks
that it equals the valid flag masked by the reset copy in every cycle after the
first reset. ``event_frame`` pulses for one cycle after each transfer with
``egress_tlast``.

A release presented to an idle egress in cycle c gives the frame's first word
on the outputs in cycle c + 3, and the word is transferred at the end of that
cycle when ``egress_tready`` is high. With ``egress_tready`` held high, egress
sends one word per cycle, without a gap between pages or frames.

Registers and ring node
-----------------------

The register block (``rsq_registers``, core clock) holds CONTROL, the counters
and the core side of the bridge. The ring node (``rsq_ring_node``, ring clock)
forwards ring frames, takes the frames addressed to it and holds the ring side
of the bridge. The ring frame, the register map and the context words are given
in the interface document (Crochet-RSQ interface, Register ring, Register map,
CONTROL and Context words). The identification register reads 0x52535133
("RSQ3"). CONTROL holds the low-water mark in bits 8:0, the EuroDOCSIS tick in
bit 30 (``euro_tick``) and hold under pressure in bit 31
(``hold_under_pressure``), and bits 29:9 read 0. A core reset sets the mark
to 16 and clears both bits, and a ring reset alone leaves all three. The
earlier revisions' identifications and bits are given under `Revisions`_.

Counters
~~~~~~~~

Lane events are pulses of one quarter cycle, counted on core edges with
``quarter_tick``, so each pulse counts once. Lane counting starts two quarter
ticks after the reset, because the lanes leave their own reset later and their
event outputs are unknown before that. Each lane has a bank of six 16-bit
counters under one clock gate, and the two 32-bit global counters share another.
The unmatched and egress events are pulses of one core cycle.

Ring node
~~~~~~~~~

Byte 1 of a frame decides whether the node takes it (status 00 and hop count
0), so byte 0 waits in a lag register until byte 1 has arrived. A frame that is
passed on follows one byte behind, and the first gap in ``ring_in_valid`` after
byte 1 closes the lag. That is why a frame passes the node in two ring cycles,
one more than a plain register. Every ``ring_out_*`` signal comes from a
register. A frame that the node takes is held whole while the access runs and
is sent on afterwards, and bytes that arrive meanwhile are dropped. After a
ring reset the node sends nothing until it has seen a new byte 0, so no part of
a frame leaves it.

Bridge handshake
~~~~~~~~~~~~~~~~

The bridge is a four-phase handshake on levels:

#. The ring node loads ``bridge_write``, ``bridge_addr`` and
   ``bridge_write_data`` while it takes the frame, and raises
   ``bridge_request`` afterwards, once its synchronized acknowledge is low. It
   holds them stable until the request falls. These registers have no reset,
   so a ring reset leaves them stable under an access that the core still
   runs.
#. The core synchronizes the request. On the edge at which it sees the request
   in its idle state, it copies write, address and data into its own registers
   and no longer looks at the held signals.
#. The core performs the access, loads ``bridge_read_data`` and the status
   (01 done, 11 bad address) and raises ``bridge_acknowledge`` on the same
   edge. For a local register the acknowledge rises on the third edge after the
   copy. A context word goes to the resequencer's register port, whose
   ``register_valid`` rises two edges after the copy, and the acknowledge
   follows its ``register_ready``.
#. The ring node synchronizes the acknowledge, takes the data and status, drops
   the request and sends the answer.
#. The core drops the acknowledge on the first edge at which it sees the
   request low, and it takes a new request only after seeing the request low
   once more.

The core reaches its idle state from reset, from a cancelled access and after
an acknowledge only by seeing the synchronized request low while no ring reset
is seen. The ring node raises a request only after seeing the synchronized
acknowledge low, also right after its own reset, because that synchronizer
resets to 1. Together these rules keep a stale acknowledge from completing a
new request and keep a request that a reset left high from being performed
twice. The core's answer registers have no reset and change only when an access
ends, so an answer stays valid across a core reset that follows it. The status
not-ready (10) is made by the ring node alone.

A reset cut into an access
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Reset and point of the access
     - Outcome
   * - Core reset that the node still sees once it has the whole frame
     - Answered 10 without a request, no access made
   * - Core reset while the request is high, before the core copied it
     - Not performed, answered 10
   * - Core reset after the copy, before the acknowledge
     - Abandoned, because ``register_valid`` falls with the reset and the
       resequencer is reset too, so not performed. Answered 10.
   * - Core reset after the acknowledge rose
     - Performed, and cleared by the reset like all configuration. Answered 01
       when the node sees the acknowledge before the reset, and 10 otherwise.
   * - Any core reset, afterwards
     - The core waits for the request to fall before it takes another, so a
       request left high is never performed after the reset
   * - Ring reset before the core copied the request
     - Not performed, the frame is lost and never answered
   * - Ring reset after the copy
     - Performed whole without an acknowledge, the frame is lost and never
       answered
   * - Ring reset after the acknowledge rose
     - Performed. The core drops the acknowledge, and the answer leaves only if
       the node had sent it before the reset.
   * - First access after a ring reset
     - Answered normally, once the node has seen the acknowledge low

An answer of 10 means that the access was not performed, or was performed and
then cleared by the core reset. An answer of 01 means that it was performed
exactly once, and 11 that it was not performed.

Reset lengths
~~~~~~~~~~~~~

The minimum lengths are set in cycles of each reset's own clock. The table
gives them in nanoseconds for both core clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 12 42

   * - Reset
     - Minimum low time
     - 85.77 MHz
     - 111.232 MHz
     - Reason
   * - ``rst_core_n``
     - 16 core cycles
     - 186.544 ns
     - 143.840 ns
     - The ring node must see the core reset through its synchronizer, or a
       request that the reset cut stays high while the core waits for it to
       fall. The retimed copy of the reset stays high for at least 15 core
       cycles, and the synchronizer needs two ring edges within them. The
       divided domains need less: the copy is high within six core cycles
       of the first edge that samples the pin low, and a quarter edge
       follows within four more.
   * - ``rst_ring_n``
     - 4 ring cycles
     - 160 ns
     - 160 ns
     - The ring node's registers are reset at once. The flag that carries the
       reset into the core stays high until the first ring edge after the
       synchronized release, at least two ring cycles after the pin rises, so
       the core's synchronizer sees it for at least 80 ns even for a shorter
       pulse. Four ring cycles leave margin over that.

The 15 core cycles of the retimed copy are 174.885 ns at 85.77 MHz and
134.850 ns at 111.232 MHz. Any stretch that long holds at least four edges of
the 40 ns ring clock at 85.77 MHz and at least three at 111.232 MHz, so the
16-cycle minimum still gives the ring node's synchronizer one edge more than it
needs at the faster clock. The 80 ns of the ring reset flag are about seven
core cycles at 85.77 MHz and about nine at 111.232 MHz, so the core's
synchronizer samples the flag on several edges at either clock.

In scan shift the ring reset synchronizer and its output are held inactive by
``scan_mode``, so no ring register is reset by the pin.

Crossings between the ring and core domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 26 14 34

   * - Signal
     - From, to
     - Scheme
     - Element
   * - ``bridge_request``
     - Ring node to core
     - Synchronizer
     - ``u_registers.u_request_sync``
   * - ``bridge_write``, ``bridge_addr``, ``bridge_write_data``
     - Ring node's held registers to the core's access copy
     - Qualified
     - Loaded in the idle state when ``u_registers.u_request_sync`` shows the
       request
   * - ``bridge_acknowledge``
     - Core to ring node
     - Synchronizer
     - ``u_ring_node.u_acknowledge_sync``
   * - ``bridge_read_data``, status (``bad_address``)
     - Core's answer registers to the ring node's frame
     - Qualified
     - Loaded in the request state when ``u_ring_node.u_acknowledge_sync``
       shows the acknowledge
   * - ``core_reset_delayed``
     - Core to ring
     - Synchronizer
     - ``u_clock_reset.u_core_reset_sync``
   * - ``ring_reset_flag``
     - Ring to core
     - Synchronizer
     - ``u_clock_reset.u_ring_reset_core_sync``
   * - ``rst_ring_n``
     - Pin to ring
     - Reset
     - ``u_clock_reset.u_ring_reset_sync`` (reset input, data 1), held
       inactive by ``scan_mode``
   * - ``scan_out``
     - Every domain to the scan outputs
     - None needed
     - Carries data only in scan shift, where every register is on
       ``clk_scan``

Each synchronizer is fed directly by a register of the source domain. The
qualified data paths and the synchronizer inputs are bounded by one core period
(``set_max_delay -ignore_clock_latency``, with the hold check dropped).

Floorplan
---------

The die is a rectangle 1.25 times as wide as it is high, sized so that cells
and macros fill 46% of the core less the keep-out. The outline was fixed at
RTL freeze from the synthesized netlist of that RTL, and the flow's settings
give it as numbers (``DIE_AREA`` and ``CORE_AREA``), so a later synthesis
changes the utilization and never the outline.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Quantity
     - Value
   * - Standard cells of the synthesized netlist
     - 455,852 um2
   * - Eight SRAMs
     - 1,926,126 um2
   * - Core needed: (cells + SRAMs) / 0.46 + 400 x 400 um
     - 5,338,213 um2
   * - Margins between die and core (x, y)
     - 10.12 um, 10.88 um
   * - Die height h from (1.25 h - 20.24) (h - 21.76) = core needed
     - 2,085.53 um
   * - Core height, rounded up to 759 rows of 2.72 um
     - 2,064.48 um
   * - Die, with the width 1.25 h rounded up to 0.46 um sites
     - 2,608.20 x 2,086.24 um (5,441,331 um2)
   * - Core
     - 2,587.96 x 2,064.48 um, from (10.12, 10.88)
   * - Utilization at the floorplan: (cells + SRAMs) / (core - keep-out)
     - 45.96%

The floorplan check (``scripts/check_floorplan.tcl``, run by CI on the placed
layout and by ``make floorplan_final`` on the routed one) fails when the die
or the flow's ``DIE_AREA`` differs from 2,608.20 x 2,086.24 um, and it
reports the utilization against 46%.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Place (x, y in um from the south-west corner)
   * - Keep-out for the PLL
     - 0 to 400, 0 to 400, with no cells, no wires on any layer and no grid
   * - ``clk_core``, ``rst_core_n`` and the clock dividers
     - South edge at x 410 to 480
   * - Eight lanes, lane 0 lowest
     - West side above the keep-out, each lane's pins on the west edge beside it
   * - Lane writer
     - Between the lanes and the banks' write-port edges
   * - Data banks 0 to 3
     - One column east of the lanes, orientation alternating R0 and MX so that
       facing edges share a port, with channels of about 70 um holding the
       read and write registers
   * - Core logic
     - East of the banks, south and centre
   * - Link, context and window memories
     - A 2 x 2 group at the south-east, at least 40 um from the die edges,
       window memories in the bottom row mirrored (MX)
   * - Egress and its pins
     - East edge above the memory group
   * - Egress output stage (``u_egress.u_output``)
     - Fenced beside the egress pins, x 2,440 to the core edge, y 965 to
       1,430
   * - Ring node, ring and scan pins
     - North edge

The channels between banks 0 and 1 and between banks 2 and 3, where the
port 1 pins face each other, hold the read registers. Each keeps only
``READ_CHANNEL_ROWS`` rows (3) by each bank edge, and the rows between are
cut, so that the channel is left to the wires that cross the bank column
between the lane writer on the west and the page manager and other core
logic on the east. With every row kept, the placer filled the channels with
page manager logic, and the global route at 111.232 MHz was over capacity
there.

The output stage is fenced for its budgets at 111.232 MHz. Of the 8.990 ns
period, the outside delays of 6.4 ns on the outputs and 5.8 ns on
``egress_tready`` leave 2.59 and 3.19 ns, and the 0.270 ns uncertainty and the
5% late derate on about 3.4 ns of clock (about 0.17 ns) leave about 2.15 and
2.75 ns inside the block. Sign-off also holds every register on a port path
within 0.5 ns of the mean clock arrival, so the output stage's leaves stay
inside that, and hold at ff is checked on these ports. The nets from the two
divider flops to their clock muxes are kept from repair and from the
timing-driven placer, except while the spares and the scan chains are wired,
because the clock tree stage finds each divider flop on its mux input and stops
when a buffer stands between them.

Signals route on met1 to met4. The power grid has met1 rails and met4 and met5
straps, and met5 carries nothing else. The SRAMs' met4 supply pins join met5
straps that cross them. The block is fed at the ends of its met5 straps on the
die edges. Static drop is at most 3% per rail, with each SRAM taken as 3.5 mW.

Spare cells
-----------

Spare cells let a later change of a few dozen gates be made in metal alone,
on met1 to met4 and their vias, with every cell, fill and tap where it
stands. The mix is sized by revision 1, whose cones were built from
inverters, NAND, NOR and AND-OR gates, with XOR for incrementers, NAND3 for
compares and MUX2 for field selects. Each group holds one of each of the
cells below, two of the inverters, NAND2 and NOR2, and one tie cell.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Cell
     - Per group
     - Use
   * - ``inv_2``
     - 2
     - Inversion, polarity fixes
   * - ``buf_2``
     - 1
     - Buffering a new load
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - General logic, incrementer carries
   * - ``nand3_1``, ``and2_1``
     - 1 each
     - Compares and enables
   * - ``xor2_1``
     - 1
     - Incrementer and compare bits
   * - ``a21oi_1``, ``o21ai_1``, ``a22oi_1``
     - 1 each
     - Hold and select terms
   * - ``mux2_1``
     - 1
     - Field selects
   * - ``conb_1``
     - 1
     - Ties every gate input of the group low (LO), and keeps HI for a
       change

Reach
~~~~~

A change reaches the logic of a register from a spare over a new route, and
the spare's output must drive that route and one input pin within its load
limit at ss (``ss_100C_1v60``). The weakest output of the group is that of
``a21oi_1``, and the heaviest input that of ``inv_2``. On the nets that
Release 1.4's change routed, sign-off's extraction gave 0.20 to 0.21 fF/um,
against 0.18 fF/um in the flow's estimate before routing, so the reach is
taken at 0.21 fF/um.

.. list-table::
   :header-rows: 1
   :widths: 66 34

   * - Quantity
     - Value
   * - Load limit of ``a21oi_1`` (Y)
     - 44.87 fF
   * - Input of ``inv_2`` (A)
     - 4.46 fF
   * - Routed wire
     - 0.21 fF/um
   * - Group reach: (44.87 - 4.46) / 0.21 = 192 um, rounded down
     - 190 um
   * - Load limit of ``sdfxtp_1`` (Q)
     - 102.55 fF
   * - Next scan data pin (SCD) on the same output
     - 1.76 fF
   * - Spare flop reach: (102.55 - 4.46 - 1.76) / 0.21 = 459 um, rounded down
     - 450 um

A tapped driver weaker than the spare gate, such as ``nor2_1`` (50.4 fF) or
a synthesized ``a2111oi_1`` (15.6 fF), must not drive the new route itself.
Take the signal through the group's ``buf_2`` (198.7 fF, over 900 um) or at
a register's Q instead. A spare flop's D is fed the same way, so its Q sets
the flop's reach. Its Q alone would carry about 490 um of bare route.

Every standard-cell register and clock gate must lie within the group reach
of a spare group and within the flop reach of a spare flop on its own clock
domain (core, half, quarter or ring, which all have registers). A distance
is the Manhattan gap between the outline of the register's cell and that of
the nearest spare cell. Every pin lies inside its cell and a route runs in x
and y alone, so no route between the two is shorter. A register farther
than the reach therefore cannot be reached within the load limit, and one
within it can, on a route without detour. Registers in the classes below
stand where no group fits, and are excused from the group reach but never
from the flop reach.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Class
     - Where
     - Reason
   * - ``bank_channel``
     - Inside the outline of the data bank column, in the channels between
       the banks (about 73 um)
     - A group needs 8.2 um of rows and 40 um of clearance from each bank,
       88 um in all
   * - ``memory_channel``
     - Inside the outline of the memory group, in the channels between the
       link, context and window memories (59 to 85 um)
     - As for the bank channels
   * - ``memory_edge``
     - Between a window memory and the south or east die edge (44 and 40 um)
     - No group stands within 40 um of the memory, so the SRAM clock gates
       at its pins there are about 1 mm from the nearest group

Placement
~~~~~~~~~

``flow/spares.tcl`` makes the spares right after the first global placement.
The groups stand on a diamond lattice, 160 um apart in x and y on alternate
columns, so that diamonds of 160 um around them tile the core. A lattice
point in a forbidden area moves up to 40 um to a free place or is dropped,
and so is a point with no register within 190 um. Groups are then added
where registers are left out of 160 um, each at the free place on a 10 um
grid that covers the most of them. No group stands within 40 um of an SRAM or
of the keep-out, on the write channels, which have no rows, or across the
edge of a fence. A group takes two or three rows of about 24 um.

Spare gates are fixed in place and kept from optimization, as are their tie
nets. Every gate output, and the tie's HI output, is alone on a net of its
own with an mcon on its li1 pin and a met1 stub of 0.17 um along the pin, so
that a change reaches it from met1 without a new contact. The stubs stand as
met1 obstructions of their own shape while the layout is routed, so that no
other wire comes within spacing of them, and become wiring in the clock
balance stage.

Spare flip-flops are scan flip-flops (``sdfxtp_1``) on their domain's clock,
made with the gates, before the chains are stitched, so that every one sits
in a chain. Each domain's spare flops cover its registers within 250 um. The registers
farthest from the domain's middle are taken first, and each flop stands at
the middle of up to eight registers of its domain within 100 um, so that it
joins a leaf that the tree already reaches and adds no length to a trunk.
The pocket between the keep-out and the bank column, where the clock and
reset unit keeps core, half and quarter registers by the clock pins, gets one
flop of each of those domains first. A domain with fewer flops than Release
1.2 had (core 12, half 4, quarter 8, ring 4) gets more at its fullest places,
half a reach from the others. Each flop's D pin is tied to the nearest
group's LO net. The flops are fixed in place, since that net would otherwise
pull a flop towards its group in the next placement, by up to 1 mm at the
window memories. They are not kept from optimization, because the tree
builder stops on a flop that it may not touch.

Placement aims inside the reach because registers still move after the
spares are made. Most move less than 30 um, but the page manager's lane
registers (``reserve_done``, ``reserve_granted``, ``answered``) move up to
220 um towards their lanes. A register that the first placement leaves
inside a fence of which it is no member is counted both there and beyond
the fence's nearest edge, where the next placement mostly puts it.

Once the incremental placement has run, ``flow/spare_topup.tcl`` measures
again where the registers stand. It adds a group, as above, where a register
lies more than 170 um from every group, and a flop of the domain where one
lies more than 400 um from every spare flop of its domain, centre to centre.
A new flop joins the chain of the nearest scan flop of its domain, right
after it, and the chain list follows, so every spare flop still sits in a
chain. Only the legalizers move registers after this, by a few um.

.. list-table::
   :header-rows: 1
   :widths: 66 34

   * - Quantity
     - Value
   * - Groups (38 on the lattice, 30 added)
     - 68
   * - Spare gates and ties
     - 1,020
   * - Spare flip-flops (core, half, quarter, ring)
     - 51 (30, 7, 10, 4)
   * - Spare cells against the 39,565 synthesized cells
     - 1,071, 2.7%
   * - Registers and clock gates of the placed layout in reach
     - 13,998 of 14,400
   * - In a class: ``bank_channel``, ``memory_channel``, ``memory_edge``
     - 402: 349, 52, 1
   * - Farthest register outside the classes from a group
     - 163 um
   * - Farthest register from a spare flop of its domain
     - 337 um

The figures are those of the Release 1.5 netlist at detailed placement
(``make detail`` at the commit that placed the spares by reach). The
placement stage took 27 s, of which the spares took 0.3 s, and global
placement ended at an overflow of 0.099 with detailed placement at 48.2%
utilization.

Reach check
~~~~~~~~~~~

``make spare_reach``, one of the own checks of ``make signoff``, reads the
routed DEF (``SPARE_REACH_DEF``) and measures both distances for every
register and clock gate. It finds each one's domain by tracing the clock pin
back through clock buffers, inverters, delay cells and clock gates to the
domain's clock mux (``u_clock_reset.u_core_mux`` and its kind). It lists every
register out of reach with its class in
``build/own/spare_reach/out_of_reach.txt``, and fails on one in no class, on
a clock pin that reaches no mux, on a layout that it cannot read or that
holds no register, and on a class whose macros face each other across more
than 88 um. ``doc/spare_reach_classes.txt`` lists the classes.
``make test-spare-reach`` runs its failing cases. On Release 1.4's routed
layout the check fails with 2,203 registers out of reach.

To use a spare, you disconnect its inputs from the group's LO net, connect
them and its output net to the logic of the change, route only the touched
nets with every other net held, and sign the layout off with the base layers
frozen, as the README describes under Metal-only changes. A spare flop's D and Q are rewired the
same way, and its scan connection stays. ``doc/spare_cells.txt`` lists every
spare cell with its clock and place. It is written from the routed layout by
``make spare_list_write``, and ``make spare_list``, one of the own checks of
``make signoff``, fails when the two differ.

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
     - Revision 1 (identification 0x52535131, and skips, late drops and
       duplicate drops of context word 3 stop at 255), made as a functional
       ECO on the layers of Release 1.0
   * - 1.2
     - 79bf83f
     - Revision 1 in the RTL, reference model and testbench. The layout is
       rebuilt from synthesis with the same outline, pins and floorplan, and
       spare cells are added so that a later change can be made in metal
       alone.
   * - 1.3
     - cbb8fb0
     - Revision 1, with the SRAM port clocks gated by their chip selects
   * - 1.4
     - ef8b376
     - Revision 2 (identification 0x52535132, and hold under pressure in
       CONTROL bit 31), made in metal alone on the layers of Release 1.3
   * - 1.5
     - 3d42ead
     - Revision 2 in the RTL, reference model and testbench. The layout is
       rebuilt from synthesis with Release 1.1's outline, pins and pin order,
       the core reset also clears ``half_tick`` and ``quarter_tick``, and the
       spare cells are placed by reach.
   * - 1.6
     - 884539b
     - Revision 3 (identification 0x52535133, and the EuroDOCSIS tick in
       CONTROL bit 30), made in metal alone on the layers of Release 1.5
   * - 1.7
     -
     - Revision 3 in the RTL, reference model and testbench. The layout is
       rebuilt from synthesis with Release 1.1's outline, pins and pin order,
       and timed at both core clocks, 85.77 MHz and 111.232 MHz.

This document gives revision 3, which Release 1.7 carries in its RTL, reference
model, testbench and case files and builds in every layer. Figures of this
document that name Release 1.5 are of revision 2 and of that release's layout.
Release 1.6 made revision 3 in metal on Release 1.5's routed layout (see
`Release 1.6's metal-only change`_). Revision 2 reads 0x52535132 and has no
EuroDOCSIS tick, so its tick always takes 8,577 core cycles. Releases 1.1 to
1.3 carry revision 1, which reads 0x52535131 and has no hold under pressure, so
that free pages below the low-water mark always skip held flows. Release 1.4
made revision 2 in metal on Release 1.3's layout (see `Release 1.4's metal-only
change`_), and its layout is rebuilt from that release's own commit.

Release 1.1's ECO
~~~~~~~~~~~~~~~~~

Release 1.1 kept the RTL and the routed layout of Release 1.0 and applied
revision 1 as patches to a copy of the sources. The fan-in cones of the
changed registers were taken from the copy's synthesis and added to the routed
database, the old cones were swept, and only the changed nets were routed
again, with every other cell and net held as it was. The ECO was bounded at
125 cells added, 97 removed and 276 nets rerouted, and its stage is kept in
that release's commit alone.

Release 1.4's metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 kept Release 1.3's RTL, scripts and routed layout, and wired
revision 2 through eleven spare cells, one spare flop among them, in met1 to
met4 and their vias. The change was a gate list applied to a copy of Release
1.3's routed DEF. Every cell, fill, tap and decap stayed where it was, and
li1, mcon, via4 and met5 stayed as drawn, which its sign-off checked with the
base layers frozen against Release 1.3's routed DEF. The patched sources,
the gate list, the ECO stage and its sign-off configuration are kept in that
release's commit alone.

Release 1.6's metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 kept Release 1.5's RTL, scripts and testbench, and made revision 3
in metal alone on Release 1.5's routed layout, through 28 of its spare cells
(two core spare flops and 26 gates). Because the gate list could move register
pins only, the change kept the tick compare and its readers and or'ed the
restart into the D pins of the seven count bits set in 13,838, which is the
form that `Tick length`_ describes. It was signed off at 85.77 MHz alone, and
its timing at 111.232 MHz was measured on that layout (EuroDOCSIS grade timing
study). The patched sources, the gate list, the ECO stage and its sign-off
configuration are kept in that release's commit (884539b) alone.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change in metal alone starts from the routed layout of the release
that it changes and uses only that layout's spare cells (see `Spare
cells`_). Only met1 to met4 and via to via3 may change, so a mask shop cuts
those layers again and nothing else.

You write the change as a gate list: each spare that it uses with the net on
each of its pins, and each register pin that moves with the net it leaves
and the net it joins. The list names existing nets only through register
pins, because register names survive synthesis and gate and net names do
not. A net is the D pin of a named register, the Q output of one, the enable
of the clock gate behind a register's clock pin, or the one net in a
register's D cone that computes a stated function of register outputs.
``scripts/eco_gates.py`` applies the list to a copy of the routed DEF. It
computes every net's function from the Liberty and checks each query against
it over every pattern of the cone's support, not over random patterns alone,
because a compare that is true in one state of 16,384 reads as a constant 0
on 256 random patterns. It refuses a cell that is not in
``doc/spare_cells.txt``, a spare used twice and a spare whose output already
drives a load.

Every changed register must keep the RTL's next-state function in every
state, including states that the block never reaches, because sign-off's
equivalence starts from matching register states. Each new term therefore
sits where the RTL's priority puts it.

The touched nets are routed with every other net held
(``flow/held_route.tcl``). The antenna rule is checked with the pins joined
again, and a violation is mended with a met4 bridge beside the gate, never
with a diode or a cell. ``scripts/def_splice.py`` then copies the new wiring
into the edited DEF. Each changed net must stay within its driver's Liberty
load and slew limits at ss on sign-off's extraction. Take hold decisions
from a timing view of the changed layout on that extraction
(``scripts/layout_timing.tcl``), which gives sign-off's figures. The layout
is signed off with the base layers frozen against the start DEF and with no
cell added, removed, resized or moved.

The make targets are in ``scripts/metal_change.mk``. Each takes the gate
list in ``METAL_GATES`` and works in ``build/metal/NAME``, where NAME is the
list's file name, and the build's own ``final.def`` is only read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make metal-edit``
     - Applies the gate list to a copy of the routed DEF and lists the
       changed nets and the spares used
   * - ``make metal-estimate``
     - Gives each changed net's length and load and the slack before routing
   * - ``make metal-layout``
     - Routes the changed nets with every other net held, splices the
       wiring and finishes the layout. It fails on any router violation of
       a changed net
   * - ``make metal-gds``, ``metal-picture``
     - Streams the changed layout, and draws it with the used spares ringed
   * - ``make metal-signoff``
     - Runs sign-off's frozen, electrical and slack checks with a
       configuration written from ``metal/signoff.toml.in``
   * - ``make metal-nets``
     - Gives each changed net's length, load and slew before and after on
       sign-off's extraction at ss, and fails over its driver's limits
   * - ``make test-metal-gates``
     - Applies the gate list as given, and shows the script refusing a
       register named as a spare and a spare used twice

Verification
------------

Testbench
~~~~~~~~~

The self-checking testbench (``tb/crochet_rsq_tb.sv`` with ``tb/rsq_bench_pkg.sv``)
drives the block at its pins only and checks every word, ``egress_tkeep``,
``egress_tlast`` and ``egress_tuser`` against the frames it sent, the order
within each DSID, the counters, and that no page leaks (248 free pages and no
frame in flight when idle). Its ring monitor fails on any ``ring_out`` byte
that belongs to no eight-byte frame, such as a frame cut short by a new start
or a byte during a ring reset. Every run starts with both resets at their
minimum length, together. The testbench changes each input on the falling
edge of its clock and holds ``clk_core`` high for 1 ns of each period, so that
the inputs and the SRAM models' outputs, which change 1 ns after the rising
edge, share the clock's time steps. The case runner stops ``clk_ring`` while
it only waits. You choose a run with ``+test=NAME`` and a seed with
``+seed=N``, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it does
   * - ``workload``
     - Eight lanes at line rate for 6,000 quarter cycles with PDUs of 64 to
       512 bytes, six flows reordered across lanes, copies and late frames.
       Then a backlog of 24 frames of 256 bytes is stored with
       ``egress_tready`` low and drained while all lanes send frames of 64 to
       96 bytes without sequence numbers at line rate. Every frame of the
       line-rate phase must be carried as the rules require.
   * - ``latency``
     - In-order frames of 18 to 1,522 bytes, one at a time on every lane, and a
       frame without a sequence number on every lane, with ``egress_tready``
       high. None may take more than 24 cycles. Then, for each lane, a frame
       on that lane alone and a frame on every lane at once, which must leave
       in lane order from the next lane on.
   * - ``backpressure``
     - Random ``egress_tready``, low in 30% and then 50% of the cycles in
       stalls of 1 to 13 cycles, then in single-cycle drops only, with idle
       quarter cycles inside lane frames. Then 40 frames with
       ``egress_tready`` low, of which the 32 whose headers end first take the
       release-queue entries and leave, and the other eight are dropped and
       counted.
   * - ``jumbo``
     - Three rounds of eight aligned 1,518-byte PDUs, with a timeout of one
       tick. Admission drops must be whole and counted, and no page may leak.
       A flow that loses a frame between two delivered ones has a hole, which
       the timeout must skip: the frames must have drained within two ticks
       and 6,000 cycles of the last one, and each flow's skip count must equal
       its holes.
   * - ``resets``
     - Each reset alone in mid-traffic, a core reset inside an egress frame
       held by ``egress_tready``, a ring access during a long core reset, both
       resets together, a ring reset and a core reset in each cycle of a
       bridge transfer, and a core reset in each cycle of a frame's way from
       the lane into the core. After each core reset a clean frame starts on
       every lane at E0 + 16. An access follows each reset in its first
       allowed cycle and must be answered 01. After a core reset its last byte
       is taken on the second ring edge after E0 + 5, or as soon as the ring is
       free when the access that the reset cut is still on it. After a ring
       reset it starts on the third ring edge after the release.
   * - ``ordering``
     - Directed cases from ``tests/cases/ordering.txt``
   * - ``registers``
     - Directed cases from ``tests/cases/registers.txt``, then the
       read-back of CONTROL bit 31 and its resets. Last, ``scan_mode`` goes
       high with ``scan_en`` low and ``clk_scan`` at 50 ns. A frame for
       another node must then leave two scan clock cycles after it arrived,
       and a read of the identification must be answered 01.
   * - ``timeouts``
     - Directed cases from ``tests/cases/timeouts.txt``, then the skips
       below the low-water mark and the held flows that fill the buffer
   * - ``rewrite_wait``
     - A ring reset that cuts a context rewrite while the context drains its
       held frames, then a read of the identification, which must get its own
       answer. Then three sweeps of a write of context word 0 against a frame
       of the same context: the in-order frame with byte 0 of the write from
       120 core cycles before the frame's last byte to 16 after it (every cycle
       from 64 to 16 before it, every fourth one outside), the missing frame of
       a context that holds 15 single frames 132 to 288 cycles after a write
       that disables the context (16 spacings), and a write 0 to 228 cycles
       after a frame that flushes those 15 frames (26 spacings). Each write
       must be answered 01 within the drain of 70 slots, two slots for the
       table write and the access itself. The frame must leave egress or be
       counted as unmatched, exactly once, the held frames must leave in order,
       and a frame without a sequence number and a frame of another context
       must leave egress after each spacing. A write that is not answered fails
       its spacing, and a core reset clears the block for the next one.
       Last, a core reset lets the bench follow the timer's visits, and the
       late guard is checked with a timeout of three ticks. A first frame's
       guard must drop a frame of the other count 400 cycles before the
       timeout ends, and it must have ended a tick and three sweeps after the
       timeout. Five writes of word 0 then come while the old flow's guard
       stands at age 3, just before a visit of the context, with the new
       flow's first frame 64 to 92 core cycles after byte 0 of the write and
       so before the next visit. Word 1 must read no age after the write and
       the new guard at age 0 a sweep later, frames of the old count 1.5
       ticks after the first frame and 400 cycles before the timeout must be
       dropped as late, the flow's own frames must leave egress, and the
       guard must end as above.
   * - ``flush_line_rate``
     - A context that holds 16 single frames in every other slot of its window
       is flushed by a frame beyond the window, and then one that holds 31
       frames by a change of the sequence change count. Each flush comes while
       every lane sends 18-byte PDUs at line rate for 720 quarter cycles, about
       ten times the drain. Every frame must leave egress unchanged and in the
       order of the rules, or be counted as an admission drop on its lane or as
       a late drop of the context, and no page may leak. Last, one frame starts
       on each lane within five quarter cycles, so that the held head-page link
       writes of the seven short ones fall in the turns of word 7 of lane 0's
       head page, and each frame must leave egress unchanged. A writer that
       moves its pointer past a refused lane leaves that word waiting 27 half
       cycles, and its word FIFO entry is written again.
   * - ``counter_limits``
     - Three contexts each take one of the counts that stop (skips, late
       drops, duplicate drops) through 254 and 255 and stay at 255, while
       their other counts go on. The first then takes all three to 255 while
       its frames accepted wraps from 255 to 0. Word 3 and the next sequence
       number are read at each step. Skips come from a low-water mark above
       the free pages.
   * - ``held_admission``
     - A flow with a timeout of three ticks holds frames 1001 to 1024, and
       eight frames without a sequence number wait behind a stalled egress.
       STATUS must then read 208 free pages and 8 release-queue entries in
       use. Frame 1000 must be admitted, and it must leave first, followed
       by 1001 to 1024, with no admission drop and no skip. This runs with
       CONTROL at 0x00000010 and at 0x80000010. Then four flows release 52
       held frames at once into a stalled egress, which lets one frame go at
       a time. A frame sent while 32 or more entries are in use must be
       dropped at admission, and one sent below 32 must be admitted. Every
       frame must leave once and in order, and the entries must return to 0.
       Then a context holds 15 single frames while 32 frames without a
       sequence number fill the admission count behind a stalled egress
       (STATUS reads 0x002000C9). A write of word 0 that disables the
       context, and then one that changes its DSID, must each be answered
       with ``egress_tready`` still low, within the drain of 70 slots, two
       slots for the table write and the ring transfer. From byte 0 of the
       write that is 349 core cycles at 85.77 MHz and 362 at 111.232 MHz.
       When egress moves again after 6,000 cycles, the drained frames must
       leave in order with the DSID they were admitted with. Last, five flows
       release 155 frames at once into a stalled egress, and STATUS bits
       23:16 must read 155.

The runs print these figures:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Definition
   * - ``FIGURE ingress_bytes_per_kcycle``
     - Lane bytes carried as the rules require, all lanes together, per 1000
       core cycles over the line-rate phase of ``workload``, counted in whole
       quarter cycles. Line rate is 2000 (two bytes per core cycle).
   * - ``FIGURE egress_words_per_kcycle``
     - Words per 1000 cycles over the first 64 frames that leave ``workload``'s
       backlog drain with ``egress_tready`` high, one word per cycle being
       1000. The bench divides the words by the words plus the idle cycles in
       which some frame that later left egress had ended at the lanes at least
       24 cycles before and had not started. The stored part of the backlog
       is limited by the 248 pages and the 39 places of the release path (24
       frames in this run), and the window also holds frames that arrive at
       line rate during the drain.
   * - ``FIGURE max_latency_cycles``
     - The largest, over the in-order frames of ``latency`` that met no
       contention, of the core cycles from the edge that samples the last byte
       at the lane pins to the edge that transfers the first egress word.
       ``workload`` does not print it.

Revision 2 cases
~~~~~~~~~~~~~~~~

The testbench expects the identification 0x52535132, and three cases at the
end of two of the runs above check hold under pressure, so that sign-off
still has twelve runs. Each case failed on Release 1.3's RTL when Release
1.4's copy of the sources was tested:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Case
     - Run
     - What it checks
   * - CONTROL read-back
     - ``registers``
     - Writes of 0xFFFFFEAB and 0x7FFFFE55 to CONTROL read back as
       0x800000AB and 0x00000055. Then 0x800000CD is written, and the first
       access after a ring reset must read it unchanged, and a core reset
       must leave 0x00000010.
   * - Skips below the mark
     - ``timeouts``
     - Contexts 20 and 21 with a timeout of two ticks and a mark of 240. With
       bit 31 clear, context 20 holds a frame of two pages (246 free pages)
       and must stay held for three sweeps. Context 21 then holds a frame of
       16 pages (230 free pages), and both must leave egress within 600
       cycles of that frame's last byte. With bit 31 set, both hold one more
       such frame and must stay held for 2,000 cycles. Both must then leave
       egress within 600 cycles of the write that clears the bit. Word 3 of
       each reads two skips.
   * - Held flows fill the buffer
     - ``timeouts``
     - Bit 31 set and a mark of 256, above every free page count. Contexts 30
       to 37, one on each lane, have a timeout of one tick on lanes 0 to 3
       and two ticks on lanes 4 to 7. Behind a missing number each holds
       frames of 256, 256, 256 and 224 bytes, which take all 248 free
       pages and no release-queue entry. The missing frame that
       follows on each lane must then be dropped at admission. The first
       held frame of each flow must leave egress between its timeout less
       one sweep and its timeout plus one tick, one sweep and 2,008 cycles
       after its last byte. The 2,008 cycles are the latency bound of 24
       cycles and the words of all 32 held frames, which may leave egress
       first. Each lane counts four good frames and one admission drop,
       word 3 of each context reads one skip and five frames accepted, and
       the free pages return to 248.

``tests/cases/timeouts.txt`` also holds ``pressure_hold``, which the model
writes. A context with a timeout of two ticks holds a frame of 16 pages with
CONTROL at 0x800000F0, and nothing leaves egress until CONTROL is written
0x000000F0. ``registers.txt`` reads 0x800000AA after its write of 0xFFFFFEAA.

In Release 1.4's copy the three cases added 0.09 billion instructions to
``registers`` and 6.31 billion to ``timeouts``, about 0.50 ms of simulated
time. With them the twelve runs executed 108.3 billion instructions, against
101.9 billion for Release 1.3, and took 25.4 s of processor time in sign-off
at a load of 10 to 16, against the 40 s that sign-off allows. Release 1.3's
testbench took 22.4 s at a similar load. On Release 1.5, whose ``registers`` run also
holds ``reset_in_traffic``, the twelve runs execute 112.85 billion
instructions (cachegrind on sign-off's bench binary, seed 1), of which
``registers`` takes 16.34 billion.

Five mutants of the RTL change nothing that a port can show, so no run can
catch them:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why no port sees it
   * - ``inputs_open`` of the resequencer intake at ``settle_count`` 7 in
       place of 6
     - After a core reset the intake starts to take descriptors one core
       cycle later, still within eight core cycles of E0. The first descriptor
       can only come from a frame whose first byte was taken at E0 + 16 or
       later, so the queue in front of the intake is empty until long after
       that cycle.
   * - ``holds_head`` of lane 4 stuck at 0 where the lane writer decides
       whether a word writes its own page's link (``select_own_link``)
     - Word 7 of lane 4's head page, when its info entry is not yet visible,
       also writes that page's link, with the same next page, 32 bytes and
       priority 0. The held head-page link write rewrites the word with the
       frame's priority before the lane's last word is taken, so before any
       release, and egress reads only the second value.
   * - Bit 1 of ``window_port1_enable`` set while ``walk_step`` is low
     - Window memory 1 is read on its read port in every cycle without a walk
       step, at the walk's current address. ``walk_slot`` changes at the end
       of phase 0 and ``walk_index`` at the end of phase 3, and head pages are
       written only at the end of phase 0, so the extra read at the end of
       phase 3 returns exactly the head page that the walk step read at the
       end of phase 2. The release entry takes the read data at the end of
       phase 1, before the next extra read reaches the read register.
   * - ``result_head`` loaded in phases 0 to 2 in place of phase 3
     - ``result_head`` is used only in phase 0, and then holds the intake's
       oldest entry as it was in phase 2 in place of phase 3. The context lane
       inserts only an entry that was resolved in phase 0, and the intake
       pops and overwrites that entry only at the end of phase 3, so its head
       page is the same in both phases.
   * - A window memory's ``port1_read_pending`` held high, so that its read
       data register loads in every cycle
     - The port's clock is gated by its chip select, so ``dout1`` changes
       only in the cycle after a read and holds its value in between. The
       register then takes the same word in every later cycle, and in the
       cycle of a new read it holds the old word for one cycle only, before
       the reader samples it.

Reference model and directed cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Python reference model (``model/rsq_model.py``) follows the block at the
level of whole frames: what leaves egress and in which order for each DSID,
what is dropped and why, and what the counters and the status register read
afterwards. It has no notion of cycles. Time advances in timer ticks, and
frames that the lanes deliver together have no order across lanes.
``model/make_cases.py`` uses it to write the case files in ``tests/cases/``,
and ``python3 model/make_cases.py --check`` reports a file that differs from
the model. ``python3 model/rsq_model.py FILE`` derives the expectations of a
case file again from its stimulus.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Cases
   * - ``ordering.txt``
     - ``walk_insert``, ``fresh_guard``, ``context_rewrite``,
       ``unread_slot``, ``held_priority``, ``duplicates``, ``window_flush``,
       ``unsequenced``, ``timeout_before_enable``, ``every_slot``
   * - ``registers.txt``
     - ``reset_values``, ``bad_addresses``, ``writable``, ``hop_count``,
       ``lane_counters``, ``reset_in_traffic``
   * - ``timeouts.txt``
     - ``count_change``, ``guard_ticks``, ``timeout_skips``,
       ``page_pressure``, ``pressure_hold``

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the resequencing rules for page ownership, data, order
within each flow and freedom from deadlock, and ``make model`` runs both.
``model/rsq_frames.m`` follows frames and the messages between the units for
two flows, and ``model/rsq_slots.m`` follows the slot pipeline cycle by cycle
with its tables, the bypass and the release walk. Both use a window of two
slots and sequence numbers modulo 8, because a window of four slots ran past
five minutes. ``make model-faults`` turns off each protocol rule in turn and
expects a counterexample. The release queue of ``rsq_frames.m`` holds a frame
on every page beyond the lanes' prefetches, as egress's does, so no walk step,
drain or insert release waits for egress, and a release that finds the queue
full is an error. With its rule ``SIZE_QUEUE_BY_PAGES`` off the queue has one
place for each admission entry, and a release finds it full. ``rsq_slots.m``
follows the walk timing of the RTL: it picks at the end of phase 3 from the
lengths after the phase 2 step, reads the start slot at the end of phase 0
before that edge's write-back, and steps in phase 2. With its rule
``PICK_AFTER_STEP`` off it picks at the end of phase 2, and the walk reads an
empty slot. The notes give the results of the last run with every rule on and
with each rule off (Resequencing protocol models, Last results), and what the
models leave out (What the models leave out). Three of the rules above came
from them: the late guard at a fresh context's first frame, a running guard
kept across a restart without a count change, and the end of a drain in the
decision of the seek that finds the context empty.

Assertions
~~~~~~~~~~

The RTL holds these design rules with assertions, which the simulators check
and synthesis ignores:

- ``release_check_two_cycles``: the release check selects the bitmap in phase 3
  and writes the walk end of the same context in the next cycle.
- No launch toward a slower domain on a divided edge: the descriptor queue's
  ``writer_ready`` never changes on a half edge (``ready_between_half_edges``),
  and the resequencer takes a descriptor only between half edges
  (``take_between_half_edges``), and the page
  manager's reservation answers never change on a quarter edge and its refills
  never on a half edge.
- The bitmaps set only a clear slot and clear only a set one, one row at a
  time, and the walk reads only a context that is walking.
- No queue or FIFO is pushed when full: the lane FIFOs, the page manager's end
  events, the resequencer's release and drop queues, and egress's credit.
- The page manager's accounting holds (``available`` never above
  ``free_pages``, the list empty exactly when every page outside the pool is
  taken), a refill comes only for a taken prefetch, and no header is accepted
  while a reservation is open.
- Each register that stands in for a decode equals the expression that it
  replaces: the selects and strobes of the resequencer
  (``selects_follow_phase``, ``strobes_decoded``), its table write
  (``table_write_decided_early``), the walk's index
  (``walk_index_encodes_pick``), the descriptor queue's gate terms
  (``entry_gate_registers``) and the walk length with its borrows looked
  ahead (``length_difference``).
- Every copy holds the value that it stands for when it is read: the page
  manager's page count of each lane whose request is sampled, the lane
  writer's oldest descriptor whenever one is offered, and ``egress_tvalid``,
  which equals the valid flag masked by the reset copy.

Results
~~~~~~~

The testbench runs below were made with Verilator, seed 1, at the core period
of 11.659 ns, on the RTL of commit 19588e9 and the testbench of commit
b44ba6a. ``make model`` was run on commit a39e29d, whose models are those of
2c66eab.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Result
     - Figure
   * - ``workload``
     - pass
     - ingress 2000.0, egress 1000.0 (2,351 words in 2,351 cycles over 64
       frames, no idle cycle)
   * - ``latency``
     - pass
     - 20 cycles, the largest over 84 frames
   * - ``backpressure``
     - pass
     -
   * - ``jumbo``
     - pass
     -
   * - ``resets``
     - pass
     -
   * - ``ordering``
     - pass
     -
   * - ``registers``
     - pass
     -
   * - ``timeouts``
     - pass
     -
   * - ``ring_reset_rewrite``
     - pass
     -
   * - ``flush_line_rate``
     - pass
     -
   * - ``scan_ring``
     - pass
     - a frame for another node left after two scan clock cycles
   * - ``make model``
     - no error
     - ``rsq_frames`` 1,167,988 states in 67 s, ``rsq_slots`` 2,772,776 states
       in 42 s

The sign-off mutant check on the same commits caught 28 of 30 mutants over all
modules and 18 of 20 in control logic. Its four survivors are the three
mutants in the table above and the inverted scan clock of the ring tree, which
only ``scan_ring`` catches and which the sign-off runs do not include.

The testbench was not run here on the four-state simulator, on a netlist or
from a random start state, and ``make model-faults`` was not run.

On the RTL and testbench of Release 1.9 (commit c5d87c6), sign-off's bench
check ran the twelve runs that the testbench section lists, all of which
passed in 57.7 s of simulation, above the 40 s beyond which sign-off warns
that its netlist runs and mutants slow down. The cases added to
``rewrite_wait``, ``held_admission`` and ``flush_line_rate`` take most of the
increase, and ``rewrite_wait`` alone took 16.9 s of processor time. The check
caught the same 28 of 30 and 17 of 20 mutants, and its fault check saw each of
the nine sign-off faults fail its run. ``make model`` on the models of commit
b6e8a0b gave ``rsq_frames`` 1,385,276 states in 81 s and ``rsq_slots``
3,930,250 states in 76 s, and ``make model-faults`` failed the model on each
of its twelve rules.

For Release 1.2, sign-off on a clean clone of 5f04d02 ran the twelve runs of
the testbench, ``counter_limits`` included, and every run passed on the RTL,
on its synthesis and on the routed netlist (gate simulation from three
random starts and from all ones). Coverage was 98.10% of lines and 96.76% of
branches, and 29 of 30 mutants and 18 of 20 in control logic were caught,
with the same three survivors. The twelve runs took 23.4 s of processor time
together, against the 40 s that sign-off allows, and execute 104.2 billion
instructions (``runs/bench_speed.rst``). The fault that stops frames
accepted at 255 as well is caught by ``counter_limits``.

For Release 1.3, sign-off on a clean clone of 33061db, with the testbench
held as locked, ran the twelve runs, and every run passed on the RTL, on its
synthesis and on the routed netlist, where the SRAM ports are clocked through
their gates. Coverage was 98.10% of lines and 96.76% of branches, and 29 of
30 mutants and 17 of 20 in control logic were caught. The new survivor holds
a window memory's read pending bit high, which a gated port hides (see the
table above). The twelve runs took 17.7 s of processor time and execute
101.9 billion instructions.

For Release 1.4, sign-off of revision 2's patched copy of the sources ran
the twelve runs on the copy's RTL, and every run passed. Coverage was 98.22% of lines
and 96.89% of branches, and 29 of 30 mutants and 17 of 20 in control logic
were caught, by the same draw as Release 1.3's and with the same four
survivors. No mutant of that draw falls in hold under pressure. The fault
that makes the skew timer ignore the bit is caught by ``timeouts``. All
twelve runs also passed on the four-state simulator. Sign-off of Release
1.4's layout ran the twelve runs on the patched RTL, and on its synthesis and
the routed netlist from three random starts and from all ones, and every run
passed.

For Release 1.5, the sign-off of the Release 1.5 layout before the release
run (``build/signoff/crochet_rsq``) ran the twelve runs, and every run passed
on the RTL, and on its synthesis and the routed netlist from three random
starts and from all ones. Coverage was 98.22% of lines (1,766 of 1,798) and
96.892% of branches (873 of 901), and 29 of 30 mutants and 17 of 20 in
control logic were caught, with the same four survivors. Each of its three
faults was caught by the run that it names: frames accepted stopping at 255
by ``counter_limits``, the skew timer ignoring hold under pressure by
``timeouts``, and the window's occupancy bitmaps kept through a core reset by
``registers``. The twelve runs took 23.912 s of processor time. The run
failed on its record check alone (13,865 excepted endpoints against 13,862
recorded), which does not touch the testbench.

For Release 1.7, ``signoff run signoff/crochet_rsq.toml --only
lock,design,bench`` on the retimed RTL of commit e3068a4 passed every item
(17 of 17 in the bench) at 11.659 ns, with ingress 2000, egress 1000 and a
largest latency of 20 cycles. ``--only coverage,mutants`` on the same RTL
gave 98.26% of lines (1,921 of 1,955) and 96.93% of branches (917 of 946),
and caught 28 of 30 mutants and 17 of 20 in control logic. Its five
survivors are the five mutants in the table above. The bench was not run at
8.990 ns, on a netlist or on the four-state simulator for this record, and
``make model`` was not run again.
