Crochet-RSQ interface
=====================

Crochet-RSQ takes the MAC frames of eight bonded downstream channels from the
demodulator's convergence layer, puts the frames of each bonded flow (DSID) back
into sequence order and streams them to the packet DMA. This document gives what
you see at the ports and in the registers, with enough detail to verify the
block from it. The specification gives the reasons behind the rules.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 85.77 MHz (11.659 ns), from the demodulator's PLL, or
       111.232 MHz (8.990 ns) in the EuroDOCSIS part (see `Skew timer tick`_)
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - Core reset, active low, synchronous, shared with the demodulator and the DMA
   * - ``lane_data[63:0]``
     - in
     - 64
     - quarter
     - Byte of lane n in bits 8n+7..8n
   * - ``lane_valid[7:0]``
     - in
     - 8
     - quarter
     - Byte of lane n is valid
   * - ``lane_start[7:0]``
     - in
     - 8
     - quarter
     - First byte of a frame (FC)
   * - ``lane_end[7:0]``
     - in
     - 8
     - quarter
     - Last byte of a frame
   * - ``lane_error[7:0]``
     - in
     - 8
     - quarter
     - Byte received with an uncorrectable error
   * - ``egress_tdata[31:0]``
     - out
     - 32
     - ``clk_core``
     - Frame data, little-endian (first byte in bits 7:0)
   * - ``egress_tkeep[3:0]``
     - out
     - 4
     - ``clk_core``
     - Valid bytes of the word, contiguous from bit 0
   * - ``egress_tlast``
     - out
     - 1
     - ``clk_core``
     - Last word of a frame
   * - ``egress_tuser[22:0]``
     - out
     - 23
     - ``clk_core``
     - DSID in bits 19:0, priority in bits 22:20
   * - ``egress_tvalid``
     - out
     - 1
     - ``clk_core``
     - Word valid
   * - ``egress_tready``
     - in
     - 1
     - ``clk_core``
     - DMA accepts the word
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 25 MHz, asynchronous to the core clock
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low, asserted asynchronously
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ``clk_ring``
     - Ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - Ring byte valid
   * - ``ring_in_start``
     - in
     - 1
     - ``clk_ring``
     - First byte of a ring frame
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ``clk_ring``
     - Ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - Ring byte valid
   * - ``ring_out_start``
     - out
     - 1
     - ``clk_ring``
     - First byte of a ring frame
   * - ``clk_scan``
     - in
     - 1
     -
     - Scan clock, 20 MHz, shift only
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``clk_scan`` for every register; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - Scan shift enable; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk_scan``
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk_scan``
     - Scan chain outputs

"quarter" is the demodulator's byte clock, 21.44 MHz (27.808 MHz in the
EuroDOCSIS part), which this block makes itself by dividing ``clk_core`` by
four (see `Clock phase`_).

Clock phase
-----------

The block divides ``clk_core`` by two (``clk_half``) and by four
(``clk_quarter``) with two divider flops that run through a core reset. Call E0
the rising edge of ``clk_core`` right after the first one at which
``rst_core_n`` is sampled high.
From E0 on, ``clk_half`` rises on the core edges E0 + 2n and ``clk_quarter`` on
the core edges E0 + 4n. The demodulator's byte clock divides the same PLL and
must rise on the same core edges, so you derive it from ``rst_core_n`` in the
same way. The lane pins are sampled on those edges, and they must be stable
19 ns after the edge before (the budget of the lane inputs).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 11 11 52

   * - Reset
     - Minimum length
     - 85.77 MHz
     - 111.232 MHz
     - Effect
   * - ``rst_core_n``
     - 16 core cycles
     - 186.544 ns
     - 143.840 ns
     - Clears all traffic state, every stored frame and the configuration
       (register map, CONTROL bit 30 included, and context table). Egress
       holds ``egress_tvalid`` low from the first core edge that samples the
       reset. The ring node stays up and answers every access with status
       not-ready while the core is in reset.
   * - ``rst_ring_n``
     - 4 ring cycles
     - 160 ns
     - 160 ns
     - Clears the ring node. Traffic, stored frames and configuration are
       untouched. An access that the reset cuts is performed whole or not at
       all, and it is never answered.
   * - both
     - as above
     -
     -
     - Each side clears its own state. The block is idle once both have ended.

The core registers leave reset at E0. The lanes take no byte until
the quarter edge E0 + 16, and bytes presented earlier are ignored. A frame whose
first byte comes at E0 + 16 or later is received normally. The DMA's stream
interface must share ``rst_core_n``, because a frame in transfer when the reset
comes is cut without ``egress_tlast``.

The ring node takes its first frame from the third ring edge after
``rst_ring_n`` rises. A frame on the ring when the ring reset comes is lost and
never answered, so the ring master must time out. The access it carried is
either made once or not at all. After a core reset the ring node answers
not-ready until the core reset has passed its synchronizer, which is two or
three ring edges after E0 + 5.

Lane interface
--------------

Each lane carries one byte per quarter cycle while ``lane_valid`` is high, and
gaps are allowed. A frame runs from the byte with ``lane_start`` to the byte
with ``lane_end``. A byte with ``lane_error`` marks its frame bad.
``lane_start``, ``lane_end`` and ``lane_error`` are ignored while
``lane_valid`` is low.

A frame is a DOCSIS MAC frame. The header contains FC, MAC_PARM, LEN (two
bytes, most significant first), the extended header (MAC_PARM bytes when
EHDR_ON, bit 0 of FC, is set) and the two HCS bytes. LEN counts the extended
header and the PDU. The PDU is an Ethernet frame that ends with its CRC-32.

The block takes only packet PDU frames (FC_TYPE, bits 7:6 of FC, equal to 00).
From the extended header it reads the downstream service element (EH_TYPE 9).
With EH_LEN 5 the element gives the priority (3 bits), the sequence change
count (1 bit), the DSID (20 bits) and the packet sequence number (16 bits).
With EH_LEN 3 it gives the priority, the count and the DSID, and the frame has
no sequence number. Other elements are skipped. A frame without the element has
DSID 0 and priority 0, and no sequence number.

The HCS and CRC definitions, the element's bit layout and a worked example of
each are given in `Lane frame details`_.

Every frame ends in exactly one lane counter:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Frame
   * - good frames
     - Admitted, and its length, CRC-32 and bytes were good
   * - HCS errors
     - HCS wrong; not stored
   * - type drops
     - FC_TYPE other than packet PDU; not stored
   * - length errors
     - PDU length outside 18 to 1522 bytes (not stored), a frame that ends
       before or after LEN says, or a byte with ``lane_error``
   * - CRC errors
     - CRC-32 wrong
   * - admission drops
     - Its pages or a release-queue entry could not be reserved when the
       header ended; dropped whole
   
A frame is admitted when its header ends only if all its pages,
ceil(PDU length / 32), can be reserved and fewer than 32 admitted frames are
outside the resequencer's windows. A frame counts from admission until its
pages are freed, except while the resequencer holds it for an earlier number
or joins it to a release in progress, so held frames never refuse the frame
that their flow waits for while pages are free. Register 0x0002 bits 23:16
give the count, which can pass 32 while released frames wait for egress. A
frame that fails after admission frees its pages. No partly received frame is ever
lost for lack of pages.

Egress interface
----------------

Egress is an AXI4-Stream master. Each frame is the PDU as received, CRC-32
included, packed little-endian: the first PDU byte is in ``egress_tdata[7:0]``
of the first word. ``egress_tkeep`` is 1111 on every word but the last, which
keeps its low bytes only. ``egress_tuser`` holds the frame's own DSID and
priority on every word of the frame. The outputs are registered and follow the
AXI4-Stream rules: a word with ``egress_tvalid`` high is held unchanged until
``egress_tready`` is high on a rising edge. With ``egress_tready`` held high the
block can send one word every core cycle, also from one frame to the next.

Frames of one DSID leave in sequence order. Frames without a sequence number
that arrive on one lane leave in the order of their last bytes at the lane
pins. Any other two frames can leave in either order.

Register ring
-------------

The register ring links the SoC's blocks in a daisy chain. Every ring frame has
eight bytes, one per ring cycle while ``ring_in_valid`` is high, the first one
marked by ``ring_in_start``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Hop count
   * - 1
     - Command and status: bit 7 write (1) or read (0), bits 1:0 status
   * - 2
     - Register address, bits 15:8
   * - 3
     - Register address, bits 7:0
   * - 4 to 7
     - Data, bits 31:24 first

The master sends a frame with status 00 and a hop count that gives the
position of the target node on the ring (0 for the first node). A node passes
on a frame with status 00 and a hop count other than 0 with the count less one,
and a frame whose status is not 00 unchanged, one ring cycle later. A node takes
a frame with status 00 and hop count 0, performs the access, and then sends the
frame on with the status and, for a read, the data in bytes 4 to 7:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 00
     - Not taken by any node
   * - 01
     - Done
   * - 10
     - Not ready: the core was in reset, so no access was made
   * - 11
     - No register at that address; no access was made

A frame that passes a node leaves it two ring cycles after it arrived, or one
cycle after a gap in ``ring_in_valid`` that follows byte 1. Every
``ring_out_*`` signal comes from a register. The master must keep at most one
frame on the ring and wait for it to return before it sends the next. A frame
cut short by a new ``ring_in_start`` is never taken. If the node was passing it
on, which it decides at byte 1, the bytes that arrived before the cut leave as
a short frame ahead of the new one. Bytes that belong to no started frame are
ignored. A write to a read-only register is ignored and answered 01. A read
answered 11 returns 0 in bytes 4 to 7. A write's answer, and every answer 10,
carries the request's bytes 4 to 7 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - ``ring_in``
     - ``ring_out``
   * - Read of the identification
     - 00 00 00 00 00 00 00 00
     - 00 01 00 00 52 53 51 33
   * - Write of 0x1AB to CONTROL
     - 00 80 00 01 00 00 01 AB
     - 00 81 00 01 00 00 01 AB
   * - Write of 0x800000F0 to CONTROL
     - 00 80 00 01 80 00 00 F0
     - 00 81 00 01 80 00 00 F0
   * - Write of 0x40000010 to CONTROL (EuroDOCSIS tick)
     - 00 80 00 01 40 00 00 10
     - 00 81 00 01 40 00 00 10
   * - Read of an unused address
     - 00 00 00 03 00 00 00 00
     - 00 03 00 03 00 00 00 00
   * - Read during a core reset
     - 00 00 00 00 00 00 00 00
     - 00 02 00 00 00 00 00 00
   * - Write for the node three hops on
     - 03 80 00 01 DE AD BE EF
     - 02 80 00 01 DE AD BE EF

Register map
------------

Addresses count 32-bit registers, and bits that the map does not list read 0.
Every counter is cleared by a core reset.
The lane counters and the two 32-bit counters wrap, and the counters of
context word 3 follow the rules in `Context words`_.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Address
     - Access
     - Reset
     - Content
   * - 0x0000
     - RO
     - 0x52535133
     - Identification, "RSQ3"
   * - 0x0001
     - RW
     - 0x00000010
     - CONTROL, see `CONTROL`_
   * - 0x0002
     - RO
     -
     - Bits 8:0 free pages, bits 23:16 admitted frames outside the
       resequencer's windows
   * - 0x0010 + 8n + k
     - RO
     - 0
     - Lane n counter k, 16 bits: k = 0 good frames, 1 HCS errors, 2 CRC
       errors, 3 length errors, 4 type drops, 5 admission drops
   * - 0x0080
     - RO
     - 0
     - Frames dropped because their DSID matched no enabled context, 32 bits
   * - 0x0081
     - RO
     - 0
     - Frames sent on egress, 32 bits
   * - 0x0100 + 4c + w
     - see `Context words`_
     -
     - Word w of context c, c below ``CONTEXTS``

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Bits
     - Access
     - Reset
     - Content
   * - 31
     - RW
     - 0
     - Hold under pressure. While it is 0, a held flow is skipped at once
       when the free pages are below the low-water mark. While it is 1, held
       flows wait for their own timeouts whatever the free pages.
   * - 30
     - RW
     - 0
     - EuroDOCSIS tick. Sets the length of the skew timer's tick (see
       `Skew timer tick`_).
   * - 29:9
     - RO
     - 0
     - Reserved. Writes are ignored.
   * - 8:0
     - RW
     - 16
     - Low-water mark of free pages

Context words
-------------

Each of the ``CONTEXTS`` DSID contexts (50 in this build) has four words at
0x0100 + 4c + w. Addresses from 0x0100 + 4 x ``CONTEXTS`` up are unused and
answered with status 11. The frames accepted count of word 3 wraps from 255 to
0, while skips, late drops and duplicate drops stop at 255 and keep that value
until the context is made fresh again.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Word
     - Bits
     - Access
     - Content
   * - 0
     - 31
     - RW
     - Enable
   * - 0
     - 30
     - RO
     - Fresh (no frame since reset or since the last write of word 0)
   * - 0
     - 19:0
     - RW
     - DSID
   * - 1
     - 7:0
     - RW
     - Timeout in 100 us ticks, 100 until written. Writes of word 0 keep it.
   * - 1
     - 15:8
     - RO
     - Wait age in ticks
   * - 1
     - 23:16
     - RO
     - Age of the late guard in ticks while the guard is active (word 2 bit
       23), any value otherwise
   * - 1
     - 24
     - RO
     - Flow was waiting at the timer's last visit
   * - 1
     - 25
     - RO
     - Late guard active after the timer's last visit
   * - 2
     - 15:0
     - RO
     - Next sequence number to leave
   * - 2
     - 21:16
     - RO
     - Frames in order waiting for the release walk (0 to 32)
   * - 2
     - 22
     - RO
     - Sequence change count
   * - 2
     - 23
     - RO
     - Late guard active
   * - 3
     - 7:0
     - RO
     - Frames accepted (released at once or held), wraps
   * - 3
     - 15:8
     - RO
     - Skips, stops at 255
   * - 3
     - 23:16
     - RO
     - Late drops, stops at 255
   * - 3
     - 31:24
     - RO
     - Duplicate drops, stops at 255

Bits that the table does not list read 0.

Words 2 and 3 read 0 while the context is fresh, and word 1 reads 0 in bits
25:8 after a write of word 0 until the timer's next visit of the context. A
write of word 0 to a context that holds frames waits until its held frames
have been released in order, so the ring answer of that write comes late,
whatever ``egress_tready`` does. That takes up to about 70 slots of four core
cycles while no other context's held frames are being released, and each of
its frames can wait one more slot for every context that is. A frame of that
context that arrives meanwhile waits, with every frame behind it, and is matched against the new
entry once the write is made. A write of word 1 waits for the timer's next visit of the
context (up to two sweeps of ``CONTEXTS`` slots).

Resequencing
------------

A context is fresh after a core reset and after any write of its word 0. The
first frame with a sequence number into a fresh context sets its expected
sequence number and count, and is released. It also starts the late guard of
that context: for one timeout afterwards a frame with the other count is
dropped as late, because it is taken to be a delayed frame from before the
start. A flow that changes its count within one timeout of its first frame
therefore loses the frames of the new count until the guard ends. Before a rewrite or disable of a
context takes effect, its held frames are released in order.

For a frame with a sequence number whose DSID matches an enabled context:

* a frame equal to the expected number is released, after any frames whose
  release has begun;
* a frame up to 31 ahead is held until the frames before it have been
  released or skipped;
* a frame whose slot already holds a frame is a duplicate, and a frame behind
  the expected number (modulo 2^16, within half the space) is late; both are
  dropped and counted;
* a frame more than 31 ahead flushes the context: its held frames are released
  in order, and the window restarts at the new frame;
* a frame with a changed sequence change count does the same, and for one
  timeout afterwards frames with the previous count are dropped as late (the
  late guard).

The timeout must exceed the largest skew between the bonded channels, and a
flow must send at least one frame of each count before it changes the count
again, because a one-bit count cannot tell two changes from none.

A frame without a sequence number is released at once. A frame with a sequence
number whose DSID matches no enabled context is dropped and counted.

The skew timer ticks every 100 us (see `Skew timer tick`_) and visits every
context once per sweep. A flow that has waited longer than its timeout for a
missing frame is skipped: its expected number moves to the next held frame,
and the run from there is released. While free pages are below the low-water
mark and hold under pressure (CONTROL bit 31) is 0, a held flow is skipped at
once.

With hold under pressure at 1, free pages below the mark skip nothing, and
each held flow waits for its own timeout. The buffer is then protected by
admission alone: a frame whose pages or release-queue entry cannot be reserved
when its header ends is dropped whole and counted as an admission drop. The
timer keeps visiting every context, so every held flow is skipped within its
timeout plus one tick and one sweep.

Skew timer tick
---------------

The block counts every interval in core cycles except the skew timer's tick,
which must stay 100 us with either core clock of the SoC. CONTROL bit 30
sets its length:

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Bit 30
     - Part
     - Core clock
     - Tick
   * - 0
     - DOCSIS 3.0 (ITU-T J.83 Annex B)
     - 85.77 MHz
     - 8,577 core cycles (100.00 us)
   * - 1
     - EuroDOCSIS 3.0 (ITU-T J.83 Annex A, 256-QAM at 6.952 Msym/s)
     - 111.232 MHz
     - 11,123 core cycles (99.998 us)

In the EuroDOCSIS part the half and quarter clocks run at 55.616 and
27.808 MHz. With bit 30 at 0 the block behaves exactly as revision 2. Both
parts use the same layout, which is timed at each core clock with its own
constraints (Crochet-RSQ integration, Two parts, one layout).

Each tick's length is fixed when the tick starts. The first tick after a core
reset is 8,577 core cycles. Each later one is 11,123 core cycles if bit 30 was
1 in the last core cycle of the tick before it, and 8,577 otherwise. A write
of bit 30 therefore leaves the tick in progress as it started and changes the
ticks after it, and no tick is ever longer than 11,123 core cycles. A core
reset clears the bit, so when the core clock is 111.232 MHz you must set it
after every core reset, before you enable a context.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A ring write of word 0 and a frame for that context
     - The write takes effect between two slots. A frame decided in the slot of
       the write uses the old entry, and every later frame is matched against
       the new one. A frame of the context that arrives while the write
       waits for the context's held frames waits too, and is matched against
       the new entry.
   * - A ring write of word 1 and the timer's visit
     - The write is merged into the visit, which already uses the new timeout.
       No update of the wait age is lost.
   * - A ring read of word 2 or 3 and a frame for that context
     - The read returns the state after the frame decided in the slot before
       and before the frame of the same slot.
   * - Two frames for one slot
     - The first one decided is held, the second is a duplicate.
   * - A frame for a slot that the release walk has not yet read
     - The frame waits until the walk has read that slot, and is then held or
       released. It is never taken as a duplicate of the older frame.
   * - A flush and a later frame for the same context
     - The later frame waits until the flush has released every held frame.
       Frames of other contexts wait behind it too, because frames are
       decided in arrival order.
   * - Several enabled contexts with one DSID
     - The lowest-numbered context takes the frame.
   * - An allocation and a free of pages in one cycle
     - Both take effect. The free is appended to the free list first, and
       pages leave the list in the order in which they were freed.
   * - A page reservation and a free in one cycle
     - The reservation is decided first, against the pages free before the
       free.
   * - Reservations of several lanes in one quarter cycle
     - Decided in lane order, lowest lane first. Every lane is answered within
       three quarter cycles.

Lane frame details
------------------

Downstream service element
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each extended header element starts with a byte {EH_TYPE[7:4], EH_LEN[3:0]}
and has EH_LEN bytes after it. The block walks every element.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - EH_TYPE
     - EH_LEN
     - Bytes after the type byte
     - Frame gets
   * - 9
     - 5
     - {priority[2:0], change count, DSID[19:16]}, DSID[15:8], DSID[7:0],
       sequence[15:8], sequence[7:0]
     - DSID, priority, count and sequence number
   * - 9
     - 3
     - {priority[2:0], reserved, DSID[19:16]}, DSID[15:8], DSID[7:0]
     - DSID and priority, no sequence number
   * - other
     - any
     -
     - nothing

When a header holds several downstream service elements, the last one counts.

Checks
~~~~~~

The HCS is CRC-16/X.25 over FC to the last extended header byte: polynomial
x^16 + x^12 + x^5 + 1, preset 0xFFFF, bits taken least significant first, and
the result complemented. It is sent low byte first. The check value of the
ASCII string "123456789" is 0x906E.

The PDU ends with the IEEE 802.3 frame check sequence over the PDU bytes before
it (preset 0xFFFFFFFF, reflected, complemented, sent low byte first), which is
Python's ``binascii.crc32``. The check value of "123456789" is 0xCBF43926.

Example
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Bytes
   * - FC, MAC_PARM, LEN
     - 01 06 00 18 (packet PDU, six extended header bytes, PDU of 18 bytes)
   * - Extended header
     - 95 BA BC DE 12 34 (element 9 of length 5, priority 5, count 1,
       DSID 0xABCDE, sequence number 0x1234)
   * - HCS
     - E6 79
   * - PDU
     - 00 01 02 03 04 05 06 07 08 09 0A 0B 0C 0D C8 56 EF 69

The frame takes one page and leaves egress as five words: 0x03020100,
0x07060504, 0x0B0A0908 and 0x56C80D0C with ``egress_tkeep`` 1111, then
0x000069EF with ``egress_tkeep`` 0011 and ``egress_tlast``, each with
``egress_tuser`` 0x5ABCDE.

Errors
~~~~~~

The header ends with its second HCS byte. The first rule below that applies
gives the frame's counter:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Order
     - Condition
     - Counter
   * - 1
     - ``lane_error`` on a header byte
     - length errors
   * - 2
     - HCS wrong
     - HCS errors
   * - 3
     - FC_TYPE not 00
     - type drops
   * - 4
     - PDU length outside 18 to 1522
     - length errors
   * - 5
     - ``lane_end`` on the second HCS byte, or a frame that ends (by
       ``lane_end`` or a new ``lane_start``) inside the header
     - length errors
   * - 6
     - Pages or queue entry not free
     - admission drops

An admitted frame ends with ``lane_end`` on its last PDU byte, by LEN. It is
counted as a length error if it ends earlier, if it goes on past its length
(the rest is ignored up to the next ``lane_start``), if a new ``lane_start``
cuts it, or if a byte had ``lane_error``; otherwise as a CRC error if the
CRC-32 is wrong; otherwise as a good frame. Only good frames reach egress.

A byte with ``lane_start`` always begins a new frame. Bytes outside a frame
are ignored.

Revisions
---------

This document gives revision 3 of the block as Releases 1.9 and 1.10 carry it.
Release 1.6 made revision 3 in metal on the layers of Release 1.5, and
Release 1.7 carries it in the sources and builds every layer again. Releases
1.8 and 1.9 keep the identification and mend faults of revision 3, and
Release 1.10 lays Release 1.9's sources out again. In Releases
1.6 and 1.7 a write of word 0 can be left unanswered, and every later frame
with it, when a frame of that context arrives during the drain. Their
admission also counts held frames, so register 0x0002 gives all frames in
flight in bits 21:16, and held frames can refuse the frame that their flow
waits for. In Release 1.8 register 0x0002 gives the admitted frames outside
the windows in bits 22:16, a write of word 0 can wait for egress, a late
guard started right after a write of word 0 can end early, and a lane's word
can wait long enough to be overwritten. Revision 2 (Releases
1.4 and 1.5) differs from it only in the identification, 0x52535132 ("RSQ2"),
and in CONTROL bit 30, which it reserves, so that its tick is always 8,577 core
cycles. Revision 1 (Releases 1.1 to 1.3) reads 0x52535131 ("RSQ1") and also
lacks bit 31, so its CONTROL reads bits 8:0 alone and held flows are always
skipped below the mark. Release 1.0 (revision 0) differs further: its
identification reads 0x52535130 ("RSQ0"), and all four counts of word 3 wrap
from 255 to 0. Software can read the identification register to tell the
revisions apart.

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
       duplicate drops of word 3 stop at 255), made as a functional ECO on
       the layers of Release 1.0
   * - 1.2
     - 79bf83f
     - Revision 1 in the RTL. The layout is rebuilt from synthesis with the
       same outline, pins and floorplan, and spare cells are added so that a
       later change can be made in metal alone. The ports and registers are
       those of Release 1.1.
   * - 1.3
     - cbb8fb0
     - Revision 1, with the SRAM port clocks gated. The ports and registers
       are those of Release 1.1.
   * - 1.4
     - ef8b376
     - Revision 2 (identification 0x52535132, and hold under pressure in
       CONTROL bit 31), wired through spare cells of Release 1.3 in metal
       alone
   * - 1.5
     - 3d42ead
     - Revision 2 in the RTL, rebuilt from synthesis with the outline and
       pins of Release 1.1. The ports and registers are those of Release
       1.4.
   * - 1.6
     - 884539b
     - Revision 3 (identification 0x52535133, and the EuroDOCSIS tick in
       CONTROL bit 30), wired through spare cells of Release 1.5 in metal
       alone
   * - 1.7
     - 68f1d24
     - Revision 3 in the RTL, rebuilt from synthesis with the outline, pins
       and pin order of Release 1.1, and timed at both core clocks (85.77 and
       111.232 MHz). The ports and registers are those of Release 1.6.
   * - 1.8
     - aeeddef
     - Revision 3 with the first two faults above mended, rebuilt from
       synthesis with the outline, pins and pin order of Release 1.1.
       Register 0x0002 bits 22:16 count the admitted frames outside the
       windows.
   * - 1.9
     - a94f118
     - Revision 3 with the other three faults above mended, rebuilt from
       synthesis with the outline, pins and pin order of Release 1.1.
       Register 0x0002 bits 23:16 count the admitted frames outside the
       windows.
   * - 1.10
     -
     - The sources of Release 1.9, rebuilt from synthesis with the outline,
       pins and pin order of Release 1.1. The ports and registers are those
       of Release 1.9.
