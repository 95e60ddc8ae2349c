Top run 5: supply stacks cut to the deck, notch straps from the first row, hold margin behind the slices
=========================================================================================================

Run top-routed-5 rebuilt ``hje_top`` from synthesis in a build folder of its
own, at commit ``4c27053``, on slice run 5's views (build folder of
slice-routed-5), at 6 threads through detailed route, by each stage's own
command from ``make -n top-final`` (so that make's slice prerequisites, whose
stamps in that folder predate the last flow changes, did not rebuild the
slice), then ``top-gds`` at 8 threads.

.. image:: hje_top_routed_5.png

Changes from run top-routed-4
-----------------------------

- Supply grid: the M5-to-M8 via stacks keep at most eight rows of cuts
  (``add_pdn_connect -max_rows 8``, core and FIFO grids). Under the 2.0 um M8
  straps the full stacks had 25 and 26 rows, with M6 pads 1.926 um tall
  (M6.W.2 allows 0.64 um) and 26-row V7 arrays beyond the M7 pads of the
  25-row V6 arrays under them (V7.M7.EN.1). Their M6 pads are now 0.6 um
  tall.
- Notch straps: the M5 supply straps in each notch start at the rail of the
  notch's first row (0.72 um above the notch floor) instead of the floor, where
  the result wires come down to the slices' M5 pins; 14 straps were cut
  back, no via removed.
- Hold margin behind the slices: while the top repairs hold (after the tree, at
  global route and in the ECO round), the 1,068 registers that capture slice
  outputs carry 25 ps more hold uncertainty than the SDC's 10 ps
  (``flow/hje_top/margins.tcl``). The slice's Liberty view has one arc per
  output, written from the late paths: at FF the top read 180.6 ps from
  ``clk`` to ``res_data[49]`` in run 4, where flat timing read 162.9 ps.
- Global route repairs hold with a 15 ps margin (was 10).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 0.9, 2.8, 2.7 min
     - 14 notch straps cut back; setup +32.9 ps placed, 24,347 cells
   * - clock tree
     - 7.1 min
     - setup +32.3 ps, hold +9.6 ps, 5,452 hold cells (run 4: 4,848), 219
       delay cells, 30,745 cells
   * - global route
     - 45.7 min
     - no overflow, setup +22.3 ps, hold +1.0 ps (run 4: -4.7). Hold repair
       found 2,195 endpoints short of its margins and this time inserted
       cells (30,745 to 32,397 cells), each one followed by an incremental
       route of the die: 40 minutes of the stage
   * - detailed route
     - 77 min
     - 10,432, 1,476, 1,009, 29, 1 and 1 violations in six passes
   * - final, first pass
     -
     - setup +14.8 ps, hold -8.4 ps, 1 router violation: ECO round
   * - ECO round, first session
     -
     - 34 slew buffers, 122 hold buffers, 308 nets; the router stopped on a pin
       without access (DRT-1231, ``u_fifo3.next_q[47]/SE``)
   * - ECO round, second session
     -
     - the same edits, 309 nets with that pin's; 994, 283, 280, 3 and 1
       violations in five router passes
   * - final, after the round
     - 69.5 min for the stage
     - setup +12.2 ps, hold -7.1 ps, 1 router violation
   * - GDS (8 threads)
     - 0.3 min
     - merged with slice run 5's stream

The router's last marker is an M3 spacing marker between the VDD via stack of
an M5 strap and a hold buffer's output into an ingress register's scan input,
at (144.35, 4.05) um in the south ingress patch. The north notches' floor,
where run 4 kept 14 markers and a short, is clean.

The hold miss left after the round is a scan input in the north output pipe,
``u_north_pipe0.spill_q[162]/SI``, driven straight from ``out_data[51]``, whose
register is clocked 44.9 ps earlier at FF (292.6 ps against 337.5 ps): -7.1 ps.
Run 4 missed by 7.2 ps on ``spill_q[133]`` of the same group. No cell stands
between the two registers after the round; whether the round's repair saw
this endpoint short on the parasitics it read was not looked at. The group's
scan inputs want delay cells before the round, as the slice's global route
gives its scan inputs (``delay_scan_inputs``).

Sign-off
--------

``signoff run signoff/hje_top.toml --record`` (build/signoff/hje_top, 6
jobs, slice run 5's views and stream under ``[[macro]]``, 65 minutes)::

    SIGNOFF FAIL hje_top (not signed off): 23 passed; failed: drc, lvs; open: placement, macros, routing, slack; not applicable: frozen, antenna, rebuilt, faults, record

drc and lvs failed only because their pending rows had to go: the deck, on
264 of the die's 1,320 windows, finds none of the rules that it judges broken
(run 4: M6.W.2 657, V7.M7.EN.1 120, M5.S.2 6), and LVS finds no short and no
open. The two rows are removed; lvs was run again alone with them removed
(``signoff run --only lvs``, build/signoff/hje_top_lvs, see the last section),
and drc was not run again (65 minutes with the rest). The run wrote the top's
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - setup / hold (ps)
     - +26.5 / -7.2 (one endpoint)
     - +25.3 / -7.1 (two endpoints: a scan input by 7.1 ps, a FIFO macro's
       write data pin by 0.8 ps)
   * - router markers, LVS shorts
     - 14, 1
     - 1, 0
   * - DRC rules broken on the sampled windows
     - 3 (783 markers)
     - 0
   * - clock pin slew at TT (limit 60 ps)
     - 34.7 ps
     - 33.7 ps
   * - clock skew, latency at SS
     - 77.7 ps, 552.6 ps
     - 83.0 ps, 553.0 ps
   * - static drop, VDD / VSS
     - 2.25% / 2.29%
     - 2.26% / 2.36%
   * - cells placed, cell area
     - 30,680, 4,949 um2
     - 32,553, 5,102 um2
   * - power (mW)
     - 339.3
     - 339.5
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The M5-to-M8 stacks with eight cut rows in place of 25 raised the VSS drop by
0.07 points.

Own checks
----------

On the final netlists and databases of this run and slice run 5: scan shift
(eight top chains of 4,909 to 237 flops, 32 lockup latches, 16 slice chains),
four-state and top outline pass. Flat timing (``make flat-timing-check``)
passes both SS sessions and fails both FF sessions only on the 7.1 ps hold miss
of the spine's scan input that sign-off reads too: the slices' outputs into
the FIFO input registers keep +11.2 ps at FF and +29.9 ps at SS against the
5 ps crossing margin (run 4: -14.7 and +1.0 ps); setup +25.6 ps at SS; inside
the slices hold +9.4 ps at FF; spine registers 17.6 ps ahead to 5.1 ps behind
the slices' at FF.

With the rows removed
---------------------

``signoff run signoff/hje_top.toml --only lvs`` (build/signoff/hje_top_lvs,
4 jobs, 11 minutes) on the same layout: ``PASS lvs 7 of 7 items passed``.
