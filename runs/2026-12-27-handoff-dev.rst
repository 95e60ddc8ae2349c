Development runs towards release 1.1
====================================

These runs try the fixes that release 1.1 needs on layouts built from
committed sources, before the release run itself. None of them is a release:
they ran in development clones, pieced together stage by stage, on the working
tree of the commits that carry the fixes, and no sign-off run here is a whole
one. Release 1.1 is still to be made by one ``make signoff`` in a clean clone.

Base: release run 5 rebuilt
---------------------------

A clone of commit ``0561937`` ran ``make slice-gds slice-abstract THREADS=10``
and ``make eco-slice THREADS=3``, the thread counts of release run 5 (run
base-5). Its slice reads what release run 5's did (first final pass: setup
+60.9 ps, hold +6.1 ps), and its ECO gives the same apply report (24,559 cells
before, 396 added, 24 removed, directory address slack +380.8 to +107.3 ps).
The slice took 39 minutes and the ECO 58.

The ECO's lost setup on write_phase
-----------------------------------

The ECO'd slice's worst setup path runs from ``u_build.write_phase`` to
``u_contexts.gen_context[7].u_gate_tuple.u_icg/ENA``. Timed on run base-5's
databases and SPEF at SS, the same path has +86.1 ps before the ECO and
+39.1 ps after it, so it lost 47.0 ps (the slice's worst setup went from +60.9
to +39.1 ps because another path was the worst before). Every cell, wire and
clock arrival along the path is the same in both except the register's own
output net:

.. list-table::
   :header-rows: 1

   * - ``u_build.write_phase`` QN net (``_00296_``)
     - before the ECO
     - after the ECO
   * - loads
     - 4
     - 6: ``eco_24966_/A1`` (OA211x2) and ``eco_20168_/C`` (AND3x1) added
   * - SDFHx1 QN delay and slew
     - 85.5 ps, 64.0 ps
     - 121.8 ps, 141.3 ps
   * - next stage (``place3014``, BUFx5)
     - 46.9 ps
     - 58.4 ps
   * - arrival at the clock gate enable
     - 934.0 ps
     - 981.4 ps

The cause is the ECO's. The patched bucket index's cones read
``u_build.write_phase``, and the apply stage connected the two new gates in the
ECO room straight to the register's QN, an SDFHx1. Placement moved nothing,
no hold buffer sits on the path, and the reroute of that net only added the
wire to the room. The net is one of 103 pre-ECO nets that the new cones load
(152 new loads), most of them on SDFHx1 outputs.

The fix is in the apply stage (``flow/hje_slice_eco/apply.tcl``). Where a
pre-ECO driver's setup slack falls under the slice's worst before the ECO, or
a new load lies more than 30 µm away, the new loads go behind a BUFx4f beside
the driver, so the old paths see one buffer input in their place.

Slew headroom in the slice (run slice-slew-1)
---------------------------------------------

The slice's final stage now reads the worst slew against its limit and calls
its round below 14% of headroom (sign-off must read 10%, and read up to 3.5%
more than the flow on release run 4's top). The round's repair keeps the
global route's 20% slew and 10% capacitance margins. A second round follows
where the first leaves a pin under 14% or a router marker, on the first one's
extraction, and the stage stops before writing any view while a pin is still
short. The stage ran in a development clone on run base-5's routed slice,
whose earlier stages have the same inputs.

.. list-table::
   :header-rows: 1

   * - Slice, final stage
     - release run 5 (no slew trigger)
     - run slice-slew-1
   * - first pass: setup, hold, worst slew
     - +60.9 ps, +6.1 ps, 6.8% inside
     - the same
   * - round
     - none
     - 12 slew misses within the 20% margin, 13 buffers on 10 nets, 2 cells
       resized, 11 hold buffers, 58 nets rerouted, 0 markers after 5 passes
   * - after: setup, hold, worst slew (flow)
     - 
     - +85.6 ps, +10.0 ps, 20.2% inside
   * - sign-off's electrical and slack checks
     - worst slew 298.2 ps at SS
     - worst slew 255.5 ps at SS (``place2670/A``), setup +85.6 ps, hold
       +10.0 ps

The partial sign-off run (``--only electrical,slack,sdc``) passed all three
checks. The flow and sign-off read the same slew on this slice.

Planned drivers and the clock offset at the top (run top-drivers-1)
-------------------------------------------------------------------

The top was built from synthesis in the development clone on run
slice-slew-1's views, with the functional SDC's new inter-clock uncertainty
(60 ps setup, 40 ps hold between ``clk`` and ``clk_reg``) and the placement
stage's planned drivers. Release run 4's worst pin was ``fifo_data[640]``
behind an INVx1 over 88 µm, and on a trial placement of this run the same kind
of net (``fifo_data[672]``, INVx1, 113 µm from ``u_fifo2`` to
``u_north_pipe2``) read 344 ps against 320 by the placement estimate. After
global placement the stage now finds every net whose farthest load is more
than 60 µm from an x1 or x2 driver and gives it an x4 driver of the same
function, or a BUFx4f beside the driver where the library has none.

.. list-table::
   :header-rows: 1

   * - Top
     - release run 5
     - run top-drivers-1
   * - planned drivers
     - none
     - 866 nets over 60 µm: 647 drivers resized, 219 buffered
   * - non-clock nets over 200 ps of slew on a trial placement (the slice's
       placed views, placement estimate)
     - 371 without the rule
     - 33 with it
   * - global route's repair at the 20% slew margin
     - 71 misses, 105 buffers on 55 nets
     - 1 miss, 1 buffer
   * - detailed route
     - 0 markers
     - 9 markers
   * - final stage, first pass: setup, hold, worst slew
     - +31.1 ps, -13.1 ps, 7.7% over
     - +39.9 ps, -11.3 ps, 14.7% inside
   * - round
     - 9 nets buffered for slew, 220 hold buffers, 459 nets rerouted
     - 1 net buffered for slew, 236 hold buffers, 482 nets rerouted, two
       sessions
   * - after the round (flow): setup, hold, worst slew
     - +31.2 ps, +9.4 ps, 9.6% inside
     - +38.7 ps, +9.5 ps, 22.5% inside
   * - sign-off's electrical and slack checks: worst slew at SS, setup, hold
     - 289.2 ps, +28.7 ps, +9.4 ps
     - 248.1 ps (``u_north_pipe0.out_data[223]``), +17.9 ps, +9.5 ps

.. image:: hje_top_drivers_1.png
   :width: 420
   :alt: Routed top of run top-drivers-1, slices as their abstracts

The worst setup path at sign-off is still ``m_axis_result_tready`` into the
merge skid's clock gate enable, now +17.9 ps where the flow reads +38.7 ps.
The flow's sessions load the slow and fast corners together, and with both
loaded ``at_mean_arrival`` picks another reference register than sign-off's
one-corner sessions do (3.8 to 7 ps apart on the slice), so part of that gap is
the port budget's reference. The rest has not been read.

Flat timing (``make flat-timing-check`` on the partial sign-off runs' netlists
and parasitics) passes in all four sessions. The clock crossings, now judged in
each session:

.. list-table::
   :header-rows: 1

   * - Crossing (run top-drivers-1, flat)
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``clk`` to ``clk_reg``
     - +72.7 ps
     - +32.9 ps
     - +276.9 ps
     - +11.1 ps
   * - ``clk_reg`` to ``clk``
     - +53.0 ps
     - +175.5 ps
     - +384.1 ps
     - +41.9 ps

Flat timing reads setup +7.9 ps at SS and hold +9.5 ps at FF over the whole
chip, and the port budgets' reference arrival at FF as 330.3 ps for ``clk``
and 333.4 ps for ``clk_reg``.

The round left three router markers, each a spacing between a supply via and
a clock root net (``clknet_0_...``) that the router holds to its non-default
rule's double spacing. Sign-off's routing check passed on this database (6 of
6 items), since it holds such nets to the LEF's spacing. A second round on a
copy of the database (run top-round-2, 8 threads), with the markers' clock
nets rerouted, left one of them and read setup +38.7 ps, hold +9.0 ps and
22.5% of slew headroom. The final stage now counts those markers apart and
calls no round for them.

The ECO on run slice-slew-1's slice (runs slice-eco-2 and slice-eco-3)
----------------------------------------------------------------------

``make eco-slice`` (3 threads) ran in the development clone on run
slice-slew-1's routed slice. Its first try, with the slice's 20% slew and 10%
capacitance margins on the apply's repair, stopped in that repair (RSZ-3006,
no buffer could go in front of the loads of ``_03740_``, whose other loads are
held). Run slice-eco-2 repaired without margins and buffered the new loads of
two old drivers whose setup slack had fallen under the slice's +85.6 ps. Its
final stage then stopped, as it should, with the worst slew 6.0% inside the
limit at ``eco_25950_/A`` (300.8 ps), a new gate in the ECO room on a long
wire from an old SDFHx1 output. The new gates there loaded far SDFHx1 outputs
such as ``u_build.key[12]`` and ``u_program.cfg_slot[4]`` (295 ps). Run
slice-eco-3 also buffers the new loads of every old driver more than 30 µm
from them. Its repair with margins stopped the same way on ``_03602_`` and fell
back to the repair without them, which the apply report records.

.. list-table::
   :header-rows: 1

   * - ECO'd slice
     - release run 5
     - run slice-eco-2
     - run slice-eco-3
   * - old drivers with their new loads behind a buffer
     - none
     - 2
     - 49
   * - cells added, removed, moved; share of the slice's standard cells
     - 396, 24, 0; 1.71% of 24,559
     - 
     - 445, 24, 0; 1.91% of 24,583
   * - setup, hold (flow)
     - +39.1 ps, +7.2 ps (slice before: +60.9, +6.1)
     - +74.7 ps, +9.6 ps (slice before: +85.6, +10.0)
     - +78.9 ps, +9.5 ps
   * - directory address setup slack, slice alone
     - +380.8 to +107.3 ps
     - +380.5 to +108.3 ps
     - +380.5 to +85.1 ps
   * - worst slew (flow)
     - 
     - 6.0% inside: the stage stopped
     - 18.8% inside
   * - sign-off (``--only electrical,slack,frozen,goals``)
     - 
     - 
     - worst slew 259.9 ps at SS (``_21663_/A``), setup +78.9 ps, hold
       +9.5 ps, frozen 5 of 5, ``eco_changed_pct`` 1.9078

The ECO now costs 6.7 ps of the slice's worst setup where it cost 21.8 ps. The
directory address keeps +85.1 ps, 23 ps less than in run slice-eco-2: its
worst path now starts at ``u_build.key[12]``, one of the 49 drivers, whose new
loads sit behind the buffer ``eco_isolate_106034``. ``make eco-frozen-write`` on run slice-eco-3 kept the same
24 names under ``except`` and moved the goal's count to 24,583 standard
cells, and ``make eco-frozen-check`` passes. In the partial run the goals check
read only ``eco_changed_pct``, since the bench figures come from a whole run.

Hand-off SDCs (run views-sdc-1)
-------------------------------

``make views`` in the development clone wrote the standalone SDCs of runs
slice-slew-1 and top-drivers-1, one a level, mode and corner, and ``make
views-sdc-check`` compared each in a bare ``sta`` (views only) with the flow's
SDC in openroad on the final database::

    PASS hje_slice func slow: 443 ports, worst difference 0.001 ps, setup +128.4 ps (cmd_tuple[107]), hold +56.6 ps (cmd_tuple[20])
    PASS hje_top func slow: 674 ports, worst difference 0.001 ps, setup +38.7 ps (m_axis_result_tready), hold +44.5 ps (s_axil_araddr[3])
    PASS hje_top func fast: 674 ports, worst difference 0.001 ps, setup +174.9 ps (m_axis_result_tvalid), hold +10.1 ps (s_axil_araddr[3])
    PASS hje_top shift fast: 674 ports, worst difference 0.001 ps, setup +2141.1 ps (rst_n), hold +30.0 ps (m_axis_result_tready)
    view SDC check: 12 of 12 runs passed

The same check on runs slice-eco-3 and top-drivers-1 after the ECO passed its
12 sessions as well (the ECO'd slice: 443 ports, setup +125.3 ps and hold
+49.9 ps at SS in functional mode).

``make views-sdc-check-faults VIEW_SDC_FAULT_LEVEL=hje_top`` dropped the two
input delay lines of the ``s_axis_build_tvalid`` group from the shipped
functional SDC at SS, and the check failed on the ports that lost their
constraints (``fault input_delay: caught``). The same fault on the slice's SDC
(run base-5's slice) was caught too. The reference arrival comes from a
session with one corner loaded, as sign-off's sessions are. In OpenSTA a port
delay with ``-reference_pin`` adds the reference register's late arrival to a
maximum delay and its early arrival to a minimum, with no clock reconvergence
credit at the ports (measured on the slice: 0.00 ps on all 154 input and 266
output worst paths), so the numbers stand for the reference without a loss.
A ``set_max_delay -ignore_clock_latency`` ending at an output takes the
output delay as it stands, so the writer adds a bound for each clock there.

The top after the ECO (run top-drivers-1, ECO)
----------------------------------------------

``make eco-top`` (4 threads) on run top-drivers-1's top and run slice-eco-3's
views: the final stage's first pass read setup +38.7 ps, hold +9.5 ps, the
three rule-spacing markers (which now call no round) and 22.5% of slew
headroom, so no round ran. The partial sign-off run (``--only
electrical,slack``) read the worst slew 248.1 ps at SS, setup +17.9 ps and hold
+9.5 ps, as on the top before the ECO. Flat timing on the two ECO'd levels'
partial sign-off outputs passes in all four sessions: setup +6.5 ps at SS, hold
+9.5 ps at FF, the directory address +90.5 ps at SS in each of ``u_slice0`` to
``u_slice3`` (+380.5 ps before the ECO), and the clock crossings within 1.3 ps
of the figures before the ECO (worst hold +11.1 ps at FF, ``clk`` to
``clk_reg``).

Sequence and stages
-------------------

The layout stages now take their thread counts from the Makefile alone (10,
12, 3 and 4), and each stage holds a lock on its output while it runs, so a
second make on the same build folder stops there instead of running the stage
again. ``scripts/stage_lock_check.sh`` runs in CI (its second start refused,
its third kept the first's output) and fails on a stage runner without the
lock (``stage lock: a second run started while the first ran``).
``scripts/signoff.sh`` waits for the slice's ECO before ``make eco-top``. None
of this has run as a whole ``make signoff`` yet.

Not done
--------

- Release 1.1 itself: one plain ``make signoff`` on one commit, in a clean clone
  with the locked limits beside it, with ``--record``.
- Whole sign-off runs of these layouts: only the checks named above ran, so
  DRC, LVS, IR drop, power, clocks, the bench, mutants and the rest were not
  judged on them.
- The development slice took its stages up to detailed routing from run
  base-5's build, whose inputs are the same, and the top and the ECO stages
  were rerun in parts in the same clone. The figures above stand for the
  fixes, not for a release.
- Why sign-off reads the top's ``m_axis_result_tready`` path 20.8 ps worse than
  the flow, and the whole-chip worst setup path of flat timing (+7.9 ps at SS
  before the ECO, +6.5 ps after), which the check does not print.

The early fast view against flat timing (run early-view-1)
----------------------------------------------------------

``make early-view-check`` times the top at FF in functional mode twice: with
each slice as its fast view for max and its early fast view for min, as the
top's flow reads it, and flat with both netlists. It compares hold at every top
register whose worst hold path starts at a slice output. On run
top-drivers-1's partial sign-off outputs::

    endpoints: 1059 compared, 1059 on the early view, 1059 flat
    early view less flat: -7.0 to +0.2 ps, median -0.4 ps
    worst early view: 11.1 ps at u_fifo3.in_data_q[255]$_DFF_P_/D from u_slice3/res_data[255]
    worst flat: 11.5 ps at u_fifo3.in_data_q[255]$_DFF_P_/D from u_slice3/u_emit.res_data[255]$_DFF_P_/QN
    endpoints where the early view reads more than 1.0 ps better than flat: 0
    PASS

It fails where the early view reads more than the flow's 1 ps of extra hold
uncertainty at slice outputs better than flat. ``make early-view-check-faults``
reads the late fast view for min (caught: 1,054 endpoints beyond the margin)
and drops the early view (caught: the session fails). The shared reading of
both netlists moved from ``flat_timing.tcl`` into ``flat_reading.tcl``; flat
timing's FF report on the same outputs is the same line for line, and its path
file byte for byte.
