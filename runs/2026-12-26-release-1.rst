Release run 1: make signoff from a clean checkout
==================================================

``make signoff THREADS=8 SLICE_SIGNOFF_THREADS=3`` ran on a clean clone of
commit ``3582d3f`` in a build folder of its own, from 03:23 UTC, beside run
top-routed-5 (6 threads) for most of its time.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, macros, pins, power grid
     - 0.9, 0.2, 0.0, 0.0, 0.9 min
   * - global placement, scan, placement
     - 4.1, 0.3, 1.3 min
   * - clock tree, global route, detailed route
     - 2.6, 23.1, 61.8 min
   * - final, GDS, views
     - 2.1, 0.2, 1.7 min

The slice's views were ready after 99 minutes. Its stage reports (clock tree,
global route, final) are the same as run slice-routed-5's, line for line:
setup +103.9 ps, hold +7.2 ps. Its sign-off, run while the top was built::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there, as sign-off found no locked limits to compare in that build location;
its figures are those of run slice-routed-5 (cell area 3,991.6 um2,
power 54.0 mW, setup +103.9 ps, hold +7.2 ps).

Top
---

The top was built by commit ``3582d3f``'s flow, that is run top-routed-4's
recipe, on the slice views above, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 0.9, 2.6, 3.5 min
     -
   * - clock tree, global route
     - 8.7, 20.5 min
     -
   * - detailed route
     - 57.9 min
     - 10,077, 1,365, 1,027, 44, 19 and 13 violations
   * - final with its ECO round (two sessions, the first stopped with
       DRT-1231), GDS
     - 93.6, 0.3 min
     - setup +41.9 ps, hold -12.3 ps, 13 router violations

The top's views were ready after 188 minutes. Its hold and router figures
differ from run top-routed-4's (-7.2 ps, 14 markers), which was built on slice
run 4's views at 6 threads with its final stage at 8.

Its sign-off (``signoff run signoff/hje_top.toml``, 8 jobs, 46 minutes)::

    SIGNOFF FAIL hje_top (not signed off): 23 passed; failed: lvs; open: placement, macros, routing, drc, slack; not applicable: lock, frozen, antenna, rebuilt, faults

This is commit ``3582d3f``'s top, so it shows again what run top-routed-5
mends: DRC breaks M6.W.2 (654 markers) and V7.M7.EN.1 (120) in the supply
stacks and M5.S.1 and M5.S.2 (2 and 4) at the north notches' floor, where the
router also left its 13 markers (sign-off's routing check reads 12 on M5
against VSS strap ends and 2 on M4 to u_slice3's body); lvs failed only on its
pending row, as no short is left.
Hold misses by 12.3 ps at FF and 4.5 ps at TT on the same group of scan inputs
as runs top-routed-4 and 5 (``u_north_pipe0.spill_q[183]``, straight from
``out_data[46]``).

The run was stopped at landing while its own checks ran (scan shift first),
so they, and ``make signoff``'s closing count, have no result from this run.
