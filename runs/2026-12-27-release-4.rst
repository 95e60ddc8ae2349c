Release run 4: make signoff from a clean checkout, and the ECO on its layouts
===========================================================================

``make signoff THREADS=10 TOP_THREADS=12 SLICE_SIGNOFF_THREADS=3`` ran on a
clean clone of commit ``5961fdb`` in a build folder of its own, from 01:19 UTC.
It is the first ``make signoff`` with both fixes that release run 3 called for:
each register on a slice clock branch net gets a delay chain of its own, and
the ECO round follows a session that leaves router markers with one on their
nets. Both sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``). The sequence of that commit stops before the ECO.

While it ran, the ECO stages of commit ``31e5764`` ran on the same build folder
from a second checkout, as each of their inputs came out of the release:
``make eco-slice`` on the release's routed slice, ``make eco-top`` on its final
top, the sign-off of ``hje_slice_eco`` and ``hje_top_eco``, and after the
release the own checks on the ECO'd layouts (commits ``2b4b75c`` and
``42ab9a1``; section ECO). These stages read the release's databases and
change none of them. This is not yet the single ``make signoff`` through both
levels before and after the ECO that the sequence now runs.

The slice signs off (``SIGNOFF PASS hje_slice``), as run slice-routed-7 had
shown on release run 3's placement. The top fails one real item: two pins of
one net at 331.3 ps of slew at SS against 320 ps. Everything else on the top
passes on the layout, its routing and levels rows failing only on pending rows
that had to go. Flat timing and every own check pass. The ECO'd slice signs
off as well (``SIGNOFF PASS hje_slice_eco``).

Slice
-----

.. image:: hje_slice_release_4.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, macros, pins, power grid
     - 0.8, 0.2, 0.0, 0.0, 0.7 min
     -
   * - global placement, scan, placement
     - 3.7, 0.2, 1.1 min
     -
   * - clock tree, global route
     - 2.3, 9.9 min
     - setup +18.1 ps after the tree; 20,919 cells and 52.9% utilization at
       global route
   * - detailed route
     - 40.6 min
     - 8,337, 1,464, 1,020, 12, 4, 4 and 0 violations
   * - final, GDS, views
     - 1.6, 0.1, 1.7 min, no ECO round
     - setup +60.9 ps, hold +6.1 ps (flow's report)

The slice came out as run slice-routed-7 had it, from the same placement and
tree: the same slack, skew, clock slew and hold cell count. From ``make
clock-report`` on this run's tree and final databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-routed-5
     - release-3
     - release-4
   * - register clock arrival at SS, routed
     - 221.9 to 422.0 ps (200.1)
     - 230.9 to 290.1 ps (59.3)
     - 231.4 to 288.4 ps (57.0)
   * - the same at FF
     - 130.8 to 254.1 ps
     - 140.3 to 187.5 ps (47.3)
     - 140.5 to 185.2 ps (44.7)
   * - skew between registers that talk, SS
     - -189.4 to +163.1 ps
     - -42.0 to +56.2 ps
     - -38.2 to +41.2 ps
   * - the same at FF
     - -118.0 to +100.1 ps
     - -37.6 to +37.7 ps
     - -33.6 to +31.0 ps
   * - hold cells after the tree (scan, functional, SRAM, port)
     - 3,620 (2,865, 13, 31, 711)
     - 836 (313, 8, 6, 509)
     - 839 (316, 8, 6, 509)
   * - hold cells routed (scan, functional, SRAM, port)
     - 7,190 (6,023, 284, 83, 800)
     - 2,381 (1,571, 162, 14, 634)
     - 2,381 (1,565, 165, 18, 633)
   * - sign-off clock skew and worst clock pin slew at TT
     - 200.1 and 47.1 ps
     - 59.3 and 99.5 ps
     - 57.0 and 34.1 ps

Its sign-off, run while the top was built (3 jobs, 24 minutes)::

    PASS  clocks       10 of 10 items passed, 618 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1432 s
    SIGNOFF PASS hje_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +60.9 ps and hold +6.1 ps, clock skew 57.0 ps, worst clock pin slew
34.1 ps at TT (``u_build.field[0]``), port skew 24.9 ps, power 54.0 mW, IR drop
0.34% (VDD) and 0.36% (VSS), cell area 3,645.7 um2, mutants 29 of 30 and 20 of
20, DRC on 59 of the die's 294 windows.

Top
---

.. image:: hje_top_release_4.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 0.7, 2.0, 3.1 min
     - setup +32.9 ps at placement
   * - clock tree
     - 5.9 min
     - setup +22.7 ps, hold +9.6 ps; 3,623 hold cells
   * - global route
     - 45.6 min
     - setup +12.2 ps, hold +1.2 ps
   * - detailed route
     - 34.7 min
     - 8,428, 1,242, 784, 39, 12 and 0 violations
   * - final with its ECO round (one session), GDS
     - 35.4, 0.3 min
     - first pass setup +17.8 ps, hold -14.6 ps; the round added 212 hold
       buffers, rerouted 451 nets (869, 302, 292, 3 and 0 violations), then
       setup +18.7 ps, hold +9.4 ps

The global route took 46 minutes where release run 3's took 33, because the
ECO of the section below ran beside it on 3 threads. No marker was left, so the
round's new second session did not run.

From ``make clock-report`` on this run's tree and final databases:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - top-routed-5
     - release-3
     - release-4
   * - after the tree
     - 5,452
     - 3,647
     - 3,623 (scan 257, functional 396, register file 1,618, slice boundary
       764, port 588)
   * - final (scan, functional, register file, slice boundary, port)
     - 7,104 before its ECO round
     - 5,144 (1,222, 702, 1,791, 810, 619)
     - 5,129 (1,229, 695, 1,790, 796, 619)

The top's registers arrive from 467.2 to 563.3 ps at SS in the final database
(285.7 to 356.0 ps at FF), and registers that talk see -60.5 to +70.7 ps of
skew at SS. The register files' inputs keep the most hold cells, as in release
run 3: the macro's typical-only view asks about 50 ps of hold at every corner.

The top's sign-off (12 jobs, 33 minutes)::

    OPEN  placement    3 of 4 items passed, 46 s
    FAIL  electrical   11 of 13 items passed, 118 s
            fail slew/func/SS: 2 pins over; worst _20441_/A2 0.3313 ns (at most 0.32), u_north_pipe2.spill_q[128]$_DFF_P_/D 0.3312 ns (at most 0.32)
    OPEN  macros       10 of 11 items passed, 404 s
    FAIL  routing      6 of 7 items passed, 771 s
            fail pending/*: nothing fails under the pending row hje_top:routing: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row hje_top:levels: remove the row
    SIGNOFF FAIL hje_top (not signed off): 23 passed; failed: routing, electrical, levels; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults, record

Routing and levels pass on the layout: no router marker is left, and the
slice's verdict is PASS. They fail only because the pending list of commit
``5961fdb`` still held rows for them, which have been removed since. Slack
passes at every corner and mode (setup +18.7 ps at SS, hold +9.4 ps at FF), with
clock skew 82.5 ps, latency 553.5 ps, clock slew 33.5 ps, port skew 27.0 ps,
power 339.0 mW, IR drop 2.26% (VDD) and 2.36% (VSS), LVS, and DRC on 264 of the
die's 1,320 windows. The placement and macro items still read the slices as
bounding boxes (their 'tool:' rows stay).

The electrical failure is real. ``fifo_data[640]``, the FIFO's output bit into
the north pipe, is driven by ``_20439_`` (INVx1 at 162.7, 215.2 um) to two loads
at 163.5, 303 um, 88 um away. The release's final stage did not print slew;
on the same database the final stage of commit ``36a9138`` reads the worst slew
12% over its limit before the round (run top-slew-1). The release's round
repaired 13 nets without a margin, and sign-off then read 331.3 ps on this one. The top's global-route repair ran
without the slew and capacitance margins that the slice's has (20% and 10%).
The fix (section Fix below) gives it those margins, and makes the final stage
call its ECO round whenever a pin is within a tenth of its slew limit, with a
10% margin in the round's repair.

Own checks
----------

Scan shift (233 s: four slice chains of 1,300 and 1,301 flops, eight top chains
up to 4,912 flops with 32 lockup latches), four-state (86 s), the clock gate
check (15 s), the layout checks (SLVT 11.3%, 7.3% and 10.2% of the chip;
utilization 52.9%; channels 9.6 um; pin sides; IR sums 2.597% VDD and 2.722%
VSS against 3%) and the top outline pass. Flat timing passes in all four
sessions (31 items each): in func at SS setup +18.7 ps and hold +18.5 ps, at FF
setup +198.4 ps and hold +6.1 ps (inside a slice), with the slices' outputs into
spine registers at +10.6 ps against the 5 ps crossing margin.

The sequence took 244 minutes (01:19 to 05:23 UTC) and ended with
``10 passed, 1 failed`` (``failed steps: top-signoff``), against 219 minutes for
release run 3. The slice's detailed route took 40.6 minutes (35.4 in run 3) and
the top's global route 45.6 (33.2), with the ECO and a CI run sharing the
machine.

ECO
---

.. image:: hje_slice_eco_release_4.png

``make eco-slice THREADS=3`` (commit ``31e5764``) started once the release's
slice had its views, on that routed database and its SPEF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis of the patched RTL, changed cones
     - 0.8, 0.5 min
     - 17,480 cells; endpoints ``u_directory.u_macro/addr_in[0..7]`` and
       ``u_build.field[1:0]``, and the three ``bucket_hash`` registers that the
       patched RTL keeps
   * - apply
     - 93 min, 88 of it in the router
     - 24 cells of the old cones removed (16 gates and 8 hold buffers), 391
       cells of the new cones and 5 hold buffers added, none moved; 516 nets
       rerouted (1,629, 625, 611, 8 and 0 violations)
   * - final, GDS, views
     - 2.1, 0.2, 2.2 min
     - setup +39.1 ps, hold +7.2 ps; directory address slack +380.8 ps before
       and +107.3 ps after, at SS

The ECO changes 420 of the slice's 24,559 standard cells (1.71%, limit 3%), as
slice-eco-1 did on release run 3's slice with 22 removed. The committed frozen
list still named release run 3's hold buffers, and ``make eco-frozen-check``
failed on it (8 names removed and not listed, 6 listed and not removed, and
the cell count 24,566 against 24,559). ``make eco-frozen-write`` then brought
``signoff/hje_slice_eco.toml`` to this run's apply report (commit ``2b4b75c``),
and the sign-off ran on it (3 jobs, 26 minutes)::

    PASS  frozen       5 of 5 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  clocks       10 of 10 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 1565 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hje_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Frozen passes on pins, pin order, outline and placement, with every ``except``
name matching a change. Equivalence holds against the patched RTL's synthesis
for all 5,206 registers and 803 macro inputs, and ``eco_changed_pct`` is 1.7102.
Setup is +39.1 ps, from ``u_build.write_phase`` to a context's clock gate
enable (the pre-ECO slice has +60.9 ps; why that path lost 21.8 ps has not been
read), and hold +7.2 ps. The worst clock pin slew is now 50.1 ps at TT on the new
``u_program.shadow_hash`` register (limit 60 ps), where the pre-ECO slice has
34.1 ps. Mutants of the patched RTL: 28 of 30 (the listed clock gate one, and
bit 4 of the CRC's final inversion stuck at 0, which flips one bucket bit for
every key alike and so only renames buckets).

The top after the ECO (``make eco-top``) reads the ECO'd slice views. Its
synthesis is the pre-ECO one, since the only patched RTL file,
``rtl/hje_bucket_index.sv``, is the slice's. Its final stage found setup
+18.7 ps, hold +9.4 ps and no router marker on the ECO'd views, ran no round,
and wrote a database identical to the pre-ECO top's (same SHA-256). It took 4.1
minutes, the GDS 0.2 and the views 1.9.

Its sign-off (5 jobs beside the release's, 70 minutes, most of them in DRC)::

    FAIL  electrical   11 of 13 items passed, 525 s
            fail slew/func/SS: 2 pins over; worst _20441_/A2 0.3313 ns (at most 0.32), u_north_pipe2.spill_q[128]$_DFF_P_/D 0.3312 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 4135 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL hje_top_eco (not signed off): 25 passed; failed: electrical; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults, record

The same two pins fail as before the ECO, since the database is the same, and
``levels`` reads the ECO'd slice's PASS. The electrical rows of both top
configurations are now in the pending list, with the fix below. Mutants of the
patched top: 28 of 30 and 19 of 20 (the check passes). The control survivor is
the listed directory clear address bit. One survivor of the whole set is an
inverted input bit of ``u_slice0``'s CRC step, which complements every key bit
going in and, the CRC being affine, XORs every bucket with one constant: it
renames buckets, like the slice's surviving CRC mutant. The other is a miss of
the top's patched bench: ``u_slice1.u_program.shadow_hash`` loading from the
configuration data in every cycle instead of on writes of word 0 only. No run
leaves the hash bit's position of the configuration data otherwise than word 0
set it, before a table starts, so none sees the bucket function change. It needs
such a phase in the ``tables`` run, which has not been written.

Own checks after the ECO, on the ECO'd netlists and databases: scan shift (slice
chains of 1,304, 1,301, 1,301 and 1,300 flops; the three new registers join the
chain behind ``u_build.field[1]``), four-state, the top outline, the layout
checks (SLVT 11.9%, 7.3% and 10.7%; utilization 53.1%; IR sums 2.599% VDD and
2.722% VSS, read from the ECO runs with ``IR_SUM_ARGS=--eco``) and flat timing
in all four sessions pass (35 items each; func SS setup +18.1 ps and hold
+18.5 ps, FF hold +7.2 ps inside a slice, slices' outputs into spine registers
+10.8 ps). The directory address path reads +380.8 ps at SS in each of
u_slice0 to u_slice3 before the ECO and +112.7 ps after it (flat timing's
``directory_*`` items, func SS; from the key register ``u_build.key[12]`` after
the ECO, from ``u_build.clearing`` before).

Further DRC draws on the ECO'd slice (``--only drc --seed 2`` and ``3``, 3
jobs each): both pass on 59 of the die's 294 windows (28,121 and 29,554 markers
in the rules that stock blocks break, not judged). How far the three draws
overlap has not been counted. The two further draws on the ECO'd top were not
run: its DRC took 69 minutes of its sign-off on 5 jobs, and two more would not
have ended within the session.

Fix
---

Run top-slew-1 ran the final stage of commit ``36a9138`` (slew trigger, and a
10% slew and capacitance margin in the ECO round's repair) on a copy of this
run's routed top, with 6 threads, in a build folder of its own. The global
route's new margins need the top to be built again from its tree, which has
not been done.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - top-slew-1
   * - worst slew against its limit, flow, first pass
     - not printed
     - 12.0% over
   * - the round's slew repair
     - 13 nets, 21 buffers
     - 34 nets, 64 buffers and 2 resized cells
   * - hold buffers in the round, router violations left
     - 212, none
     - 211, none
   * - after the round: setup, hold, worst slew (flow)
     - +18.7 ps, +9.4 ps, not printed
     - +17.3 ps, +8.8 ps, 3.8% over
   * - sign-off slew over the limit at SS
     - 2 pins, 331.3 ps (``fifo_data[640]``)
     - 1 pin, 332.2 ps (``_04072_``)

``signoff run --only parasitics,electrical,slack,routing,clocks`` on it (a
partial run, no verdict) passes slack, routing and clocks and leaves one pin
over: ``_20808_/A`` at 332.2 ps. Its net ``_04072_`` runs from the QN of
``u_fifo2.head_q[13]`` (an SDFHx1 at 145.4, 167.7 um) to a scan input 41 um
away and to an INVx1 at 150.3, 269.2 um, 106 um away, and the flow's own
reading after the round (3.8% over) agrees with sign-off's. Why the round's
repair left that net has not been read: it may be one that the round changed
and timed on placement estimates, which read up to a fifth lighter than
extraction on a tenth of the nets. The ``electrical`` rows stay pending with
that figure. A top built again with the global route's margins is the next
step.
