Top global route cleared
========================

Two runs of ``hje_top`` after run top-cts-1, whose global route did not
converge. Run top-cts-2 (``TOP_BUILD=build/hje_top2``, on the slice views of
slice run 2's global route) found the causes, and run top-routed-1
(``make top-final TOP_ONLY=1 SLICE_VIEWS=routed``, on the global-route views of
slice run 3) took the fixes into detailed routing.

Causes
------

Three things crowded the south edge and the rest of the spine.

- About 400 south pins were placed 0.096 µm apart beside their cells, up to 39
  in 2 µm, which pulled the ingress logic into a 4 x 9 µm patch.
- ``scan_en`` reached its 7,325 pins unbuffered, since repair leaves a net
  under case analysis alone. Global route reported a net of degree 7,326.
- Synthesis left one TIEHI cell whose net ran across the die to 1,031 pins
  (FIFO write masks and the register-reset synchronizer).

The setup miss of top-cts-1 (-59.9 ps on the ``u_merge`` clock gating checks)
came from hold repair, which was allowed to break setup and put three buffers on
``m_axis_result_tready`` ahead of its whole fanout::

    1    0.6   10.7   28.7 1025.1 v hold3982/Y (BUFx2_ASAP7_75t_R)
    1    0.6   10.7   28.2 1053.3 v hold3550/Y (BUFx2_ASAP7_75t_R)
    ...
                            -59.9   slack (VIOLATED)

Fixes
-----

The pins now stand at least 0.144 µm apart, which spreads them over the whole
spine (at most 29 in 2 µm). Each tie load gets its own tie cell (1,030 TIEHI
and 112 TIELO). ``scan_en`` is freed from case analysis while repair runs and
gets a buffer tree. Hold repair first runs without breaking setup and then
mends what is left at a cost to setup. The ECO round of the final stage now runs
in a session of its own on the database written before extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
     - top-cts-2
     - top-routed-1
   * - cells after the tree
     - 34,519
     - 35,674
     - 35,623
   * - hold buffers after the tree
     - 10,446
     - 5,683
     - 5,659
   * - setup / hold after the tree (ps)
     - -59.9 / +7.2
     - +18.3 / +7.3
     - +18.3 / +7.3
   * - spine minus slice register arrival, SS / FF (ps)
     - -4.0 / -5.0
     - -5.3 / -7.0
     - -2.5 / -5.3
   * - global route overflow
     - 119, not converged
     - 0 (19.5 min)
     - 0
   * - setup / hold at global route (ps)
     - not reached
     - +19.1 / -11.6
     - +20.8 / -11.9

At global route the hold misses are the FIFO input registers behind the slices'
``res_data`` outputs at FF, where the slice launches 51 ps ahead of the
registers' clock. Hold repair inserted no buffer on global-route parasitics
(RSZ-0064 in both passes); the same repair on placement parasitics inserted
1,997 and met hold, so these are left to the ECO round on extracted parasitics.

Detailed routing
----------------

Run top-cts-2 was stopped in its second pass (13,129 and 2,212 violations) to
give its cores to top-routed-1. Run top-routed-1 (9 threads, beside the slice's final stage) went down to 39
violations in five passes::

    [INFO DRT-0199]   Number of violations = 12766.
    [INFO DRT-0199]   Number of violations = 2256.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 39.

The fifth pass took about an hour at 9 threads for five violations, and the
sixth had not finished when this record was written, so the top has no routed
database yet.

Not run here: the top's extraction, ECO round, GDS and sign-off, flat timing,
the top halves of the scan-shift and four-state simulations, and the IR sum.
