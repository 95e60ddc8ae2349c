Top rebuilt on the routed slice's views
=======================================

Run top-routed-3 rebuilt ``hje_top`` from synthesis in a build folder of its
own, on the views of slice run 4's final database (``SLICE_VIEWS=final``), by
``make top-detail-route TOP_ONLY=1 SLICE_VIEWS=final THREADS=8``, then the
final stage and the GDS merge. Run top-routed-2 had taken the views of slice
run 3's global route, whose clock latency was 8 to 11 ps over the routed
slice's, so the spine was balanced late and flat timing read 17.2 ps of hold
from each slice's ``res_data`` to its FIFO's input registers.

Changes from run top-routed-2
-----------------------------

- Power grid: M8 straps every 12.5 um instead of 25 and 2.0 um wide, M9 at the
  same pitch, and dense M5 straps over each FIFO macro tied straight to M8. With
  the run 2 placement regridded, the drop went from 8.19% to 2.25%; a 25 um pitch
  had left the thin M5 straps carrying the notches' current up to 12 um.
- Clock trunk: the non-default rule keeps double spacing but the default width
  (the 36 rect-only markers of run 2 sat on its double-width wires). Other
  pins keep 1 um from the clock pins.
- Tool-built trees: sinks clustered at 20 and 30 um.
- Scan stitch: the buffer and tie cell that synthesis put on each ``scan_out``
  port are removed once the chain's end takes the port.
- Shift constraints: both resets are asynchronous inputs with a bound and no
  removal check, as in functional mode.

Stages (8 threads)
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, placement
     - 3.3 min, 2.7 min
     - setup +32.9 ps placed, 24,347 cells
   * - clock tree
     - 7.1 min
     - setup +19.3 ps, hold +7.5 ps, 1,516 hold buffers (5,659 in run 2), 243
       delay cells balancing the spine to the slices
   * - global route
     - 45 min
     - no overflow, setup +19.8 ps, hold -13.6 ps; hold repair on global-route
       parasitics inserted nothing in 17 minutes (RSZ-0064)
   * - detailed route
     - 72 min
     - 12,251, 2,430, 2,068, 301, 143 and 93 violations in six passes
   * - final, no ECO round
     - 5 min
     - setup +8.3 ps, hold -15.3 ps on the stage's own extraction

The router's 93 markers: 78 lie in a 6 x 4 um patch of ingress logic at the
spine's south end (x 137 to 143 um, y 4 to 9 um), and 15 between the M5 supply
straps and result data wires at the north notches' edge (y 337 um). Eleven are
shorts.

ECO round
---------

The final stage's round (``TOP_FINAL_ECO=1``) repaired hold on the extracted
parasitics with 519 buffers, nearly all at the FIFO macros' write pins, and
legalized them. Its second legalization, run as the incremental global route
ended, then found no site for 130 cells beside the north FIFO banks, and the
round stopped (DPL-0036); with one site of padding around new cells it had
stopped the same way. The stage then wrote its views from the routed database,
as ``TOP_FINAL_ECO=0`` does, and the figures below are of that database.

Sign-off
--------

.. image:: hje_top_routed_3.png

The sign-off run (``signoff run signoff/hje_top.toml --only`` every check
but lock, design, bench, coverage, mutants and drc, out folder
build/signoff/hje_top, 8 jobs) reads the final database, netlist and GDS::

    SIGNOFF FAIL hje_top (not signed off): 14 passed; failed: goals; open: placement, macros, routing, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna

``goals`` fails only because the bench, which measures the probe rate, was not
in this run. Lock, design, bench, coverage, mutants and gatesim ran in their
own out folder on the final RTL and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - top-routed-2
     - top-routed-3
   * - slack
     - setup -6.1 ps, hold -8.8 ps (FF), removal -62.3 ps in shift
     - setup +27.9 ps, hold -15.3 ps (FF, scan input of a FIFO register) and
       -9.0 ps (SS, event counter into the register read data), 135 endpoints
       at FF; no removal miss
   * - ir
     - 8.19% VDD, 7.91% VSS
     - passes: 2.25% VDD, 2.29% VSS against 2.5%
   * - structure
     - eight ``scan_out`` ports driven twice
     - passes
   * - gatesim
     - every run stopped by the slice's assertions at time 0
     - passes, 24 of 24
   * - equiv, rtl
     - slice ``scan_in`` pins differ, two registers undecided
     - pass, with ``hje_slice/scan_in`` held at 0 under ``[[inserted]]``
   * - routing, lvs
     - 39 markers, LVS passes
     - 93 markers, 10 shorts in LVS
   * - clocks
     - 110.5 ps at TT on 99 pins
     - 127.4 ps at TT on 364 pins
   * - electrical
     - 91 data pins over 0.32 ns at SS, 0.47 ns worst
     - 45 pins, 0.89 ns worst (``_17601_/A``)
   * - power
     - 341.1 mW
     - 339.0 mW

Size, structure, equiv, parasitics, corners, crossings, grid, rtl, power,
gatesim, exceptions, constrained, sdc and ir pass. The placement and macro
checks still read each slice as its bounding box ('tool:' rows, signoff 1.6d).

The project's own checks on the final top all pass: ``top-outline-check``,
``scan-shift-check`` (eight chains of 4,909, 4,909, 3,609, 3,608, 3,608, 3,607,
3,608 and 237 flops, 32 lockup latches, 16 slice chains), ``four-state-check``,
SLVT (5.9% top, 8.3% chip), utilization 53.9%, channels 9.6 um, pin sides, and
``ir-sum-check`` (2.73% VDD and 2.67% VSS against 3%, with slice run 4).

Flat timing (``make flat-timing-check THREADS=4``, on the sign-off folders of
this run and of slice run 4) fails in all four sessions on one path family:
hold from each slice's ``res_data`` registers to its FIFO's input registers,
-9.0 ps at SS and -25.3 ps at FF in both modes. The top's own sign-off, which
reads the slice's Liberty views, sees those paths at -6.2 ps at FF, so at FF
the views give the slice's output about 19 ps more delay than its netlist and
parasitics do; that difference is not yet explained. Setup is +33.0 ps, hold
inside the slices +1.7 ps at FF, and the shift-mode removal miss of run 2 is
gone. The spine registers that talk to a slice arrive 17.2 ps (``u_slice0``)
to 1.8 ps (``u_slice3``) ahead of its registers at SS, and 17.0 to 2.8 ps at FF.
