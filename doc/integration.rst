Gilia-HJE integration
=====================

Gilia-HJE reaches the chip as one hard block, ``hje_top``, a rectangle of
299.700 x 430.650 µm in ASAP7. Inside it are the spine, four copies of the
hardened slice ``hje_slice`` and the sixteen ``fakeregfile_64x64`` banks of the
result FIFOs, which stand in the slices' notches. The block has two clocks, two
resets, three AXI4-Stream ports, an AXI4-Lite port and eight scan chains. What
the ports do is in the interface specification, and how the block is built is
in the plan.

Release 1.1 is run release-7, one ``make signoff`` through both levels before
and after the ECO, which kept the slice and its ECO from run release-6 by the
digest of their inputs and built the top again. It signs off the slice before
and after the ECO, and leaves the top open only on two 'tool:' rows of
sign-off, which reads each slice as its bounding box (Open items). Every
figure below names the run record that gave it, and the table gives the
layout behind each run. Any figure that involves a memory macro is an
estimate, because all four macro views are typical-only (see Typical-only
macro views).

.. list-table:: Layouts behind the figures
   :header-rows: 1

   * - Run
     - Layout
     - Judged by
   * - release-6
     - the slice and the ECO'd slice delivered, built by ``make signoff`` from
       a clean clone (its top is not delivered)
     - ``SIGNOFF PASS hje_slice`` and ``hje_slice_eco``
   * - release-7
     - the top and the ECO'd top delivered, built by ``make signoff`` from a
       clean clone of commit ``861d4d5`` on the slices of release-6
     - sign-off of all four configurations (``SIGNOFF PASS`` for both slices,
       ``SIGNOFF OPEN`` on the 'tool:' rows for both tops), the project's own
       checks, flat timing, the hand-off views and their SDC check
   * - top-place-2
     - an early top placement
     - the place of the core reset synchronizer (Resets)

Ports
-----

Every stream and register-port input except ``m_axis_result_tready``,
``s_axil_bready`` and ``s_axil_rready`` is registered next to its pin, with only
buffers or hold cells between, and every output comes straight from a register
through at most the reset gate and a buffer. The chip therefore sees a register
at each of those ports. The three exceptions feed handshake logic straight
from the pin (see the end of this section).

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Pins
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
     - Load (fF)
   * - ``s_axis_build_*``, ``s_axis_probe_*``
     - 262
     - ``clk``
     - 375
     - 375 (``tready``)
     - 5
   * - ``m_axis_result_*``
     - 292
     - ``clk``
     - 470 (``tready``)
     - 470
     - 10
   * - ``s_axil_*``
     - 98
     - ``clk_reg``
     - 845
     - 845
     - 5
   * - ``scan_in``, ``scan_out``
     - 16
     - ``clk``
     - 375
     - 375
     - 5

The SDC drives every input, the clocks included, from a ``BUFx2_ASAP7_75t_R``.
``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and the resets
are asynchronous inputs (see Resets). Minimum delays are 0 in both directions,
so an input may change at the clock edge, and an output changes no earlier
than the edge plus the 10 ps hold uncertainty.

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The flow's SDCs set them through ``at_mean_arrival`` from
sign-off's ``sdc.tcl``, which adds a reference pin once the tree is built. The
views carry SDCs that stand alone instead: ``make views`` writes one for each
mode and corner from the final database, with the arrival at that reference
pin added in as a number and named in the file's header, and a bare ``sta``
reads them with the views' netlist, SPEF and Liberty (see Hand-off views).
Each file holds for its own corner only. An input budget of 375 ps
therefore gives the chip 375 ps from the edge, as it reaches the block's
registers, to the block's pin. An output budget of 375 ps gives the chip 375 ps
from that edge to its capturing register, setup included.
Inside the block the tightest input is ``m_axis_result_tready``, with
938 − 470 − 30 = 438 ps from its pin to its register.

Those 438 ps hold logic as well as wire, because ``m_axis_result_tready`` is
not registered at its pin. It reaches the load of the merge's output register,
the loads of the merge skid and the enables of their clock gates through logic.
This is the top's worst setup path in run release-7, where sign-off gives it
+10.2 ps at SS into the merge's output clock gate and the flow's SDC, like the
hand-off SDC, +20.8 ps. ``s_axil_bready`` and ``s_axil_rready``
likewise end a write or read response through the register port's handshake
logic, with 1,876 − 845 − 30 = 1,001 ps from pin to register; the hand-off
SDC check gives them +665.3 and +646.0 ps of setup at SS (run release-7).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Used by
   * - ``clk``
     - 938 ps (1.066 GHz)
     - everything but the register port
   * - ``clk_reg``
     - 1,876 ps (533 MHz)
     - AXI4-Lite port, register file, committed program

Both clocks carry 30 ps of setup and 10 ps of hold uncertainty. The chip's
clock controller must make ``clk_reg`` by dividing ``clk`` by two, and must
deliver both with their rising edges aligned at the pins to within ±30 ps. The
SDC creates both on their ports with the default waveform, so their rising
edges coincide, and sign-off treats them as related clocks with a fixed phase.
Nothing in the block is asynchronous between them. A path from one domain to
the other (the program delivery, the status and the counter reads) is timed in
one core period in either direction. The functional SDC adds the ±30 ps offset
to those paths as inter-clock uncertainty in both directions, on top of the
30/10 ps, so they are timed with 60 ps for setup and 40 ps for hold. An offset
beyond 30 ps at the pins is not covered. In scan shift both clocks run at
200 MHz (5,000 ps) in phase.

``clk`` runs from its pin up the spine to a root at the middle of the spine, in
the channel between the slice rows (x 149.85, y 215.32 µm). ``clk_reg`` has its
own tree from the pin beside it, and a delay at that pin brings its mean
arrival to that of the spine's ``clk`` registers. Sign-off read the mean clock
arrival at the registers that face each clock's ports (run release-7):

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` (529 registers)
     - 494.8 ps
     - 380.5 ps
     - 319.0 ps
   * - ``clk_reg`` (72 registers)
     - 555.3 ps
     - 413.4 ps
     - 333.9 ps

The clock skew at SS is 77.0 ps. The chip's tree should take the block as a
sink with about that insertion delay at each corner, so that the chip's
registers facing the ports are balanced to the block's mean arrival.

Resets
------

Both resets are active low, assert asynchronously at any time and release
through a two-stage synchronizer (``hje_reset_sync``) on their own clock,
``rst_n`` on ``clk`` and ``rst_reg_n`` on ``clk_reg``. The clocks must run
during a reset. What each reset does alone is in the interface specification,
Resets.

.. list-table:: Resets
   :header-rows: 1

   * - Port
     - Minimum length
     - SDC bound from the port, functional
     - SDC bound, shift
   * - ``rst_n``
     - 4 ``clk`` cycles
     - 938 ps
     - 3,750 ps
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - 1,876 ps
     - 3,750 ps

When both are asserted, the longer minimum applies. Each bound is a
``set_max_delay -ignore_clock_latency`` from the port, and the removal check is
dropped, because only recovery at the synchronizer matters. The core
synchronizer stands at the middle of the spine, since it gates the ready and
valid outputs at both the south and the north edge (run top-place-2). After
``rst_n`` rises, ``tready`` rises within 400 ``clk`` cycles, and the plan
estimates about 280 (the plan, Resets). The first transfer may be offered in
the first cycle after a reset ends.

The four synchronizer stages are the only registers with an asynchronous reset,
and they stay out of scan. With ``scan_mode`` high the reset ports drive the
internal resets directly, past the synchronizers. The slices get a registered,
synchronous reset from the spine.

Die and pins
------------

The die is 299.700 x 430.650 µm (129,066 µm²). Two slice columns stand either
side of a 35.0 µm spine, and the lower and upper slices are separated by a
9.6 µm channel, which the layout check reads in run release-7. The floorplan
stage puts the lower-left corners of ``u_slice0`` (south-west) and
``u_slice1`` (north-west) at (1.000, 1.000) and (1.000, 220.120) µm, placed
MY, and those of ``u_slice2`` and ``u_slice3`` at (167.328, 1.000) and
(167.328, 220.120) µm, placed R0. Every notch is then at
its slice's north corner beside the spine, for example x 167.328 to 226.080 µm
and y 117.640 to 210.520 µm for ``u_slice2``.

Every signal pin is in the spine's stretch of the south or north edge, because
the slices reach both edges. The clock pins are fixed at the middle of the
spine, each 0.024 x 0.3 µm. The pin placer sets the others at least 0.144 µm
apart and 1 µm clear of the clock pins, and their places stand in the final
DEF.

.. list-table:: Pin map
   :header-rows: 1

   * - Edge
     - Pins
     - x (µm)
     - Layers
   * - south
     - streams, register port, scan, test and reset ports (380 pins)
     - 133.35 to 166.35
     - M3 and M5
   * - south
     - ``clk``, ``clk_reg``
     - 149.388, 150.348
     - M5
   * - north
     - ``m_axis_result_*`` (292 pins)
     - 133.35 to 166.35
     - M3 and M5

The block's own signals route on M2 to M7, and its power grid covers the die
on M8 and M9, so the chip should route no signal over the block.

The slice is an L. Its bounding box is 131.328 x 209.520 µm, and the notch,
58.752 x 92.880 µm, is cut from its north corner on the spine side (19.8% of the
box, run release-6's floorplan stage). The slice routes on M2 to M6, and its supply pins are
its M6 straps. Its command, configuration, status, reset, scan and clock pins
are on M4 along the spine edge below the notch, with ``clk`` at half the
slice's height (about 104.8 µm). The result pins and ``res_credit`` are on M5
along the notch floor.

The tools place and check a hard block by its bounding box, so the top handles
the L itself:

- The slice's abstract LEF obstructs only the two rectangles of the L on M1 to
  M6, which leaves the notch free, and M7 to M9 free over the whole slice.
- The rows are cut to the spine, the channel and the notches, and the
  placement, tree and routing steps see the slices as cover cells.
- Each notch holds its slice's four FIFO banks side by side, 20 µm above the
  notch floor with their pins towards the spine, placed by script over the
  bounding box.
- The final stage and ``make top-outline-check`` fail if any top instance lies
  over an L body. Sign-off's placement and macro checks read the bounding box
  and stay open (see Open items).

None of this shows at the chip, where ``hje_top`` is a plain rectangle.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Their pins
are the M9 straps, 1.6 µm wide, which run north to south over the whole die
every 12.5 µm, ``VSS`` centred at x 5.0 + 12.5 k µm and ``VDD`` 3.2 µm east of
each. Below them M8 straps 2.0 µm wide run east to west at the same pitch, one
pair along the channel between the slice rows. M7 straps, 0.544 µm wide every
10.8 µm, drop to the slices' M6 straps. The spine and notch rows get M5 straps
every 5.4 µm tied to M8, and each FIFO bank gets denser M5 straps of its own,
every 1.08 µm.

Sign-off feeds each rail at bump sites, and the drop figures hold only for
those sites. Each rail has six columns by nine rows of bumps on a 50 µm grid,
with pads 16 µm across. ``VDD`` sites stand at x 8.2 to 258.2 µm and ``VSS``
sites 25 µm east of them, at x 33.2 to 283.2 µm, both in rows at y 15.0 to
415.0 µm. Each bump is entered at nine points 2 µm apart along the one M9
strap of its net under its pad, 486 points per rail. The ``VDD`` strap is
centred on its site, and the ``VSS`` strap is 3.2 µm west of its site's centre
(x 30.0 + 50 i µm). ``scripts/bump_sources.py`` writes these points into the
top's sign-off configuration, and ``make bump-sources-check`` compares them.
A chip with other bump sites must measure the top's drop again.

The specification allows 3% static drop per rail, 21 mV at the typical
corner's 0.7 V. The slice's own grid is short, so most of the drop is in the
top's grid between the bumps and the slice straps, and the plan splits the
budget between the levels (the plan, IR drop).

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Top (2.5% allowed)
     - Slice (0.5% allowed)
     - Summed (3% allowed)
   * - ``VDD``
     - 2.26%
     - 0.34%
     - 2.60%
   * - ``VSS``
     - 2.36%
     - 0.36%
     - 2.72%

The drops are from the sign-off runs of run release-7, and the sums from its
``make ir-sum-check``. Sign-off's power for the top is 339.1 mW at the typical
corner on the ``workload`` bench run, with each slice counted at its own
54.0 mW (the same run). Both the power and the drops are estimates,
because the macros' power is a fixed figure for each instance.

Test
----

Every register except the four synchronizer stages is a scan flop, and every
clock gate takes ``scan_en`` as its test enable. ``scan_mode`` is set before a
test and held through it, and ``scan_en`` is high while the chains shift. Both
must be 0 in functional mode.

.. list-table:: Scan chains at the ports
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - 0 and 1
     - ``clk``
     - a spine segment and three slice chains each
   * - 2 to 6
     - ``clk``
     - a spine segment and two slice chains each
   * - 7
     - ``clk_reg``
     - the ``clk_reg`` registers alone

A ``DLLx1`` lockup latch on ``clk`` sits on the spine side of each slice scan
pin that a chain enters or leaves, 32 in all, and holds the bit for half a
cycle. The chains are stitched through the flops' ``QN`` outputs, so a chain
may invert. Both levels stitch their chains again after the clock tree, leaf
by leaf.

``make scan-shift-check`` traces each chain's length and polarity in the final
netlists and simulates a shift through every chain. In run release-7 it passed
on both pairs of final netlists:

.. list-table:: Scan chains of the delivered netlists (run release-7)
   :header-rows: 1

   * - Chain
     - ``hje_top``
     - ``hje_top_eco``
   * - 0
     - 4,905 flops, inverting
     - 4,908 flops, not inverting
   * - 1
     - 4,910 flops, not inverting
     - 4,913 flops, inverting
   * - 2
     - 3,611 flops, inverting
     - the same
   * - 3
     - 3,615 flops, inverting
     - the same
   * - 4
     - 3,614 flops, not inverting
     - 3,620 flops, not inverting
   * - 5
     - 3,607 flops, inverting
     - the same
   * - 6
     - 3,605 flops, inverting
     - the same
   * - 7
     - 237 flops, inverting
     - the same

The counts are of flops; chains 0 and 1 also hold six lockup latches each and
chains 2 to 6 four each. Each slice's chains hold 1,301, 1,301, 1,301 and
1,300 flops, the first three inverting; the ECO'd slice's first chain holds
1,304 and does not invert. A test program must take each chain's length and
polarity from the shift check on the netlists it is given, which prints both.

The shift SDC runs both clocks at 5,000 ps in phase with both test inputs at 1.
The tester gives every port a quarter of the period, 1,250 ps of input or
output delay against the clock of its interface, with minimum delays of 0. It
holds both resets inactive through the shift, so each is bounded by the
3,750 ps left and has no removal check. No mode times a capture cycle with
``scan_mode`` high, because the functional SDC holds both test inputs at 0.

Hand-off views and corners
--------------------------

``make views`` builds both levels from the RTL to GDS and collects each
level's hand-off files in ``build/views/hje_slice/`` and
``build/views/hje_top/``, with a manifest that gives the commit, the run, and
each file's size and SHA-256. ``make views-eco`` does the same for the two
levels after the ECO, in ``build/views/hje_slice_eco/`` and
``build/views/hje_top_eco/``. ``make signoff`` ends with both. No view is
committed.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - ``final.gds``
     - ``final.gds``, with the slice's stream merged in
   * - netlist, and with supply pins
     - ``final.v``, ``final_power.v``
     - the same
   * - parasitics
     - ``final.spef``
     - the same
   * - SDC for each mode and corner
     - ``hje_slice_func_slow.sdc`` and the same for ``shift`` and for
       ``fast`` and ``typical``
     - ``hje_top_func_slow.sdc`` and the same
   * - abstract
     - ``hje_slice.lef``
     - ``hje_top.lef``
   * - timing views
     - ``hje_slice_slow.lib``, ``_typical.lib``, ``_fast.lib`` and
       ``_fast_early.lib``
     - ``hje_top_slow.lib``, ``_typical.lib`` and ``_fast.lib``

Each Liberty view is written in a session with its corner alone loaded, because
with several corners loaded the fast view took the slow corner's clock-to-output
delays. The SDCs are written by ``scripts/view_sdc.tcl`` in the same way, one
session a mode and corner, and ``make views-sdc-check`` reads each in a bare
``sta`` with the views alone and compares every port's worst setup and hold
slack with the flow's SDC on the final database. They must agree within 1 ps.
``make views-sdc-check-faults`` drops one port group's input delays from a
shipped SDC and passes only if the check then fails. The top's views are written from the SDC without its driving cells,
which would otherwise count into every arc.

Setup and hold are timed at the slow corner, the kit's SS library at 0.63 V
and 100 °C, and at the fast corner, FF. The typical corner, TT at 0.7 V, serves
power, IR drop and clock slew. The kit has one RC set, so one SPEF per level
serves both timing corners.

The slice's timing views come from OpenSTA's ``write_timing_model``, with one
arc per output from its latest path. The early view moves each clock-to-output
arc to the output's earliest arrival, and both the top's flow and sign-off read
it for hold at FF. ``make early-view-check`` compares the two at every top
register that captures a slice output. In run release-7 the early view read
hold at those 1,061 registers from 7.3 ps worse to 0.1 ps better than flat
timing, 0.4 ps worse at the median. Flat timing of both netlists with their SPEF (``make
flat-timing-check``) therefore stays the measure of the paths across a slice
edge. In run release-7 it passes at SS and FF in both modes, with setup
+1.6 ps at SS (+0.3 ps after the ECO) and hold +9.8 ps at FF, +10.4 ps inside
a slice. Its worst setup path is ``m_axis_result_tready`` into the merge's
output clock gate, whose budget flat timing counts from a slice register's
clock pin where sign-off counts from a spine register's, so flat timing reads
it 8.6 ps lower; every path that a register launches keeps +47.6 ps or more
at SS. The slices' outputs into spine registers keep +13.3 ps at FF against
the 5 ps margin that flat timing holds there.

The memory macros have LEF views only, so their 52 cells are empty in both GDS
streams, and the chip must supply their layout.

The final stage's report, ``final.rpt``, says ``eco_round skipped`` when slack
or the router called for an ECO round and ``FINAL_ECO=0`` wrote the views from
the routed database without it, and ``eco_round failed`` when the round did not
complete. Its ``wns_ps``, ``hold_wns_ps`` and ``route_violations`` lines then
give what such views miss.

ECO
---

After the first clean sign-off the bucket becomes a CRC-32 fold of the whole
key, selected by ``CONTROL.bucket_hash`` (the plan, ECO). Until then
``bucket_hash`` is stored and carried to the slices but has no effect. Once the
ECO is in, bit 8 of ``CONTROL`` takes effect for each build batch and its
probes, and nothing else at the ports changes.

The change replaces the function inside ``hje_bucket_index``. The outline, the
pins and the macro placement stay fixed, and at most 3% of the slice's cell
instances may be added, removed or moved. The change stands as patches in
``eco/``, which ``make eco-src`` applies to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src``, so the frozen sources still build the views above. The patched slice and top have
sign-off configurations of their own with the same limits, which read their
views from ``build/hje_slice_eco/`` and ``build/hje_top_eco/`` under the same
file names. The ECO must close in all four placed contexts and in flat timing.

``make eco-slice`` applies it to the routed slice, and ``make eco-top`` gives
the top the ECO'd slice views and stream. In run release-6 the ECO adds 445
cells and removes 24, none moved (1.91% of the slice's 24,583), and the slice
signs off after it (``SIGNOFF PASS hje_slice_eco``). The directory address
path keeps +380.5 ps of setup at SS before the ECO and +85.1 ps after it in
the slice alone. In flat timing (run release-7) it keeps +380.5 ps before and
+90.5 ps after, in each of the four placed contexts. The top's final stage on
the ECO'd views needed no round (setup +20.8 ps, hold +9.8 ps), and the ECO'd
top's sign-off is open only on its 'tool:' rows (setup +10.2 ps, hold +9.8 ps,
run release-7). The ECO brings its own set of views for both levels (Hand-off views
and corners).

Typical-only macro views
------------------------

The kit gives each of the four macros one Liberty view, at the typical corner,
and every corner reads that view. They are ``fakeram_256x128`` (entry store),
``fakeram_256x64`` (bucket directory) and ``fakeram7_256x32`` (link store) in
each slice, and ``fakeregfile_64x64`` in the FIFOs, 52 macros in all (the plan,
Memories). The following rest on these views and are estimates:

- every slack into or out of a macro at both levels, which the SDCs derate by
  10% each way in place of real slow and fast views
- the hold repair at the register-file inputs, whose view asks about 50 ps of
  hold at every corner (727 hold cells end straight at their write data
  inputs in the top of run release-7, and more sit further up those paths)
- the power of both levels and the IR drop, which take a fixed power for each
  instance (3.0, 2.0, 1.2 and 0.9 mW in the order above)

The benches run on the project's own model of each macro, with the LEF's pins,
a plain write and read data valid in the cycle after the read. The design
never uses read data outside that cycle, and never reads a FIFO entry in the
cycle of its write. Memories that replace these macros in the chip must keep
the plain write and that read timing.

Open items
----------

- Sign-off's pending list keeps two 'tool:' rows for each top configuration,
  the items ``placement:legal`` and ``macros:overlap``, because those items
  read each slice as its bounding box; the other items of both checks are
  judged. ``make top-outline-check`` stands in: every instance off the slices'
  L bodies, no two macro shapes overlapping, and ``check_placement`` with the
  slices read as cover cells.
- The top's worst slew is 251.4 ps at SS against 320 ps, and its final stage
  reads 21.4% of headroom (run release-7). Nets under case analysis
  (``scan_en``, ``scan_mode``) are repaired only at placement.
- The slice's views give its inputs no transition limit, so nothing holds the
  slew that the chip's logic brings to a slice input to the BUFx2 driver that
  the slice was timed with (430.0 ps at one input of the top in release run
  6, read after its first ECO round).
- DRC ran on the deck's sampled windows (264 of the top's 1,320, 59 of the
  slice's 294), and on two further draws of each ECO'd layout, which pass
  (run release-7); the other windows have not been checked.
- The macros' GDS cells are empty.
- No SDC times scan capture with ``scan_mode`` high.
- The scan shift and four-state simulations are zero-delay, and the four-state
  run covers both resets together only.
