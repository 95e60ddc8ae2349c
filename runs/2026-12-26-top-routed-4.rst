Top run 4: leaves at their registers, hold cells, an ECO round
================================================================

Run top-routed-4 rebuilt ``hje_top`` from synthesis in a build folder of its
own, by ``make top-final TOP_ONLY=1 THREADS=6`` on the views of slice run 4
(build folder of slice-routed-4). The final stage (extraction and the ECO
round) ran again at 8 threads, with ``::eco_route_passes`` raised from 2 to 4,
by the stage's own command from ``make -n``; by then the view folder held
slice run 5's views, and the GDS merge took slice run 5's stream. Slice run 5's
abstract LEF is the same as run 4's byte for byte, and its mean register
latency is 2.7 ps (slow) and 1.7 ps (fast) later, so synthesis to detailed
route were balanced to a slice 2 to 3 ps early.

.. image:: hje_top_routed_4.png

Changes from run top-routed-3
-----------------------------

- Clock leaves: after the tree is built, each leaf buffer moves to the middle
  of its loads, and a leaf whose loads span more than 30 um is split with a
  copy of its buffer (``flow/common/clock.tcl``). In run 3 the FIFO input
  registers' leaves stood 45 to 55 um east of their registers, and flat timing
  read 28.8 ps of wire delay on the last clock net of a failing hold path.
  The step moved 252 of 499 leaves and added 70.
- Hold cells: the kit's hold buffers HB1xp67 to HB4xp67, barred with every
  ``*xp*`` cell, are free while the tree stage repairs hold. It inserted 4,848
  HB4xp67 where run 3 had about 10,700 BUFx2; the south ingress patch that kept
  78 router markers in run 3 held 369 cells instead of 439 after the tree.
- ECO round: every placed cell is held (LOCKED) while the incremental global
  route ends, since that step legalizes every cell again and, reading the
  slices by their bounding boxes, found no site for 130 notch cells in run 3
  (DPL-0036); the top's incremental route may end congested
  (``-allow_congestion``; without it, it stopped with GRT-0232 on run 3's
  database); new cells keep one site from their neighbours; the router runs
  passes 0 to 4.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement (6 threads)
     - 0.8, 2.8, 2.8 min
     - setup +32.9 ps placed, 24,347 cells
   * - clock tree
     - 7.6 min
     - setup +32.3 ps, hold +8.7 ps, 4,848 hold cells, 219 delay cells,
       30,133 cells
   * - global route
     - 17.8 min
     - no overflow, setup +21.1 ps, hold -4.7 ps (run 3: -13.6); hold repair
       on global-route parasitics again inserted nothing (RSZ-0064)
   * - detailed route
     - 72 min
     - 10,357, 1,503, 1,002, 33, 16 and 16 violations in six passes
   * - final, first pass (8 threads)
     - 
     - setup +38.0 ps, hold -17.2 ps, 16 router violations: ECO round
   * - ECO round
     - 
     - 230 hold buffers, 496 nets routed again; 1,274, 326, 324, 15 and 14
       violations in five router passes
   * - final, after the round
     - 46.5 min for the stage
     - setup +42.8 ps, hold -7.2 ps, 14 router violations

A first final stage with passes 0 to 2 only was stopped after its pass 1 (326
markers); its log is not part of the record.

The 14 router markers all lie at y = 336.9 um, the north notches' edge, where
result wires to the slices' pins pass the ends of M5 VSS straps (13 M5
spacing, end-of-line and short markers, one M4 spacing marker to the slice
body). The south ingress patch is clean.

Sign-off
--------

``signoff run signoff/hje_top.toml --record`` (build/signoff/hje_top, 11
jobs, slice run 5's views and stream under ``[[macro]]``)::

    SIGNOFF FAIL hje_top (not signed off): 20 passed; failed: clocks, electrical, levels, record; open: placement, macros, routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, faults

clocks, electrical, levels and record failed only because their pending rows
had to go: clock pin slew is 34.7 ps at TT (run 3: 127.4 ps on 364 pins), no
data pin is over its slew limit (run 3: 45 pins), the slice's run is PASS on
the same stream, and the run wrote the top's figures to ``runs/signoff.csv``.
With those rows removed, ``signoff run --only clocks,electrical,levels,record``
(build/signoff/hje_top_pending) passes clocks, electrical and levels; record
stops there with "the checks that ran gave no figure", since a partial run
has no figures to compare, and is judged again only by the next whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - setup / hold (ps)
     - +27.9 / -15.3 (135 endpoints)
     - +26.5 / -7.2 (one endpoint, a scan input at FF)
   * - router markers, LVS shorts
     - 93, 10
     - 14, 1
   * - clock pin slew at TT (limit 60 ps)
     - 127.4 ps, 364 pins over
     - 34.7 ps
   * - clock skew, latency at SS
     - not kept in run 3's record
     - 77.7 ps, 552.6 ps
   * - static drop, VDD / VSS
     - 2.25% / 2.29%
     - 2.25% / 2.29%
   * - cells placed, cell area
     - 36,504
     - 30,680, 4,949 um2
   * - power (mW)
     - 339.0
     - 339.3
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

DRC, on the deck's 264 of 1,320 windows, finds three rules broken:
M6.W.2 (657 markers, M6 taller than 0.64 um at M5 supply straps under the
2.0 um M8 straps, so in the M5-to-M8 via stacks as the sites read),
V7.M7.EN.1 (120, M7-to-M8 supply vias) and M5.S.2 (6, the router's markers at
the north notches' edge). The same deck on run top-routed-3's stream (build
folder top3_drc) found these and, in the south ingress patch, M4 and V4
spacing markers that run 4 no longer has.

Own checks
----------

On the final netlists and databases of this run and slice run 5: scan shift
(eight top chains of 4,909 to 237 flops, 32 lockup latches, 16 slice chains;
slice chains of 1,301, 1,301, 1,301 and 1,300 flops), four-state, top outline,
SLVT (slice 8.6%, top 7.2%, chip 8.3%), utilization (54.5%), channels (9.6
um), pin sides and the IR sum (2.62% VDD, 2.65% VSS against 3%) pass. Flat
timing fails in all four sessions on the 5 ps hold margin from the slices'
``res_data`` registers to the FIFO input registers: +2.6 and +1.0 ps at SS,
-14.7 ps at FF (run 3: -9.0 and -25.3 ps); setup +29.6 ps at SS; inside the
slices hold +31.3 ps.
