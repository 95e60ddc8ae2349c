Release run 2: make signoff from a clean checkout, through the own checks
==========================================================================

``make signoff THREADS=8 TOP_THREADS=12 SLICE_SIGNOFF_THREADS=3`` ran on a
clean clone of commit ``feb6acd`` in a build folder of its own, from 09:21 UTC,
beside runs top-routed-6 to 8 (4 to 6 threads) for most of its time. That
commit's flow is run top-routed-5's recipe; ``TOP_THREADS`` (new in it) gave
the top 12 threads while the slice kept 8.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, macros, pins, power grid
     - 0.9, 0.2, 0.0, 0.0, 0.8 min
   * - global placement, scan, placement
     - 3.9, 0.3, 1.3 min
   * - clock tree, global route, detailed route
     - 2.3, 22.2, 60.1 min
   * - final, GDS, views
     - 2.2, 0.2, 1.8 min

The slice's views were ready after 96 minutes, with the same stage reports as
run slice-routed-5. Its sign-off, run while the top was built::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with run slice-routed-5's figures (cell area 3,991.6 um2, power 54.0 mW, setup
+103.9 ps, hold +7.2 ps); ``lock`` is not applicable in a build location where
sign-off finds no locked limits to compare

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 0.9, 2.5, 2.9 min
     -
   * - clock tree, global route
     - 7.1, 44.8 min
     - as run top-routed-5
   * - detailed route
     - 44.4 min
     - 10,432, 1,476, 1,009, 29, 1 and 1 violations, as run top-routed-5
   * - final with its ECO round (two sessions, the first stopped with
       DRT-1231 on ``u_fifo3.next_q[47]/SE``), GDS
     - 52.3, 0.3 min (155 minutes for the top)
     - setup +12.2 ps, hold -7.1 ps, 1 router violation, as run top-routed-5

At 12 threads the top came out line for line as run top-routed-5, which ran at
6 (stage reports of the tree, global route, detailed route and final stage).

Its sign-off (``signoff run signoff/hje_top.toml``, 12 jobs, 45 minutes)::

    SIGNOFF OPEN hje_top (not signed off): 25 passed; open: placement, macros, routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults

Every miss is a pending row, so the verdict is open rather than failed, and
``make signoff`` counts the step as passed. They are run top-routed-5's: hold
-7.1 ps at FF in func and shift at ``u_north_pipe0.spill_q[162]``'s scan input
(2 of 16,502 endpoints, 8.0 ps in all), the one M3 router marker at
(144.35, 4.05) um, and the placement and macro items that read the slices by
their bounding boxes. DRC passes on the deck's 264 sampled windows and LVS
passes, the first release run where both do.

Own checks
----------

Scan shift (265 s), four-state (105 s), the layout checks (SLVT 8.6%, 6.8%
and 8.2%; utilization 54.5%; channels 9.6 um; pin sides; IR sums 2.637% and
2.715%) and the top outline pass, with run top-routed-5's figures. Flat timing
(``make flat-timing-check``, 17 minutes at 12 threads) passes both SS sessions
and fails both FF sessions on the one hold miss that sign-off reads too
(-7.1 ps, -8.0 ps in all, the spine scan input above), so its step fails.

The sequence took 320 minutes in all (09:21 to 14:41 UTC) and ended with
``8 passed, 1 failed`` (``failed steps: flat-timing``). It is the first
``make signoff`` from a clean checkout to run every step.
