Run records
===========

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV, 10% on the typical-only macro views, 30 ps setup uncertainty and ideal
clocks, since no level has a clock tree yet. Hold, overflow and DRC need a
clock tree and routing, and are not measured yet. The SRAM and register-file
timing rests on typical-only views, so every slack here is an estimate.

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
