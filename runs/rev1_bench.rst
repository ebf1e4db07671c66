Revision 1's testbench on the ECO copy
======================================

Revision 1 (Release 1.1) is made as a patch on Release 1.0's sources.
``make eco-copy`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
into ``build/eco/rev1``. It applies ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/bench.patch`` there and writes the copy's cases from its own model.
``eco/design.json`` describes that copy to sign-off, with the new run
``+test=counter_limits`` as the twelfth run. This record covers commits
4dbf7d1 (model patch and the eco-copy rule), 7286761 (bench patch and
``eco/design.json``), 7f5a4ad (the fault) and fc03d68 (CI), all run on
24 December. Another sign-off and layout work ran on the machine at the same
time, so the run times below vary from one run to the next.

Cases of the copy
-----------------

After the patches, ``make eco-copy`` runs the generator's check on the cases
copied from Release 1.0 and requires it to fail. It then writes the cases and
requires the check to pass:

.. code-block:: text

   eco-copy: applying eco/rtl.patch
   eco-copy: applying eco/model.patch
   eco-copy: applying eco/bench.patch
   eco-copy: checking Release 1.0's cases against the patched model (must fail)
   eco-copy:   registers.txt differs from the model
   eco-copy: Release 1.0's cases are stale, as expected; writing the copy's cases
   python3 build/eco/rev1/model/make_cases.py
   wrote /work/main/build/eco/rev1/model/../tests/cases/ordering.txt (593 lines)
   wrote /work/main/build/eco/rev1/model/../tests/cases/registers.txt (676 lines)
   wrote /work/main/build/eco/rev1/model/../tests/cases/timeouts.txt (118 lines)
   eco-copy: checking the written cases (must pass)
   python3 build/eco/rev1/model/make_cases.py --check
   eco-copy: build/eco/rev1 ready

The only lines that change are the two reads of the identification in
``registers.txt`` (``read 0000 52535131`` in place of ``52535130``). No case
brings a count of word 3 near 255. Without the model patch
(``ECO_PATCHES=eco/rtl.patch``), the rule stops with ``eco-copy: FAIL:
Release 1.0's cases are current under the patched model``.

The run counter_limits
----------------------

Three contexts (9, 27 and 44) each take one stopping count through 254, 255
and 255, while their other counts go on counting. Context 9 then has all
three stopping counts at 255 while frames accepted goes from 255 to 0. Each
expected word comes from the rules (frames accepted modulo 256, the other
counts stopping at 255). Word 3, and the next number and walk length of
word 2, are read through the ring only after each step:

- Duplicate drops in bulk, with the low-water mark at its reset value: 251
  copies of a held frame for context 9 and 253 for context 44, on every lane,
  done at 101 us with the setup and first frames.
- With the low-water mark at 0x100, above every free page count, context 9
  holds frames after gaps on lane 0, at most 14 at a time, to 253 skips.
  Rewrites of its word 1 with the same timeout of 100 ticks bring the timer's
  visits forward. Meanwhile late drops go to 251 (context 9) and 253
  (context 27) on lanes 1 to 7. This phase and step 1 end at 485 us, and a
  step takes about 15 us, so the 252 skips took about 370 us, some 125 core
  cycles each. A skip takes two visits, because the visit after it only
  clears the mark that the walk end moved.
- Three steps on all three contexts. Each step is a frame held after a gap, a
  copy of it and a frame far behind, all with the mark at its reset value,
  and then the skip of the held frame with the mark above the free pages.
- 253 frames in order for context 9 on all lanes, so that frames accepted
  reads 254, then two steps on context 9 alone.

The reads, on the copy in Verilator:

========  =======  ========  =====  ====  ==========
Step      Context  Accepted  Skips  Late  Duplicates
========  =======  ========  =====  ====  ==========
1         9        255       254    252   252
1         27       2         1      254   1
1         44       3         2      1     254
2         9        0         255    253   253
2         27       3         2      255   2
2         44       4         3      2     255
3         9        1         255    254   254
3         27       4         3      255   3
3         44       5         4      3     255
4         9        255       255    255   255
5         9        0         255    255   255
========  =======  ========  =====  ====  ==========

The identification is read at the start and at the end. The run ends with
248 free pages and no frame in flight, and with BENCH PASS at 587 us of
simulated time (about 50,400 core cycles). Poppy (``poppy sim`` with the
files of ``tools/bench.mk``, the copy's RTL and bench, seed 1, four threads)
printed the same reads and BENCH PASS, in 3 s of wall time.

Release 1.0's RTL
-----------------

``make eco-copy ECO_COPY=/tmp/rev1_on_r10 ECO_PATCHES="eco/model.patch
eco/bench.patch"`` gave a scratch copy with the bench and model patches and
Release 1.0's ``rtl/`` unchanged. It was built like sign-off's bench. The
run ``+test=counter_limits +period_ns=11.659`` fails with these lines:

.. code-block:: text

   ERROR [1343 ns, core edge 115] identification (0000) reads 52535130, expected 52535131 under mask ffffffff
   ERROR [514543 ns, core edge 44129] step 3: context 9 word 3 reads fefe0001 (accepted 1, skips 0, late 254, duplicates 254), expected fefeff01 (accepted 1, skips 255, late 254, duplicates 254)
   ERROR [516503 ns, core edge 44297] step 3: context 27 word 3 reads 03000304 (accepted 4, skips 3, late 0, duplicates 3), expected 03ff0304 (accepted 4, skips 3, late 255, duplicates 3)
   ERROR [518463 ns, core edge 44465] step 3: context 44 word 3 reads 00030405 (accepted 5, skips 4, late 3, duplicates 0), expected ff030405 (accepted 5, skips 4, late 3, duplicates 255)
   ERROR [574223 ns, core edge 49247] step 4: context 9 word 3 reads ffff01ff (accepted 255, skips 1, late 255, duplicates 255), expected ffffffff (accepted 255, skips 255, late 255, duplicates 255)
   ERROR [584383 ns, core edge 50119] step 5: context 9 word 3 reads 00000200 (accepted 0, skips 2, late 0, duplicates 0), expected ffffff00 (accepted 0, skips 255, late 255, duplicates 255)
   ERROR [586303 ns, core edge 50283] identification (0000) reads 52535130, expected 52535131 under mask ffffffff
   7 errors
   BENCH FAIL

Steps 1 and 2 read the same on both revisions (254, then 255). The wrap of
revision 0 shows at the third event of each field.

Sign-off of the copy's bench
----------------------------

``signoff run signoff/crochet_rsq_rev1.toml --only lock,design,bench --out
build/signoff/rev1_bench`` and the CI steps (``make eco-copy``, then the same
configuration with ``--only lock,design,bench,coverage,mutants --out
build/signoff/ci_rev1_bench``) passed every item. Processor time of each
run, as sign-off reads it from Verilator:

======================  ==========  =============
Run                     rev1_bench  ci_rev1_bench
======================  ==========  =============
workload                3.366 s     3.355 s
latency                 4.583 s     4.098 s
backpressure            3.166 s     2.253 s
jumbo                   3.822 s     2.129 s
resets                  4.716 s     4.856 s
ordering                4.574 s     5.398 s
registers               5.150 s     5.485 s
timeouts                11.177 s    9.459 s
ring_reset_rewrite      0.666 s     1.005 s
flush_line_rate         1.674 s     1.846 s
scan_ring               0.012 s     0.011 s
counter_limits          3.412 s     2.578 s
All twelve              46.3 s      42.5 s
The eleven of 1.0       42.9 s      39.9 s
======================  ==========  =============

Both runs note that the twelve runs took over 40 s. Release 1.0's own
configuration, run at the same time of day on Release 1.0's sources
(``--only lock,design,bench``), read 44 s for its eleven runs. So the
eleven runs alone already reach the 40 s aim on this loaded machine, and
counter_limits adds 2.6 to 3.4 s.

Coverage and mutants of the copy, the same in
``build/signoff/rev1_cov`` and ``build/signoff/ci_rev1_bench``:

- lines 98.099 % (1755 of 1789), branches 96.763 % (867 of 896), against 90 %;
- mutants 29 of 30 caught over all modules (bar 26), 18 of 20 in control
  logic (bar 14), none proved equivalent.

The survivors:

- 1 (all): ``rsq_resequencer_intake.sv:72``, bit 0 of the constant inverted
  in ``settle_count == 3'd6`` (``u_intake.inputs_open``);
- 94 (control): ``rsq_resequencer.sv:887``, bit 1 of a constant inverted in
  ``walk_step ? (walk_slot[0] ? 2'b10 : 2'b01) : 2'b00``
  (``window_port1_enable``);
- 102 (control): ``rsq_resequencer.sv:616``, ``phase3`` inverted as the
  condition that loads ``result_head``.

All three are in Release 1.0's logic. No mutant of this draw falls in the
saturation logic of word 3 or in the identification.

The fault
---------

``eco/faults/accepted_saturates.patch`` is a deliberate test bug. It makes
frames accepted in ``build/eco/rev1/rtl/rsq_resequencer.sv`` stop at 255 like
the other three counts. It is listed at the end of
``signoff/crochet_rsq_rev1.toml`` with ``fails =
"bench:run/test=counter_limits"``.

- ``patch -p1`` in the project itself refuses it: ``build`` is a link to
  ``/var/cache/crochet/build``, and GNU patch 2.8 answers ``can't find file
  to patch`` for a path through a link. The same happens in a scratch tree
  whose ``build`` is a link.
- Sign-off's copy of the project makes the build link a folder of its own,
  so the patch with its ``build/eco/rev1`` path applies there. ``signoff run
  signoff/crochet_rsq_rev1.toml --only faults --out build/signoff/rev1_faults``
  passed: ``caught by bench:run/test=counter_limits: BENCH FAIL, after:
  ERROR [499343 ns, core edge 42825] step 2: context 9 word 3 reads fdfdffff
  (accepted 255, skips 255, late 253, duplicates 253), expected fdfdff00
  (accepted 0, skips 255, late 253, duplicates 253)``. Sign-off noted that
  its copies lack 390 built files of over 1 MB; the copy's RTL is not among
  them.
- By hand, on a copy of ``build/eco/rev1`` in a real ``build`` folder with the
  patch applied, counter_limits failed at step 2 (the line above), step 3
  (reads ``fefeffff``, expected ``fefeff01``) and step 5 (reads ``ffffffff``,
  expected ``ffffff00``), with BENCH FAIL.

Open points
-----------

- The twelve runs take 42.5 to 46.3 s of processor time on this machine,
  over the 40 s aim, and Release 1.0's eleven take 39.9 to 44 s of it. Most
  of counter_limits goes to the 256 skips, two timer visits each.
- The SRAM models print ``Writing and reading ... simultaneously`` for
  word 3 of the run's contexts (779 lines in counter_limits: 556 for
  context 9, 221 for context 44 and 2 for context 27). This is the bypassed
  read and write of one address that the specification allows, when
  operations on one context follow each other. Release 1.0's runs print it
  too.
