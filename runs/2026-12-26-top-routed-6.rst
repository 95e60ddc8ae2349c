Top runs 6 to 8: the ECO round on extracted parasitics, from run 5's routed database
====================================================================================

.. image:: hje_top_routed_8.png

Runs top-routed-6, top-routed-7 and top-routed-8 took run top-routed-5's detailed route
(commit ``4c27053``, slice run 5's views) into build folders of their own and
ran the final stage and ``top-gds`` again from there with the ECO round of this
commit's flow, by the stages' own commands from ``make -n top-final`` (run 6 at
6 threads, run 7 at 4, run 8 at 5, all beside release run 2). Everything up to
the routed database is run top-routed-5's.

Why
---

Run top-routed-5's round ended with hold at +5.0 ps by its own count, and the
extraction after it read -7.1 ps at ``u_north_pipe0.spill_q[162]``'s scan input.
Read on the databases of that run:

- At global route, the QN net of ``u_north_pipe0.out_data[51]`` ran 110 um to a
  gate near the north FIFOs and to ``spill_q[162]``'s scan input beside it
  (19.7 fF, 105 ps slew at FF).
- The round's ``repair_design`` split it with a buffer (``wire12728``). The round
  times on the SPEF of the first extraction only, and on that, after the split,
  the QN net still read the long net's 22.2 fF, so the scan input kept +30.9 ps
  of hold. With placement estimates under the SPEF the same split reads 3.0 fF
  and -3.7 ps (both read in a session on the first extraction of run 6, which
  is run 5's, line for line).
- The router's one marker (M3 spacing between a VDD via stack and ``net7058``)
  was left by the full route; the round did not touch that net, so it stood.

Changes
-------

- ``estimate_changed_nets`` (``flow/common/extract.tcl``): once the round's
  incremental route has started, placement estimates go under the SPEF, so
  that the resizer estimates each net that a repair changes; the SPEF, read
  again, holds every other net. Estimated before the incremental route starts,
  ``repair_design`` stops (EST-0104); from the global route, it finds no route
  to some pins (RSZ-0074).
- ``marker_nets``: the round routes again the signal nets in the markers that
  the full route left (``::eco_marker_report``, both levels).
- Runs 7 and 8: the top's round repairs hold to 10 ps (was 5), the slice's
  figure. On run 5's first extraction the placement estimate of a signal
  net's wire capacitance is more than 1.42 times the extracted on a tenth of
  the 33,814 signal nets and less than 0.78 of it on another tenth (1.0 at the
  median, 0.99 summed).
- Run 8: ``estimate_light_for_hold``. For hold repair the signal wire
  capacitance per micron of the estimates is scaled to the tenth percentile of
  the extracted-to-estimated ratio that the round measures on its own layout
  (0.70 here: 0.122 in place of 0.173 fF/um), so that nine nets in ten that
  the repair changes read no heavier than extracted.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 6 (hold to 5 ps)
     - Run 7 (hold to 10 ps)
     - Run 8 (10 ps, light estimates)
   * - final, first pass
     - setup +14.8 ps, hold -8.4 ps, 1 router violation, as run 5
     - the same
     - the same
   * - ECO repairs
     - 21 slew violations: 37 buffers, 3 cells resized; 115 hold endpoints: 45
       hold buffers (run 5: 34, 3, 113 and 122)
     - the same slew repairs; 320 hold endpoints: 39 hold buffers
     - the same slew repairs; 320 hold endpoints: 379 hold buffers
   * - ECO route, first session
     - 294 nets with the marker's net; stopped on a pin without access
       (DRT-1231, ``u_fifo3.next_q[47]/SE``, as in run 5)
     - 737 nets; the same stop on the same pin
     - 803 nets; the same stop on the same pin
   * - ECO route, second session
     - 959, 289, 280, 2 and 0 violations in five passes
     - 1,211, 309, 300, 3 and 0
     - 1,235, 305, 302, 3 and 0
   * - final, after the round
     - setup +12.8 ps, hold -3.7 ps (three FIFO write data pins: -3.7, -2.1
       and -1.4 ps), 0 router violations; 73 minutes for the stage
     - setup +14.7 ps, hold -1.4 ps (one FIFO write data pin,
       ``u_fifo2.u_bank3`` ``wdata_in[2]``), 0 router violations; 98 minutes
     - setup +14.3 ps, hold +7.0 ps, 0 router violations; 98 minutes

In run 6, the spine scan input of run 5 keeps its hold. The three pins that
miss are write data pins of ``u_fifo2``'s banks 2 and 3, each straight from an
inverter behind an ``in_data_q`` register. Before the round ``wdata_in[63]`` read
-3.2 ps. During the round's hold repair the register's QN net, whose pins did
not change, was estimated again, at 6.69 fF where the extraction reads
4.29 fF; the pin then read +5.4 ps, so no buffer went before it (read in a
session that repeats the round's repairs on run 6's first extraction). The
extraction after the round read -3.7 ps.

Run 7's one miss is the same mechanism on another pin. Before the round
``wdata_in[2]`` read -0.8 ps; the round's hold repair left the net of the
register output in front of it (``u_fifo2.in_data_q[194]``'s QN) with the same
pins but estimated again, at 10.0 fF where the extraction reads 7.0 fF, and
the pin read +10.4 ps. Run 8 scales the estimates used by hold repair down to
the layout's tenth percentile; repeated on run 6's first extraction, the
round's hold repair then reads +16.3 ps at ``wdata_in[2]`` and +18.3 ps at
``wdata_in[63]``, and inserts 379 hold buffers in place of 39.

Run 8 meets hold and setup in the flow's final report (extraction after the
round, SS and FF) and leaves no router marker. Sign-off has not run on runs 6
to 8; their figures are the flow's, which for run top-routed-5 matched the
sign-off's slack to the tenth of a picosecond. Run 8's 379 hold buffers are ten
times run 7's: on light estimates the repair over-repairs, which costs area and
the round's route (803 nets) but no slack that the report shows.

Each round's first session stopped on the same pin without access
(``u_fifo3.next_q[47]/SE``), as did run top-routed-5's and release run 2's, and
the second, with that pin's net routed again, completed; the first session
costs about 12 minutes a run.
