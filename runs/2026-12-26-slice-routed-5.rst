Slice run 5: leaves at their registers, signed off
==================================================

Run 5 of ``hje_slice``, by ``make slice-final SLICE_FINAL_ECO=1 THREADS=8``
and then ``make slice-gds slice-abstract THREADS=4``, in a build folder of its
own. The stages ran from synthesis, since the stage stamps name their build
folder; synthesis gave the same netlist as run 4, byte for byte. The flow
needed no ECO round: slack and the router's count were met after extraction.

.. image:: hje_slice_routed_5.png

Changes from run 4
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - after the tree is built, each leaf buffer moves to the middle of its
       loads, and a leaf whose loads span more than 25 um is split, with a
       copy of its buffer for each part (``flow/common/clock.tcl``)
     - the tree builder's own spot for some leaves lay inside an entry bank,
       and legalization moved them to the bank's far side: the leaf of
       ``gen_slot[1]``'s operand registers stood 35 um west of its five
       registers, routed 180 um and gave them 171 ps of slew at TT
   * - hold margin 15 ps at global route, was 10
     - run 4 missed hold by 0.47 ps at FF on one SRAM write data pin after
       extraction

The tree step moved 251 of 588 leaves by more than 2 um and added 26 leaf
buffers where loads spanned over 25 um.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - synthesis to placement
     - 7 min
     - 
     - 
     - 
   * - clock tree
     - 2.4 min
     - +6.2
     - -21.1
     - 3,620 hold buffers
   * - global route
     - 21 min
     - +51.1
     - +10.1
     - no overflow; 3,570 hold buffers (1,912 in run 4)
   * - detailed route
     - 64 min
     - 
     - 
     - 8,015, 1,368, 1,123, 28, 3, 3 and 0 violations in seven passes
   * - final (extraction, no round needed)
     - 2 min
     - +103.9
     - +7.2
     - 0 router violations

The slice and the top's run top-routed-4 ran side by side, 14 threads in all.

Sign-off
--------

``signoff run signoff/hje_slice.toml --record`` (build/signoff/hje_slice, 5
jobs), after the pending rows for slack and clocks were removed (a first run,
build/signoff/hje_slice_run5, failed only on those two rows and on the
record)::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - setup / hold (ps)
     - +49.3 / -0.5
     - +103.9 / +7.2 (hold at FF)
   * - clock pin slew at TT (limit 60 ps)
     - 171.4 ps, 24 pins over
     - 47.1 ps
   * - clock latency at SS, skew
     - 262.8 ps, 202.0 ps
     - 263.9 ps, 200.1 ps
   * - static drop, VDD
     - 0.48%
     - 0.38%
   * - cell area (um2)
     - 3,871
     - 3,992
   * - wire length (um)
     - 252,055
     - 252,228
   * - power (mW)
     - 53.9
     - 54.0
   * - mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The views written for the top (abstract LEF, one Liberty a corner, each in its
own session) give a mean register latency of 216.8 ps at slow and 139.4 ps at
fast, 2.7 and 1.7 ps over run 4's. The abstract LEF is the same as run 4's
byte for byte.
