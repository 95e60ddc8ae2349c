Probe context count
===================

``NUM_CONTEXTS`` on ``hje_slice`` is set once from the first synthesis, to the
value that brings the slice nearest the planned 24,000 cells. We synthesized the
slice with the project's ORFS settings (``make slice-synth``, LVT, RVT and SLVT,
no adder map, flat) at three settings. The 4 and 12 runs gave the parameter to
ORFS through ``VERILOG_TOP_PARAMS`` in build folders of their own, with the same
configuration and cell list as the committed flow.

.. list-table::
   :header-rows: 1

   * - NUM_CONTEXTS
     - Cells
     - Flops
     - Clock gates
     - Area with macros (um2)
     - SLVT
   * - 4
     - 14,790
     - 3,995
     - 50
     - 9,785
     - 16.7%
   * - 8
     - 15,875
     - 4,599
     - 58
     - 10,036
     - 16.8%
   * - 12
     - 17,226
     - 5,203
     - 66
     - 10,294
     - 15.8%

Each context adds about 150 flops for its probe tuple, pointer and flags, and
about 300 cells in all. Even at 12 the slice is 6,800 cells short of the
estimate, so the estimate was high rather than the function short: the queue,
pipeline and contexts are all at their specified sizes, and nothing was added
to reach a size. We set the default to 12, the nearest setting, which also
gives the walker the most room to keep one step per cycle on mixed chain
lengths. The slice bench passes at 12 with ``chain_step_pct`` 100 and
``probe_latency_cycles`` 9.

The cell counts are Yosys's after ABC mapping, taps and fill excluded. The
slice's placed and routed size is larger, since repair, the clock tree and
hold buffers come on top.
