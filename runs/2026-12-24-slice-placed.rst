Slice placed on its L outline
=============================

The first placement of ``hje_slice`` from the full RTL, by ``make slice-place
THREADS=4`` and then ``make slice-abstract``: ORFS synthesis, then the
project's stages for the L-shaped polygon die, macros, pins, taps and grid,
timing-driven global placement, the scan swap and stitch, repair and detailed
placement. It ran twice, at ``NUM_CONTEXTS`` 8 and then at 12 with the clock pin
moved to half the slice's height.

.. image:: hje_slice_placed.png

The spine is to the west. The result pins (red) run along the notch's south
edge, and the command, configuration and status pins along the west edge below
it. The entry banks stand in two columns facing each other across the read
channel, the link banks back to back with the west column, and the directory at
the south end of the walker with its address pins facing west into the room
kept for the bucket index change.

.. list-table::
   :header-rows: 1

   * - Figure
     - NUM_CONTEXTS 8
     - NUM_CONTEXTS 12
   * - die (bounding box)
     - 136.5 x 218.2 um, notch 60.9 x 97.2 um
     - same
   * - cells at synthesis
     - 15,875
     - 17,226
   * - cells placed (taps aside)
     - 15,337
     - 16,669
   * - cell area placed
     - 2,892 um2
     - 3,193 um2
   * - utilization inside the L
     - 45.2%
     - 46.5%
   * - WNS, TNS at SS
     - +117 ps, 0
     - +169 ps, 0
   * - directory address slack
     - 607 ps
     - 442 ps
   * - SLVT share
     - 8.5%
     - 7.8%

The report's worst endpoints at 12 are ports, then the entry bank enables::

    scan_out[0] (output)                  345.20  176.08  169.12 (MET)
    res_data[1] (output)                  345.20  162.04  183.16 (MET)
    u_entry_bank2.u_macro/ce_in (fakeram_256x128)  858.00  660.58  197.42 (MET)
    directory_address_slack_ps 442.2
    key_to_directory_address_slack_ps 651.6

The port paths are a flop and a wire against the 60% port budget, and the
walker's link-to-enable loop keeps about 200 ps. The directory address path's
worst start is the clear state flop, whose fan-out to 64 address and data pins
costs 82 ps of buffering. From the key register the path is two gates with
652 ps of slack, so the bucket index change keeps far more than its 250 ps.

The floorplan check (``make slice-floorplan-check``) passes all 21 items but
one warning: utilization is 46.5% against the 53% target. The outline was sized
from the plan's 4,700 um2 of routed cells, and the slice places at 3,193 um2
before its clock tree and hold buffers. The outline is fixed from the first
routed slice at RTL freeze, so this stays open until then. Its fault target
(``make slice-floorplan-check-faults``) planted 14 faults and each was caught
by its item.

Not run: clock tree, routing, hold, the shift mode and any sign-off check that
reads a routed layout. Slacks are with ideal clocks.
