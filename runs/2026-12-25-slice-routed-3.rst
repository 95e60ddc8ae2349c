Slice run 3: scan enable tree, denser M5 straps, smaller clock clusters
=======================================================================

Run 3 of ``hje_slice``, by ``make slice-gds slice-abstract THREADS=8`` on the
outline and netlist of run 2, from the power grid on. It takes the fixes for the
three checks that run 2 left open.

.. image:: hje_slice_routed.png

.. list-table::
   :header-rows: 1

   * - Open in run 2
     - Cause
     - Change in run 3
   * - electrical: ``scan_en`` slew 122 ns at 5,203 flops
     - repair leaves a net under case analysis alone
     - ``scan_en`` freed from case analysis while repair runs (452 buffers)
   * - electrical: ``scan_out`` ports straight from flops
     - no buffer was placed
     - a BUFx2 beside each chain's last flop
   * - ir: 0.95% on VDD, 0.93% on VSS against 0.5%
     - rail ends beside the link banks fed from one M5 strap, 4.7 um away, under
       the compare pipeline's clock buffers
     - M5 straps every 2.7 um instead of 5.4
   * - clocks: 71.6 ps TT slew on six flops
     - one leaf reached flops on both sides of an entry bank (40 um clusters)
     - clusters of at most 25 um

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - +99.9
     - 
     - 17,408 cells, 51.0%
   * - clock tree
     - +6.9
     - -20.1
     - 3,636 hold buffers
   * - global route
     - +7.0
     - -60.2
     - no overflow, 54.1%; 15 hold buffers (RSZ-0064)
   * - detailed route
     - 
     - 
     - 0 violations after five passes
   * - extraction
     - +30.7
     - -31.6
     - ECO round failed, see below

The hold misses after extraction are scan shift paths from ``entry_row_high``
to ``entry_row_low`` at FF, where the two gated clock groups of the compare
pipeline now arrive 100 ps apart::

    211.0  211.0   clock network delay (propagated)    (launch, entry_row_high[82])
    311.8  311.8   clock network delay (propagated)    (capture, entry_row_low[60])
    -31.6   slack (VIOLATED)

In run 2 the same groups were closer, so the smaller clusters made the
``row_low`` tree slower. The ECO round repaired hold on extracted parasitics
(61 buffers, +5.2 ps on its estimate), but its detailed route stopped twice on
a pin without an access point::

    [ERROR DRT-1231] Pin u_queue.gen_entry\[3\].entry\[76\]$_DFF_P_/D does not have access point

The first attempt ran on the database after extraction, which drops the
router's patches, and crashed (checkConnectivity break, then a segmentation
fault). The round now runs in a session of its own on the database written
before extraction, with unchanged cells locked and new cells a site apart; the
pin still lost its access. The stage then kept the routed database as it was,
so the slice's views and GDS carry the 31.6 ps hold miss.

Sign-off
--------

``signoff run signoff/hje_slice.toml`` (build/signoff/hje_slice, 6 jobs)::

    SIGNOFF FAIL hje_slice (not signed off): 24 passed; failed: ir, slack, record; open: clocks, electrical

The ``ir`` failure only says that the pending row for the drop must go, since
the drop now passes. ``record`` compares with run 2's figures in
``runs/signoff.csv``, which were kept, since this run fails on hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - static drop (worst rail)
     - 0.95%
     - 0.47%
   * - ``scan_en`` slew at SS
     - 122 ns at 5,284 pins
     - buffered; 47 data pins at up to 0.42 ns
   * - clock pin slew at TT
     - 71.6 ps on 6 pins
     - 141.8 ps on 5 pins
   * - setup / hold (ps)
     - +56.8 / +1.0
     - +30.7 / -31.6
   * - cell area (um2)
     - 3,688
     - 3,902
   * - power (mW)
     - 53.8
     - 53.9
   * - mutants caught (all draw)
     - 28 of 30
     - 29 of 30

The drop is fixed. The electrical misses are now data nets of the compare
pipeline, whose slew nothing repairs after extraction. The clock pin slew got
worse with the smaller clusters (``u_compare.gen_slot[1].operand_a[27]`` at
141.8 ps), so the cluster size was not the cause. The slice's final netlist
passes the scan shift (1,301, 1,301, 1,301 and 1,300 flops) and four-state
simulations.

Not done here: the DRT-1231 pin has not been traced, and the gated trees of the
compare pipeline are not balanced against each other.
