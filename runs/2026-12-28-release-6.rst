Release run 6: make signoff for release 1.1, stopped in the top's final stage
============================================================================

The layout stages ran on a clean clone of ``main`` beside the locked limits,
in a build folder of their own, from 06:10 UTC: the slice and its ECO on commit
``e3d0120``, whose slice sources and flow the later commits do not change, and
the top from commit ``e84a5c4`` on (the ingress's batch order, ``0ee08fe``).
``make signoff`` then started on ``e84a5c4`` in the same clone and build folder,
with every slice and top stage up to detailed routing kept by the digest of its
inputs, and waited on the top's final stage, which was still running. That
stage stopped before writing its views (below), so the sequence was stopped
too. The slice's sign-off had run beside it, and the ECO'd slice's sign-off was
run by hand with the same command line that ``make signoff`` gives it. Both
wrote their figures to ``runs/signoff.csv``. The top, before and after the ECO,
has no sign-off run in this release run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``hje_slice``
     - SIGNOFF PASS, 28 passed
   * - ``hje_slice_eco``
     - SIGNOFF PASS, 29 passed
   * - ``hje_top``
     - not reached: the final stage stopped
   * - ``hje_top_eco``
     - not built

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, macros, pins, power grid
     - 0.6, 0.1, 0.0, 0.0, 0.4 min
     -
   * - global placement, scan, placement
     - 2.3, 0.2, 0.8 min
     -
   * - clock tree, global route
     - 1.8, 6.6 min
     -
   * - detailed route
     - 34.3 min
     - 0 violations at the end
   * - final with its ECO round, GDS, views
     - 33.9, 0.1, 1.8 min
     - first pass setup +60.9 ps, hold +6.1 ps, 6.8% of slew headroom; after
       the round setup +85.6 ps, hold +10.0 ps, 20.2%

These are run slice-slew-1's figures to the tenth of a picosecond (run record
"Development runs towards release 1.1"); the slice's picture is that run's.
Sign-off (3 jobs beside the top's build): setup +85.6 ps, hold +10.0 ps,
worst slew at SS 255.5 ps (``place2670/A``, limit 320 ps), clock slew 34.1 ps
at TT, port skew 24.8 ps at SS, IR drop 0.34% (VDD) and 0.36% (VSS), power
54.0 mW, mutants 29 of 30 and 20 of 20.

The slice's ECO (apply 88 minutes at 3 threads, final 1.9 minutes) again gave
run slice-eco-3's result: setup +78.9 ps, hold +9.5 ps, directory address
+85.1 ps, 18.8% of slew headroom, and ``make eco-frozen-check`` passes with
the committed list (24 names under ``except``, 24,583 standard cells).
Its sign-off (3 jobs, by hand once the sequence had stopped): SIGNOFF PASS,
29 passed, setup +78.9 ps, hold +9.5 ps, worst slew at SS 259.9 ps, 1.91% of
the cells changed, every frozen item unchanged, IR drop 0.34% (VDD) and 0.36%
(VSS), mutants 28 of 30 and 20 of 20. The two survivors are the clock gate's
test enable and a bit of the CRC's final inversion, both already described in
the README's open points.

In ``runs/signoff.csv`` the rows of ``hje_slice`` and ``hje_slice_eco`` are
this run's. The rows of ``hje_top`` and ``hje_top_eco`` are still release
run 5's.

Top
---

.. image:: hje_top_release_6.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 0.8, 2.5, 2.8 min
     - 744 nets given an x4 driver (664) or a buffer (80); 24,255 cells,
       setup +62.2 ps at placement
   * - clock tree
     - 4.9 min
     - setup +12.0 ps, hold +7.9 ps, 28,807 cells
   * - global route
     - 48.3 min
     - setup +1.4 ps, hold +2.5 ps, 30,563 cells
   * - detailed route
     - 31.6 min
     - 1 violation at the end
   * - final
     - about 50 min, stopped
     - first pass setup +20.0 ps, hold -18.2 ps, 14.1% of slew headroom and
       the router's marker, so a round; after it setup +19.0 ps, hold -6.3 ps,
       13.9%, so a second round; after that setup +19.2 ps, hold -6.4 ps,
       13.9% (``_17539_/A``, 275.6 ps at SS against 320 ps), and the stage
       stopped with no views written, as it does under 14%

Against release run 5 the top had more setup slack at placement (+62.2 against
+32.9 ps) and less after the tree (+12.0 against +22.7 ps) and at global route
(+1.4 against +12.2 ps). The batch order queue adds a few registers to the
ingress, and the planned drivers at placement changed 744 nets where they
changed 866 on run top-drivers-1.

Reading after the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The database and parasitics that the first round wrote (setup +19.0 ps, hold
-6.3 ps) were copied before the second round and timed again in a session of
their own with the flow's SDC. Eleven hold paths miss at FF, none at SS. Nine
end at the write data of one FIFO bank, ``u_fifo2.u_bank3.u_macro``, one at
``u_fifo2.u_bank2``, and one (-0.4 ps) at a FIFO input register behind
``u_slice1/res_data[215]``:

.. code-block:: text

     -6.3 ps  u_fifo2.u_bank3.u_macro/wdata_in[0]  <- u_fifo2.in_data_q[192]
     -3.3 ps  u_fifo2.u_bank3.u_macro/wdata_in[30] <- u_fifo2.in_data_q[222]
     -2.3 ps  u_fifo2.u_bank3.u_macro/wdata_in[53] <- u_fifo2.in_data_q[245]
     ...
     -0.6 ps  u_fifo2.u_bank2.u_macro/wdata_in[4]  <- u_fifo2.in_data_q[132]
     -0.4 ps  u_fifo1.in_data_q[215]/D             <- u_slice1/res_data[215]

On the worst path the launching register is clocked at 272.6 ps (early) and
the bank's ``wclk`` at 321.8 ps (late). The bank's clock comes through
``clk_u_fifo2.u_bank3.u_macro``, a BUFx8 beside the bank that drives the
bank's own two clock pins, ``wclk`` and ``rclk``, of 25 fF each (50.6 fF,
48.1 ps of slew, 50.0 ps of delay), against the macro's 50 ps of hold on its
typical-only view. The path already holds one HB4xp67 hold cell (37.9 ps).
A second reading of the same database, per bank at FF, put the banks'
``wclk`` from 2.6 ps before to 18.7 ps after the registers that launch write
data bits 0, 20, 40 and 63, and
found over 400 ps of setup slack at SS on every bank's write and read paths
and over 140 ps of hold at FF on its read paths. Swapping the 16 bank clock
buffers for BUFx12, BUFx16f or BUFx24 in that session moved the worst bank's
hold slack by -5.5 to +1.3 ps only, since a larger buffer loads the tree net
above it. So the miss comes from the bank clock branches hanging low in the
tree, late against the registers while the register file asks 50 ps of hold,
and the round's repair, judged on estimated wires, left the extracted paths
short by up to 6.3 ps. The next run is to hang the bank clock buffers higher
in the tree, so that the banks are clocked ahead of their registers.

The worst slew pin, ``_17539_/A`` (an INVx4), is on the net of the input port
``scan_mode``. The port drives it straight through 22.1 fF of wire, from the
south edge at (154, 0) to (153, 155) µm, with two more loads beside the pin.
No buffer sits at the port, since the placement's ``buffer_ports`` leaves out
inputs under case analysis, and ``scan_mode`` is held by it in the functional
mode. The next run is to buffer that port at its pin with ``insert_buffer``.

What was not run
----------------

The top's views, GDS and sign-off, the top's ECO stage and the ECO'd top's
sign-off, flat timing, the early view check, the scan shift, four-state and
clock gate checks on the final netlists, the layout checks, the outline check
on a final top and the hand-off views and SDCs. ``make top-outline-check`` and
its three faults ran on this run's top placement (all faults caught), and
sign-off's placement and macro checks ran there with the new pending rows:
only ``placement:legal`` (69 overlaps, every one with a slice) and
``macros:overlap`` fail, and both stand as pending.
