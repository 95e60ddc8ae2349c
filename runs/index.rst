Run records
===========

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV, 10% on the typical-only macro views and 30 ps setup uncertainty. Placed
runs have ideal clocks; later runs have their trees, and routed figures come
from extraction. Hold is the worst at SS and FF. The SRAM and register-file
timing rests on typical-only views, so every slack here is an estimate.
``signoff.csv`` holds the figures of the recorded sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `contexts <2026-12-24-contexts.rst>`_
     - hje_slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,785 to 10,294 (with macros)
   * - `slice-place-8 <2026-12-24-slice-placed.rst>`_
     - hje_slice
     - detailed placement, NUM_CONTEXTS 8
     - +117
     - 0
     - not run
     - not run
     - not run
     - 2,892
   * - `slice-place-12 <2026-12-24-slice-placed.rst>`_
     - hje_slice
     - detailed placement, NUM_CONTEXTS 12
     - +169
     - 0
     - not run
     - not run
     - not run
     - 3,193
   * - `top-place-1 <2026-12-24-top-placed.rst>`_
     - hje_top
     - detailed placement, synchronizer free
     - -162
     - not kept
     - not run
     - not run
     - not run
     - about 4,250
   * - `top-place-2 <2026-12-24-top-placed.rst>`_
     - hje_top
     - detailed placement, synchronizer at the spine's middle
     - +65
     - 0
     - not run
     - not run
     - not run
     - 4,253
   * - `slice-routed-1 <2026-12-25-slice-routed.rst>`_
     - hje_slice
     - detailed route, second pass, stopped; trial outline
     - +15 at global route
     - 0
     - -3 ps at global route
     - 0
     - 2,886 (stopped)
     - 3,761
   * - `slice-routed-2 <2026-12-25-slice-routed.rst>`_
     - hje_slice
     - GDS and sign-off; outline fixed at 53%
     - +56.8
     - 0
     - +1.0 ps
     - 0
     - 0
     - 3,688 (taps aside)
   * - `top-cts-1 <2026-12-25-top-cts.rst>`_
     - hje_top
     - clock tree; global route stopped with overflow
     - -59.9
     - -173
     - +7.2 ps
     - 119
     - not run
     - 5,323
   * - `slice-routed-3 <2026-12-25-slice-routed-3.rst>`_
     - hje_slice
     - GDS and sign-off; ECO round failed (DRT-1231)
     - +30.7
     - 0
     - -31.6 ps
     - 0
     - 0
     - 3,902 (taps aside)
   * - `top-cts-2 <2026-12-25-top-routed.rst>`_
     - hje_top
     - detailed route, second pass, stopped
     - +19.1 at global route
     - 0
     - -11.6 ps at global route
     - 0
     - 2,212 (stopped)
     - 5,539
   * - `top-routed-1 <2026-12-25-top-routed.rst>`_
     - hje_top
     - detailed route, not finished
     - +20.8 at global route
     - 0
     - -11.9 ps at global route
     - 0
     - 39 in its sixth pass
     - 5,532
   * - `slice-routed-4 <2026-12-25-slice-routed-4.rst>`_
     - hje_slice
     - GDS and sign-off; clocks on M5 and M6, no ECO round
     - +49.3
     - 0
     - -0.5 ps
     - 0
     - 0
     - 3,871 (taps aside)
   * - `top-routed-2 <2026-12-25-top-routed.rst>`_
     - hje_top
     - GDS and sign-off without DRC; six router passes, no ECO round
     - -6.1
     - -6.1
     - -8.8 ps
     - 0
     - 39
     - 5,532 at global route
   * - `top-routed-3 <2026-12-25-top-routed-3.rst>`_
     - hje_top
     - rebuilt on the routed slice's views; GDS and sign-off without DRC; ECO round stopped in legalization
     - +27.9
     - 0
     - -15.3 ps
     - 0
     - 93
     - 5,451 at global route
   * - `slice-routed-5 <2026-12-26-slice-routed-5.rst>`_
     - hje_slice
     - GDS and whole sign-off, SIGNOFF PASS; leaves at their registers
     - +103.9
     - 0
     - +7.2 ps
     - 0
     - 0
     - 3,992
   * - `top-routed-4 <2026-12-26-top-routed-4.rst>`_
     - hje_top
     - rebuilt with leaves at their registers and hold cells; ECO round; GDS and whole sign-off with DRC
     - +26.5
     - 0
     - -7.2 ps
     - 0
     - 14
     - 4,949
   * - `top-routed-5 <2026-12-26-top-routed-5.rst>`_
     - hje_top
     - rebuilt with supply stacks cut to the deck and a hold margin behind the slices; ECO round; GDS and whole sign-off with DRC, which is clean
     - +25.3
     - 0
     - -7.1 ps
     - 0
     - 1
     - 5,102
   * - `release-1 <2026-12-26-release-1.rst>`_
     - both
     - ``make signoff`` from a clean clone of ``3582d3f``; slice signed off, top's sign-off as run top-routed-4's; stopped at landing in the own checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - `top-routed-6 to 8 <2026-12-26-top-routed-6.rst>`_
     - hje_top
     - final stage again on run top-routed-5's routed database with the new ECO round (estimates for changed nets, marker nets rerouted; runs 7 and 8 hold to 10 ps, run 8 on light estimates); flow's final report, no sign-off
     - +12.8, +14.7, +14.3
     - 0
     - -3.7, -1.4, +7.0 ps
     - 0
     - 0
     - 
   * - `release-2 <2026-12-26-release-2.rst>`_
     - both
     - ``make signoff`` from a clean clone of ``feb6acd``, every step; both levels line for line as slice-routed-5 and top-routed-5; slice SIGNOFF PASS, top open on its pending rows; 8 steps passed, flat timing failed
     - +25.3
     - 0
     - -7.1 ps
     - 0
     - 1
     - 5,102
   * - `top-routed-8 sign-off <2026-12-26-top-routed-8-signoff.rst>`_
     - hje_top
     - run top-routed-8's final layout under sign-off's slack, routing and clocks checks, and flat timing: all pass
     - +24.5
     - 0
     - +7.0 ps
     - 0
     - 0
     - 
   * - `slice-routed-6 <2026-12-26-slice-routed-6.rst>`_
     - hje_slice
     - run 5's placement with gates on ICGx4, gate groups and ungated leaves balanced and chains restitched after the tree; routed, extracted, GDS, views; whole sign-off run, only ``record`` fails (figures moved)
     - +33.2
     - 0
     - +8.3 ps
     - 0
     - 0
     - 3,647
   * - `top-routed-9 <2026-12-26-top-routed-9.rst>`_
     - hje_top
     - final stage on run top-routed-5's routed database with the nets cut on their pins routed again; first router session completes; flow's report only
     - +15.5
     - 0
     - +6.8 ps
     - 0
     - 0
     - 
   * - `top-cts-9 <2026-12-26-top-cts-9.rst>`_
     - hje_top
     - run top-routed-5's placement on slice run 6's views, chains restitched by leaf and dealt evenly; tree stage only
     - +22.7
     - 0
     - 
     - 
     - 
     - 
   * - `release-3 <2026-12-26-release-3.rst>`_
     - both
     - make signoff from a clean clone of 916ee9b: slice sign-off fails only clocks (2 pins' slew on one delay chain), top fails routing (4 markers) and levels; slack, DRC, LVS and flat timing pass
     - +14.7
     - 0
     - +9.0 ps
     - 0
     - 4
     - 4,900
   * - `top-eco-markers-1 <2026-12-26-top-eco-markers-1.rst>`_
     - hje_top
     - release run 3's final top through a second ECO session on the first session's four markers; sign-off's routing, slack and electrical checks pass
     - +14.9
     - 0
     - +8.8 ps
     - 0
     - 0
     - 
   * - `slice-routed-7 <2026-12-26-slice-routed-7.rst>`_
     - hje_slice
     - release run 3's placement with each branch register on a chain of its own; routed, extracted, GDS, views; SIGNOFF PASS hje_slice (clock slew 34.1 ps)
     - +60.9
     - 0
     - +6.1 ps
     - 0
     - 0
     - 3,646
   * - `slice-eco-1 <2026-12-27-slice-eco-1.rst>`_
     - hje_slice
     - the CRC-32 bucket index by the scripted ECO stage on release run 3's routed slice: 396 cells added, 22 removed (1.70%); frozen, equiv, slack, routing pass
     - +18.9
     - 0
     - +8.9 ps
     - 0
     - 0
     - 
   * - `release-4 <2026-12-27-release-4.rst>`_
     - both
     - make signoff from a clean clone of 5961fdb: SIGNOFF PASS hje_slice; the top fails electrical on 2 pins' slew (331.3 ps at SS), routing and levels only on stale pending rows; flat timing and own checks pass
     - +18.7
     - 0
     - +9.4 ps
     - 0
     - 0
     - 4,898
   * - `release-4, ECO <2026-12-27-release-4.rst>`_
     - both
     - the ECO stages on release run 4's layouts: SIGNOFF PASS hje_slice_eco (396 added, 24 removed, 1.71%; directory slack +380.8 to +107.3 ps); the top keeps its database and fails the same 2 pins
     - +39.1
     - 0
     - +7.2 ps
     - 0
     - 0
     - 3,694
   * - `top-slew-1 <2026-12-27-release-4.rst>`_
     - hje_top
     - release run 4's routed top through the final stage with the slew trigger and the round's 10% margin: 1 pin left at 332.2 ps; slack, routing and clocks pass (partial sign-off run)
     - +17.3
     - 0
     - +8.8 ps
     - 0
     - 0
     - 
   * - `release-5 <2026-12-27-release-5.rst>`_
     - both
     - make signoff from a clean clone (commit 153a7f1, restarted once after the slice): SIGNOFF PASS hje_slice, SIGNOFF OPEN hje_top on its 'tool:' rows only (electrical passes, worst slew 289.2 ps at SS); flat timing and own checks pass
     - +28.7
     - 0
     - +9.4 ps
     - 0
     - 0
     - 4,909
   * - `release-5, ECO <2026-12-27-release-5.rst>`_
     - both
     - the same make signoff after the ECO: SIGNOFF PASS hje_slice_eco (396 added, 24 removed, 1.71%); SIGNOFF OPEN hje_top_eco on its 'tool:' rows only (setup +28.6 ps, hold +10.1 ps, mutants 29 of 30)
     - +39.1
     - 0
     - +7.2 ps
     - 0
     - 0
     - 3,694
   * - `base-5 <2026-12-27-handoff-dev.rst>`_
     - hje_slice
     - release run 5's slice and ECO rebuilt at its thread counts from commit 0561937: the same first final pass and apply report; the ECO's write_phase path read at +86.1 ps before and +39.1 ps after (two new loads on its SDFHx1 output)
     - +60.9
     - 0
     - +6.1 ps
     - 0
     - 0
     - 
   * - `slice-slew-1 <2026-12-27-handoff-dev.rst>`_
     - hje_slice
     - the final stage with the 14% slew headroom on base-5's routed slice: one round, worst slew 6.8% to 20.2% inside (sign-off 255.5 ps at SS, partial run)
     - +85.6
     - 0
     - +10.0 ps
     - 0
     - 0
     - 
   * - `top-drivers-1 <2026-12-27-handoff-dev.rst>`_
     - hje_top
     - synthesis to views with planned drivers (866 nets) and the clk/clk_reg offset, on slice-slew-1's views: worst slew 248.1 ps at SS at sign-off (partial run), flat timing and the view SDC check pass
     - +17.9
     - 0
     - +9.5 ps
     - 0
     - 3 rule-spacing markers, routing check passes
     - 
   * - `top-round-2 <2026-12-27-handoff-dev.rst>`_
     - hje_top
     - a second ECO round on a copy of top-drivers-1's final database, from its markers: one rule-spacing marker left, slew headroom 22.5% (flow)
     - +38.7 (flow)
     - 0
     - +9.0 ps (flow)
     - 0
     - 1 rule-spacing marker
     - 
   * - `slice-eco-2 <2026-12-27-handoff-dev.rst>`_
     - hje_slice
     - the ECO on slice-slew-1's slice with two old drivers' new loads buffered: the final stage stopped at 6.0% of slew headroom
     - +74.7 (flow)
     - 0
     - +9.6 ps (flow)
     - 0
     - 0
     - 
   * - `slice-eco-3 <2026-12-27-handoff-dev.rst>`_
     - hje_slice
     - the ECO with 49 old drivers' new loads buffered: 445 added, 24 removed, 1.91%; worst slew 259.9 ps at SS, frozen passes (partial sign-off run)
     - +78.9
     - 0
     - +9.5 ps
     - 0
     - 0
     - 
   * - `top-drivers-1, ECO <2026-12-27-handoff-dev.rst>`_
     - hje_top
     - make eco-top on slice-eco-3's views: no round; worst slew 248.1 ps at SS (partial sign-off run); flat timing after the ECO passes (directory address +90.5 ps in every slice)
     - +17.9
     - 0
     - +9.5 ps
     - 0
     - 3 rule-spacing markers
     - 
   * - `early-view-1 <2026-12-27-handoff-dev.rst>`_
     - hje_top
     - make early-view-check on top-drivers-1's partial sign-off outputs: the early fast view reads hold at the 1,059 registers behind slice outputs 7.0 ps worse to 0.2 ps better than flat timing
     - 
     - 
     - +11.1 ps (view), +11.5 ps (flat)
     - 
     - 
     - 
   * - `views-sdc-1 <2026-12-27-handoff-dev.rst>`_
     - both
     - make views, views-eco and views-sdc-check on the development levels: 24 of 24 bare sta sessions give the flow's port slacks within 0.001 ps; the dropped input delay is caught at both levels
     - 
     - 
     - 
     - 
     - 
     - 
   * - `top-function-1 <2026-12-28-release-6.rst>`_
     - hje_top
     - RTL and bench: signoff run --only lock,design,bench,coverage,mutants on the ingress's batch order and the bench that checks it (commit 579a494): bench 16 of 16, coverage and mutants pass, two new survivors in the order queue
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release-6 <2026-12-28-release-6.rst>`_
     - both
     - make signoff on commit e84a5c4: SIGNOFF PASS hje_slice (slice-slew-1's layout again), SIGNOFF PASS hje_slice_eco (29 passed); the top's final stage stopped after two ECO rounds under its 14% slew headroom, with hold -6.4 ps
     - +19.2
     - 0
     - -6.4 ps
     - 0
     - 0
     - 
   * - `release-7, first top <2026-12-28-release-7.rst>`_
     - hje_top
     - make signoff on commit 80e142b, the register files' clock buffers two tree levels higher and the test inputs freed for buffer_ports: final first pass missed setup at a clk_reg crossing and slew on the scan_en tree, and its ECO round stopped (RSZ-0074); stopped with no views
     - -14.6
     - 
     - -25.3 ps
     - 0
     - 1
     - 
   * - `release-7 <2026-12-28-release-7.rst>`_
     - both
     - make signoff on commit 861d4d5: SIGNOFF PASS hje_slice and hje_slice_eco (release run 6's layouts, kept); hje_top SIGNOFF OPEN, 27 passed, open only on its two 'tool:' rows, after one ECO round
     - +10.2
     - 0
     - +9.8 ps
     - 0
     - 0
     - 4998.6
