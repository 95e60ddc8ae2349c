Slice routed
============

The first pass of ``hje_slice`` through the clock tree, global and detailed
routing, extraction and stream-out, by ``make slice-gds THREADS=10`` (routing)
after ``make slice-global-route`` at 6 threads. It ran twice on the frozen RTL.

.. image:: hje_slice_routed_2.png

Run 1: the trial outline
------------------------

The first run kept the trial outline (136.5 x 218.2 µm). The tree came out with
the SRAM clock pins hung straight on the nearest ungated leaf, and the far
banks arrived up to 60 ps after the registers at slow. Hold repair after the
tree then hit its buffer limit (RSZ-0060 at 4,284 buffers), mostly on the scan
paths from QN to SI. We gave each SRAM a buffer of its own on a branch of the
ungated tree and raised the limit. Global routing then had no overflow, at
48.9% utilization and 3,761 µm² of cells, taps included.

Detailed routing was slow and did not converge in time::

    [INFO DRT-0199]   Number of violations = 9238.
    [INFO DRT-0267] cpu time = 03:53:04, elapsed time = 00:30:39
        Completing 80% with 2886 violations.

The placement picture showed why. At a target density of 0.62 the cells packed
into a block by the spine edge and left half the room outside the macros
empty. We stopped the run in its second pass.

Run 2: the outline fixed from run 1
-----------------------------------

Three changes went into run 2. The outline was sized for run 1's routed cell
area at 53% (3,800 µm², so 131.3 x 209.5 µm with a 58.8 x 92.9 µm notch), the
global placement density went to 0.42, and the SRAM clock branch moves up the
ungated tree until the SRAM pins arrive within 15 ps of the registers' mean::

    cts: SRAM clocks 336.5 ps, registers 312.6 ps
    cts: memory branch moved up to clk_regs
    cts: SRAM clocks 304.0 ps, registers 312.7 ps

Global routing used at most 37% of any layer (M3) with no overflow. Detailed
routing reached zero violations in its fifth pass (7,646, 1,100, 723 before).
Its first attempt then stopped in fill with DPL-0050 (no LVT filler) and had
not saved the route, so the stage now writes the routed database before it
fills and offers fill cells of all three flavours. The route was run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - die (bounding box)
     - 136.5 x 218.2 µm
     - 131.3 x 209.5 µm
   * - cells and taps at global route
     - 22,669 and 3,891
     - 23,082 and 3,640
   * - cell area at global route, taps included
     - 3,761 µm²
     - 3,794 µm²
   * - utilization inside the L at global route
     - 48.9%
     - 53.1%
   * - hold buffers, tree and global route
     - 3,894 and 1,256
     - 3,867 and 1,332
   * - WNS at global route, SS, platform clock wire model
     - +15 ps
     - +26 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, first pass
     - 9,238
     - 7,646
   * - detailed route violations, last pass
     - 2,886 (stopped)
     - 0

Timing in this table uses the platform's clock wire of 51 ohm/µm, so it reads
worse than the extracted figures below.

Routed slice
------------

The final stage extracted the routed slice and found no miss at either corner,
so no ECO round ran::

    final: 10 nets renamed apart from instances
    final: routed setup 76.1 ps, hold 1.0 ps

Its first sign-off run showed two faults of the final stage, both fixed and run
again. Ten clock nets shared their names with their buffers, which the Verilog
netlist cannot hold, and the database had been written after extraction, which
drops the router's patches (8,243 Min_Area markers on M2 and a GDS missing two
wires). The stage now renames such nets and writes the database and DEF before
it extracts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed slice
     - Source
   * - utilization inside the L, taps included
     - 53.1% (3,794 µm² of cells, 7,725 µm² of macros, 21,692 µm² of core)
     - ``make utilization-check``
   * - cell area, fill, decap and taps aside
     - 3,688 µm²
     - sign-off, placement
   * - setup and hold slack, worst over both modes and corners
     - +56.8 ps and +1.0 ps
     - sign-off, slack
   * - detailed route violations, routing and DRC
     - 0, and sign-off's routing, drc and lvs pass
     - sign-off
   * - wire length
     - 241,260 µm
     - sign-off, routing
   * - power at the chain-step workload
     - 53.8 mW
     - sign-off, power
   * - static IR drop, VDD and VSS
     - 0.95% and 0.93% (limit 0.5%)
     - sign-off, ir
   * - SLVT share
     - 9.5% (2,183 of 23,082 cells)
     - final database
   * - mean register clock latency, SS / TT / FF
     - 217.7 / 168.7 / 141.5 ps
     - the slice views
   * - scan shift, four chains
     - 1,301, 1,301, 1,301 and 1,300 flops, all shift through
     - ``scan_shift_check.py`` on the final netlist
   * - four-state reset
     - no unknown control output in 471 cycles
     - ``four_state_check.py`` on the final netlist

The recorded sign-off run (``signoff run signoff/hje_slice.toml --record``)
ends::

    SIGNOFF OPEN hje_slice (not signed off): 25 passed; open: ir, clocks, electrical

The three open checks stand in ``signoff/pending``. ``scan_en`` is
unbuffered (slew up to 122 ns at its 5,203 flops), because repair skips a net
held by case analysis, and the four ``scan_out`` ports leave straight from flop
outputs. Six clock pins in one compare-pipeline cluster see 71.6 ps of slew at
TT against 60. The static drop is 0.95% against the slice's 0.5% share, highest
over the compare pipeline between the M6 straps.

Unchecked here: the slice's timing views for the top come from this database,
one corner per session, and the top was balanced to the global-route views
(``SLICE_VIEWS=routed``) while this route ran.
