Descriptor queue for drains at line rate
========================================

The testbench run ``flush_line_rate`` flushes a context that holds 16 single
frames while every lane sends 18-byte PDUs at line rate. On RTL e7fdb42 it
failed: the writer's descriptor FIFO (eight entries) was full 181 cycles after
the flushing frame's last byte, the word FIFOs of lanes 0 to 2 overflowed 67
cycles later, and six frames left egress with 22 bytes instead of 18. A drain
holds the descriptors for up to 256 core cycles, and the shortest frames give
one every 12 cycles, so up to 22 descriptors must wait, 24 for a rewrite.

First fix: a deeper writer FIFO
-------------------------------

RTL 35c12f7 made the writer's FIFO 32 entries deep. Every run passed, but the
layout did not route:

=========================================  ==============================  ========================
Layout                                     Global route overflow           Insertion, worst divided
=========================================  ==============================  ========================
FIFO in the writer's fence                 1,478, and 247 after repair     not routed
same, bank column moved east by 40 um      1,536, and 671 after repair     not routed
FIFO out of the fence                      none left after repair          4.432 ns (half)
=========================================  ==============================  ========================

Inside the fence the FIFO's read multiplexer and the page manager's lane
registers crowded the bank channel between banks 2 and 3, which every
east-west wire of the upper half must cross. Outside the fence the placer put
the 2,016 FIFO registers beside the resequencer, and the half tree had to
reach them across the bank column, which raised every sink of the common
window by 0.4 ns.

Second fix: a queue on the core clock
-------------------------------------

RTL 19588e9 keeps the writer's FIFO at eight entries and adds
``rsq_descriptor_queue``, 24 entries on the core clock in front of the
intake, placed freely with the core logic. Both of its sides move only on
core edges that follow half edges, and an empty queue passes the writer's
descriptor straight to the intake, so a frame without contention meets no
extra cycle. A first version without that path raised the latency figure from
20 to 24 cycles, the limit, and was not kept.

=========================  ==========  ==========  =======================
Item                       e7fdb42     35c12f7     19588e9
=========================  ==========  ==========  =======================
``flush_line_rate``        fail        pass        pass
Latency figure             20          20          20
Synthesized cells          36,785      not kept    39,592
Global route               routed      overflow    routed
=========================  ==========  ==========  =======================

Every testbench run passes on 19588e9 in Verilator (``build/bench_s4``), with
ingress 2000, egress 1000 and latency 20.

Not checked
-----------

A drain longer than the specification's limit (a full window of single held
frames) was not tried, and the queue has no counted drop for that case.
