Top placed with the slices and FIFOs
====================================

The first placement of ``hje_top`` by ``make top-place THREADS=6``: ORFS
synthesis with the slice and the register-file macro as black boxes, then the
project's floorplan (die, slices, FIFO macros in the notches, rows cut to the L
outlines, ports, grid on M5 to M9) and placement stages, timed with the slice's
slow-corner view from its placed database.

.. image:: hje_top_placed.png

The die is 310.1 x 447.9 um, with a 35.0 um spine and a 9.6 um channel between
the slice rows. ``u_slice0`` and ``u_slice1`` are placed MY on the west,
``u_slice2`` and ``u_slice3`` R0 on the east, and each notch holds its four
``fakeregfile_64x64`` banks. The outline check (``make top-outline-check``)
finds no instance over an L body.

The first run missed by 162 ps on ``m_axis_result_tvalid``. The core reset
synchronizer gates the ready and valid outputs at both edges, and the placer
put it beside ``rst_n`` at the south edge, about 440 um from the result port
with four wire buffers between. Logic depth was not the cause (a flop, the scan
bypass mux, a NOR and the output buffer). We fenced the synchronizer and its
bypass mux at the middle of the spine, half the die from each edge, and added a
setup repair pass after detailed placement. The second run met timing::

    m_axis_result_tvalid (output)         438.00  373.24   64.76 (MET)
    s_axis_probe_tready (output)          533.00  420.20  112.80 (MET)
    u_merge.m_axis_result_tuser$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  879.32  755.67  123.66 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - WNS at SS
     - -162 ps
     - +65 ps, TNS 0
   * - cells at synthesis
     - 21,346
     - 21,346
   * - cells placed (taps aside)
     - about 22,600
     - 22,592
   * - cell area placed
     - about 4,250 um2
     - 4,253 um2
   * - SLVT share
     - 5.6%
     - 5.6%

The top's own logic is 21,346 cells against the estimate of 14,000, within the
limit of 28,000. Most of the excess is flops that the ingress skids, the FIFO
prefetch buffers, the per-slice command and capture registers and the two
north pipeline stages need. The second run used the slice abstract from the
``NUM_CONTEXTS`` 12 placement.

Between the two runs the slice clock pin moved to half the slice's height, so
the lower and upper slice pins now stand at equal distances from the channel
where the top's clock root goes. Not run: the clock tree, hold, routing and the
shift mode. The placement and macro checks of sign-off read
each slice as its bounding box, which the notch FIFOs overlap; the outline
check stands in.
