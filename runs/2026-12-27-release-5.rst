Release run 5: make signoff through both levels before and after the ECO
=========================================================================

``make signoff THREADS=10 TOP_THREADS=12 SLICE_SIGNOFF_THREADS=2 ECO_THREADS=3
ECO_TOP_THREADS=4`` ran on a clean clone of commit ``5f2642b`` in a build folder
of its own from 06:50 UTC. Once the slice had its views (63 minutes), the
sequence was stopped, because its thread shares would have left the ECO'd
slice's sign-off two jobs for about 280 job-minutes and held the ECO'd top's
sign-off back by two hours. Commit ``5c6c1fb`` gives those runs their own
shares (after ``fc876ca``, the patched top bench below), and ``make signoff``
started again on it at 07:52 in the same clone and build folder, with
``SLICE_SIGNOFF_THREADS=3`` and the other settings as before. Every slice stage
was kept by the digest of its inputs, which those commits do not change, so the
slice below is the first start's. Before the top's sign-off began, the clone
was brought to commit ``153a7f1``, which changes only the pending list (the
top's electrical rows go, see Top). No build stage reads that list. The clone
had no lock folder beside it, so each run's ``lock`` check was not applicable
there; in the working checkout ``signoff run --only lock`` passes for all four
configurations.

This is the first ``make signoff`` that builds and signs off both levels
before and after the ECO in one sequence, and the first with the top's slew
margins. All four configurations are signed off or open only on their 'tool:'
rows:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
   * - ``hje_slice``
     - SIGNOFF PASS
     - 27
   * - ``hje_top``
     - SIGNOFF OPEN (placement, macros: 'tool:' rows)
     - 26
   * - ``hje_slice_eco``
     - SIGNOFF PASS
     - 28
   * - ``hje_top_eco``
     - SIGNOFF OPEN (placement, macros: 'tool:' rows)
     - 26

Slice
-----

.. image:: hje_slice_release_4.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, macros, pins, power grid
     - 0.9, 0.2, 0.0, 0.0, 1.0 min
     -
   * - global placement, scan, placement
     - 4.1, 0.2, 1.2 min
     -
   * - clock tree, global route
     - 2.6, 10.9 min
     - setup +18.1 ps after the tree; 20,919 cells and 52.9% utilization at
       global route
   * - detailed route
     - 37.9 min
     - 8,337 violations after the first pass, 0 at the end
   * - final, GDS, views
     - 1.8, 0.1, 1.7 min, no ECO round
     - setup +60.9 ps, hold +6.1 ps (flow's report)

The slice's final DEF is identical to release run 4's, line for line (the GDS
files are not identical byte for byte; that difference was not examined), so
the picture is release run 4's and the figures equal that run's. From ``make
clock-report`` on this run's final database: registers from 231.4 to 288.4 ps at SS (57.0 ps), skew between registers that
talk -38.2 to +41.2 ps, 2,381 hold cells (scan 1,565, functional 165, SRAM 18,
port 633).

Its sign-off ran on 3 jobs beside the top's build (``SIGNOFF PASS hje_slice:
27 passed``): setup +60.9 ps, hold +6.1 ps, clock skew 57.0 ps, worst clock pin
slew 34.1 ps at TT, port skew 24.9 ps, power 54.0 mW, IR drop 0.34% (VDD) and
0.36% (VSS), mutants 29 of 30 and 20 of 20.

Top
---

.. image:: hje_top_release_5.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 0.8, 2.2, 3.5 min
     - setup +32.9 ps at placement
   * - clock tree
     - 5.3 min
     - setup +22.7 ps, hold +9.6 ps; 3,623 hold cells (scan 257, functional
       396, register file 1,618, slice boundary 764, port 588)
   * - global route
     - 39.0 min
     - 71 slew misses within the 20% margin, 105 buffers on 55 nets; setup
       +12.2 ps, hold +1.2 ps
   * - detailed route
     - 30.3 min
     - 8,435, 1,224, 691, 41 and 0 violations
   * - final with its ECO round, GDS
     - 33.2, 0.3 min
     - first pass setup +31.1 ps, hold -13.1 ps, worst slew 7.7% over its
       limit; the round buffered 9 nets for slew, added 220 hold buffers and
       rerouted 459 nets (654, 281, 286, 3 and 0 violations); then setup
       +31.2 ps, hold +9.4 ps, worst slew 9.6% inside its limit

The global route's repair now keeps the slice's 20% slew and 10% capacitance
margins (commit ``36a9138``). It found 71 slew misses within that margin and
buffered 55 nets, where release run 4's repair, without it, found 5. Detailed routing still made some
wires longer than the global route's estimate, so the final stage's first pass
read the worst slew 7.7% over its limit (12.0% in run top-slew-1 on release run
4's routing) and called its round, whose repair keeps 10%. After the round the
flow reads the worst slew 9.6% inside the limit, and sign-off reads 289.2 ps at
SS against 320 ps (``u_north_pipe2.spill_q[57]``), so the electrical rows of
the pending list went before the top's sign-off started (commit ``153a7f1``).

From ``make clock-report`` on this run's final top database: registers from
467.4 to 562.7 ps at SS, skew between registers that talk -60.4 to +69.2 ps
(-46.5 to +56.7 ps within one clock), and 5,137 hold cells: scan 1,231,
functional 695, register file 1,796, slice boundary 797, port 618: 3,623
after the tree, 1,294 at global route and 220 in the round, against 5,129 in
release run 4 and 7,104 in run top-routed-5. The register
files' inputs keep the most, since the macro's typical-only view asks about
50 ps of hold at every corner.

The top's sign-off (8 jobs beside the top's ECO stage, 45 minutes, most of it
in DRC)::

    OPEN  placement    3 of 4 items passed, 37 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        42 of 42 items passed, 97 s
    OPEN  macros       10 of 11 items passed, 545 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  ir           2 of 2 items passed, 939 s
    PASS  routing      6 of 6 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 2645 s
    SIGNOFF OPEN hje_top (not signed off): 26 passed; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +28.7 ps at SS (``m_axis_result_tready`` into the merge skid's spill clock
gate), hold +9.4 ps at FF (a FIFO bank's write data), clock skew 82.3 ps,
latency 553.0 ps, worst clock pin slew 40.2 ps at TT, port skew 26.7 ps on clk
and 9.6 ps on clk_reg, power 339.0 mW, IR drop 2.26% (VDD) and 2.36% (VSS), LVS,
no router marker, DRC on the deck's sampled windows, mutants 30 of 30 and 19 of
20, coverage 100% of lines and 99.5% of branches. The placement and macro items
read the slices as bounding boxes, as before ('tool:' rows, tried again with
signoff 1.6d; ``make top-outline-check`` stands in and passes).

ECO
---

.. image:: hje_slice_eco_release_4.png

``make eco-slice THREADS=3`` ran beside the top's build: synthesis 0.8 min,
cones 0.4 min, apply 77.4 min, final 1.8, GDS 0.1 and views 1.7. ``make
eco-frozen-check`` passed (24 names under ``except`` and 24,559 standard cells,
as in the apply report), and the ECO'd slice's DEF is identical to release run
4's ECO'd slice's (the picture above is that run's). Its sign-off followed on 3 jobs::

    PASS  frozen       5 of 5 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  drc          3 of 3 items passed, 1383 s
    PASS  mutants      2 of 2 items passed, 1420 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hje_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

396 cells added, 24 removed, none moved: ``eco_changed_pct`` 1.7102 against 3.
Equivalence holds against the patched RTL's synthesis for 5,206 registers and
803 macro inputs. Setup +39.1 ps, hold +7.2 ps, clock skew 56.8 ps, worst clock
pin slew 50.1 ps at TT (the new ``u_program.shadow_hash``), IR drop 0.34% and
0.36%, mutants 28 of 30 (the listed clock gate one and a CRC bit that only
renames buckets) and 20 of 20.

``make eco-top`` (4 threads, 39 minutes) ran the top's final stage on a copy of
its final database with the ECO'd slice views. Its first pass read setup
+31.2 ps, hold +9.4 ps and the worst slew 9.6% inside its limit, under the
tenth at which the stage calls its round, so a round ran: one net buffered for
slew, 6 hold buffers, 16 nets rerouted, no violation left. Then setup
+31.6 ps, hold +10.2 ps, worst slew 10.0% inside its limit.

The ECO'd top's sign-off (11 jobs beside flat timing, 39 minutes)::

    OPEN  placement    3 of 4 items passed, 41 s
    PASS  electrical   13 of 13 items passed, 110 s
    PASS  slack        42 of 42 items passed, 112 s
    OPEN  macros       10 of 11 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 799 s
    PASS  mutants      2 of 2 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 1942 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN hje_top_eco (not signed off): 26 passed; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +28.6 ps at SS, hold +10.1 ps at FF, worst slew 288.0 ps at SS, clock
skew 82.1 ps, IR drop 2.26% and 2.36%, power 339.1 mW, LVS, DRC on 264 of 1,320
windows, and ``levels`` reads the ECO'd slice's PASS. Mutants of the patched
top: 29 of 30 and 19 of 20. The ``tables`` run's new hash phase (commit
``fc876ca``) catches ``u_slice1.u_program.shadow_hash`` loading on every word,
which survived release run 4. The one survivor of the whole set is an inverted
input bit of ``u_slice0``'s CRC step, which XORs every bucket with one constant
and so only renames buckets; the control survivor is the listed directory
clear address bit.

Own checks
----------

Before the ECO: scan shift (217 s; four slice chains of 1,301, 1,301, 1,301
and 1,300 flops, eight top chains up to 4,912 flops with 32 lockup latches),
four-state (79 s), the clock gate check (12 s; 66 gates, no gated pulse in
6,207,464 closed edges), the top outline (5 s), and the layout checks (SLVT
11.3%, 7.3% and 10.2% of the chip; utilization 52.9%; channels 9.6 um; pin
sides; IR sums 2.597% VDD and 2.722% VSS against 3%) pass. Flat timing passes
in all four sessions (35 items each, 755 s beside the ECO'd top's sign-off):
in func at SS setup +20.4 ps and hold +18.5 ps, at FF setup +199.3 ps and hold
+6.1 ps (inside a slice); the slices' outputs into spine registers keep
+11.0 ps at FF against the 5 ps crossing margin, and the directory address
path +380.8 ps at SS in each of u_slice0 to u_slice3. Flat setup at SS reads
8.3 ps less than the top's sign-off (+28.7 ps).

After the ECO: scan shift (222 s; the ECO'd slice's first chain has 1,304
flops with the three new registers), four-state (82 s) and the top outline
(6 s) pass, and so do the layout checks (SLVT 11.9%, 7.3% and 10.6%;
utilization 53.1%; IR sums 2.599% VDD and 2.722% VSS with ``IR_SUM_ARGS=--eco``)
and flat timing in all four sessions (735 s): in func at SS setup +20.1 ps and
hold +18.1 ps, at FF hold +7.2 ps inside a slice, the slices' outputs into
spine registers +12.0 ps at FF, and the directory address path +112.7 ps at SS
in each of u_slice0 to u_slice3 (from ``u_build.key[12]`` after the ECO, from
``u_build.clearing`` before).

The sequence
------------

The first start built the slice to its views in 63 minutes (06:50 to 07:51
UTC). The second start (07:52 to 11:26 UTC, 214 minutes) kept the slice's
stages and ran the rest:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - the top to GDS
     - 115 min
     - the slice's sign-off (3 jobs), then ``make eco-slice`` (3 threads,
       82 min), the frozen list check and the start of the ECO'd slice's
       sign-off (3 jobs, 86 min, to 10:40)
   * - ``make eco-top``
     - 39 min
     - the top's sign-off (8 jobs, 45 min) and the end of the ECO'd slice's;
       then scan shift, four-state, the clock gate check and the top outline
       on both pairs
   * - layout checks, flat timing
     - 0.5, 12.6 min
     - the ECO'd top's sign-off (11 jobs, 39 min)
   * - layout checks and flat timing after the ECO, both sets of views
     - 0.5, 12.3, 2.2 min
     -

It ended ``22 passed, 0 failed``. The two further DRC draws on each ECO'd
layout (the commands of ``make drc-seeds``, by hand while the sequence ran, at
low priority) all pass: ``--seed 2`` and ``3`` on the ECO'd top, 264 of the
die's 1,320 windows each (7 jobs each, 58 minutes, 177,337 and 174,717 markers
in rules that stock blocks break, not judged), and on the ECO'd slice, 59 of
294 windows each (3 jobs each, 31 and 32 minutes). How far the three draws of
each level overlap has not been counted.

What was not run or not covered: DRC outside the deck's sampled windows and
the draws above; the macros' layouts (empty GDS cells); scan capture with
``scan_mode`` high. The slice's clock report at the tree stage was not written
again for this run (its layout is release run 4's, whose record has it).
