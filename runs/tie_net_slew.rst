Slew on tie nets
================

The first whole sign-off of the respun layout with spares (0ec1a6a) passed
every check but electrical and record. The record only lacked the new
figures. Electrical found two pins over the slew limit at ss, in both modes::

    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew14333/A 1.61 ns (at most 1.5), load_slew14332/A 1.528 ns (at most 1.5)

The layout with the spares' supply fix (4d23677) had the same fault on
other cells::

    fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer10051/A 1.686 ns (at most 1.5), rebuffer7862/A 1.647 ns (at most 1.5)

Cause
-----

Both pins sit behind a chain of buffers that repair had hung on a tie net.
A ``conb_1`` at (501, 406) drives 15 loads over 1 mm, among them an
``inv_12`` in a bank channel whose output runs 1.3 mm to two more inverters.
The flow's timer takes a tie output as a constant and gives the inverter's
output no slew, so it read 0.73 ns on the flow's extraction and 1.02 ns on
sign-off's, from the wire alone, and no repair saw a fault. Sign-off times
the chain in full, with the inverter driven by the slow tie net.

Two fixes were tried:

* ``repair_tie_fanout`` after the first global placement gave 62 more tie
  cells and a different placement. Its clock balance ended the core window at
  3.564 ns and left 130 routing violations, so it was dropped.
* The clock balance stage now walks each tie net (spare ties apart) through
  its buffers and inverters, gives every logic load behind them a tie cell of
  the right value beside its pin, and takes the buffers out. On the layout of
  4d23677 it took out 7 buffers. The bank pin drivers count as loads and
  stay. A first version placed the ties at the middle of their loads and took
  out the bank pin drivers too, so 12 write-mask pins of the banks got ties in
  the middle of the SRAMs and no wiring.

The slew rounds of the same stage now extract with the PDK's maximum rules,
as sign-off does at ss. They found no pin over the limit on this layout.

Results
-------

``signoff run --only parasitics,electrical,equiv,antenna`` on the layout of
04cd31f::

    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed

The clock report is unchanged at 3.474 ns for the core, and the spare list
still matches the layout. The whole sign-off of this layout is in the
release record.
