Release run 7: make signoff for release 1.1, with the top's two fixes
=====================================================================

``make signoff`` ran twice on a clean clone of ``main`` beside the locked
limits, in the build folder of release run 6, which kept every slice stage and
the slice's ECO by the digest of their inputs. The first sequence, on commit
``80e142b`` from 15:01 UTC, built a top that its final stage could not finish
(below), and was stopped at 16:35. The second, on commit ``861d4d5`` from
16:36 UTC, rebuilt the top from placement on.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``hje_slice``
     - SIGNOFF PASS, 28 passed
   * - ``hje_slice_eco``
     - SIGNOFF PASS, 29 passed
   * - ``hje_top``
     - SIGNOFF OPEN, 27 passed; open only on ``placement:legal`` and
       ``macros:overlap``, its two 'tool:' rows
   * - ``hje_top_eco``
     - SIGNOFF OPEN, 27 passed; open only on the same two 'tool:' rows

Slice
-----

Both sequences kept the slice's stages and its ECO. Its sign-off ran again
beside the top's build in each, with the same figures as release run 6 to the
tenth of a picosecond: SIGNOFF PASS, 28 passed, setup +85.6 ps, hold
+10.0 ps.

The ECO'd slice's stages were kept too, and ``make eco-frozen-check`` passed
on the committed list. Its sign-off, in the second sequence: SIGNOFF PASS,
29 passed, setup +78.9 ps, hold +9.5 ps, 1.91% of the cells changed, as in
release run 6.

First top, commit 80e142b
-------------------------

Two changes against release run 6's top:

- The register files' clock buffers hung two tree levels higher (four buffer
  levels up from the leaf's output, counting the leaf), to clock the banks
  ahead of their write registers.
- ``scan_en`` and ``scan_mode`` were freed from case analysis while
  ``buffer_ports`` and ``repair_design`` ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 1.9 min
     - 744 nets given an x4 driver (664) or a buffer (80)
   * - clock tree
     - 3.8 min
     - setup +1.3 ps, hold +7.9 ps, 27,776 cells, 3,144 hold cells (3,668 in
       release run 6); register files clocked 16.9 ps before the spine
       registers' mean at FF (3.1 ps after in release run 6)
   * - global route
     - 31.9 min
     - setup +2.0 ps, hold +2.1 ps, 29,483 cells
   * - detailed route
     - 25.8 min
     - 1 violation
   * - final
     - about 6 min, stopped
     - first pass setup -14.6 ps, hold -25.3 ps, worst slew 2.4% over its
       limit; the ECO round stopped in its setup repair (RSZ-0074, no global
       route tree for net ``_00935_``), so no views were written

Read on the first pass's database and parasitics, in a session of its own
with the flow's SDC:

- The worst slew, 327.6 ps at SS against 320, was at
  ``u_dispatch.g_slice[3].u_tuple_gate.u_icg/SE``, on a branch of the
  ``scan_en`` tree (``load_slew2436``, a BUFx16f, 50 loads and 28.5 fF of
  wire), 107 µm from its driver. Freed for ``buffer_ports``, ``scan_en`` got a
  port buffer, and the tree that ``repair_design`` built from it differs from
  release run 6's. The round's ``repair_design`` leaves the net alone, since
  the SDC holds ``scan_en`` by case analysis.
- The setup miss, -14.6 ps, was at ``u_program_transfer.pending_q`` from
  ``u_axil_regs.committed_program[66]``, a ``clk_reg`` to ``clk`` crossing,
  whose capture register was clocked at 496.9 ps at SS, where the spine
  registers' mean after the tree was 555.3 ps.
  The register tree's upper nets now carried the register files' long clock
  wires, and ``repair_clock_nets`` had put BUFx16f buffers on them
  (``max_length2469`` after ``clkbuf_0_clk_spine_regs``): the spine
  registers' clock range at SS widened from 524.6–596.3 to 508.6–615.5 ps.
- The 29 hold misses at FF (worst -23.9 ps) and 5 at SS (worst -25.3 ps) were
  at ``u_axil_regs.s_axil_rdata`` from the event counters, a ``clk`` to
  ``clk_reg`` crossing, and one at a scan input.

Both changes were taken back in part for the second top (commit
``861d4d5``): the bank clock buffers hang where they did in release run 6,
and ``buffer_ports`` holds both test inputs as before. Instead, the register
files' ``wclk`` pins carry 8 ps more hold uncertainty while hold is repaired
(on release run 6's first-round database that turned the bank's -6.3 ps into
-14.3 ps for the repair to see), and ``scan_mode`` gets a BUFx4f at its pin
by ``insert_buffer``.

Second top, commit 861d4d5
--------------------------

.. image:: hje_top_release_7.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 2.3 min
     - 744 nets given an x4 driver (664) or a buffer (80);
       ``scan_mode_port_buffer1862`` (BUFx4f) at the ``scan_mode`` pin
   * - clock tree
     - 4.6 min
     - setup +9.7 ps, hold +6.8 ps, 28,962 cells, 3,822 hold cells; spine
       registers' clock range at SS 524.6–596.3 ps, as in release run 6
   * - global route
     - 42.2 min
     - setup +3.1 ps, hold +2.5 ps, 30,779 cells
   * - detailed route
     - 26.7 min
     - 3 violations
   * - final with its ECO round
     - 51.7 min
     - first pass setup +21.4 ps, hold -17.3 ps, 19.4% of slew headroom and
       3 router markers, so a round: 460 hold buffers; its first router
       session left 13 markers and the second none. After the round setup
       +20.8 ps, hold +9.8 ps, 21.4% of slew headroom, 0 violations,
       ``check_placement`` with the slices as cover cells passed, views
       written
   * - ECO'd top's final
     - 3.4 min
     - on the ECO'd slice's views: setup +20.8 ps, hold +9.8 ps, 21.4%, no
       round needed

The top has 6,097 hold cells after the round (release run 5: 5,137), since
the register files' write data now gets 8 ps of extra hold margin.

Sign-off of the top (8 jobs, beside the ECO'd top's stage and the own
checks, 31 minutes, most of it DRC and mutants): SIGNOFF OPEN, 27 passed.

- Slack: setup +10.2 ps at SS, from ``m_axis_result_tready`` to
  ``u_merge.u_out_gate.u_icg/ENA`` (the flow read +20.8 ps); hold +9.8 ps;
  hold at SS +19.2 ps.
- Electrical: worst slew at SS 251.4 ps at ``u_merge.result_sent/D`` (limit
  320 ps).
- Clocks: port skew on ``clk`` 31.7 ps at SS (limit 46.9 ps), worst clock pin
  slew at TT 30.9 ps (limit 60 ps).
- IR drop 2.26% (VDD) and 2.36% (VSS) at the top; ``make layout-checks`` sums
  them with the slice's to 2.60% and 2.72% (limit 3%).
- Power 339.1 mW; DRC clean on the deck's 264 sampled windows of 1,320; LVS,
  routing, equivalence, bench (16 of 16), coverage, gate simulation and
  crossings pass.
- Mutants: 30 of 30, and 17 of 20 in control. The three survivors are the
  order queue's two (``order_ready`` stuck at 1 in ``probe_pop``,
  ``build_first`` stuck at 1 in ``order_build_d``) and a bit of a slice's
  directory clear address, all three already in the README's open points.
- ``placement:legal`` (70 overlaps, every one with a slice) and
  ``macros:overlap`` (the FIFO macros and the cells in the notches against a
  slice's bounding box) fail, and both stand as the pending rows. ``make top-outline-check`` passed on both final tops and its
  three planted faults were caught.

Sign-off of the ECO'd top (11 jobs, beside flat timing): SIGNOFF OPEN, 27
passed, with the same slack, slew, port skew and IR drop as the top's, power
339.3 mW, mutants 29 of 30 (in ``u_slice0``, a key bit inverted into the
CRC step, which XORs every hashed bucket with one constant and so only renames
the buckets) and 17 of 20 in control (the same three survivors), and
the same two pending items failing.

Flat timing across both levels (``make flat-timing-check``, before the ECO):
all four sessions pass; setup +1.6 ps at SS, hold +19.2 ps at SS and +9.8 ps
at FF; the ``clk_reg`` to ``clk`` crossing +47.6 ps of setup at SS and the
``clk`` to ``clk_reg`` crossing +35.2 ps of hold; hold from the slices'
outputs into spine registers +23.0 ps at worst at SS and +13.3 ps at FF.
Hold inside each slice reads +10.4 ps at FF, and the directory address path
+380.5 ps of setup at SS in each slice. After the ECO (``make
flat-timing-check`` on the ECO'd pair) setup reads +0.3 ps at SS, hold
+9.8 ps at FF, and the directory address path +90.5 ps in each slice. Flat setup is 8.6 to 9.9 ps below what
sign-off reads on the views; the report names no path for its worst setup,
and its port budgets count from the mean arrival over all registers, the
slices' included (505.2 ps at SS). ``make
early-view-check``: at the 1,061 top registers behind slice outputs the early
view reads hold 7.3 ps worse to 0.1 ps better than flat timing (median 0.4 ps
worse), and none more than 1.0 ps better.

Own checks on the final tops, before and after the ECO: scan shift,
four-state reset, clock gate, outline and its faults, and ``make
layout-checks`` (slice pins, the top's pin groups, the summed IR drop) pass.
The layout checks' figures on the slice and the top (the ECO'd pair's in
brackets):

- SLVT share: slice 11.3% (11.8%), top 7.1% (7.1%), chip 10.2% (10.6%).
- Slice utilization: 52.9%, 24,583 cells with taps and 3,755.6 µm² of them,
  over the L core less the macros (53.2%, 25,004 cells).
- Channels between the slices 9.6 µm; the spine runs from 132.35 to
  167.35 µm and each slice abuts it.
- IR drop summed over both levels: 2.60% (VDD) and 2.72% (VSS).

``make scan-shift-check`` traced and shifted every chain of both pairs of
final netlists (flops, and whether the chain inverts):

.. list-table::
   :header-rows: 1

   * - Chain
     - ``hje_top``
     - ``hje_top_eco``
   * - 0
     - 4,905, inverting
     - 4,908, not inverting
   * - 1
     - 4,910, not inverting
     - 4,913, inverting
   * - 2
     - 3,611, inverting
     - the same
   * - 3
     - 3,615, inverting
     - the same
   * - 4
     - 3,614, not inverting
     - 3,620, not inverting
   * - 5
     - 3,607, inverting
     - the same
   * - 6
     - 3,605, inverting
     - the same
   * - 7 (``clk_reg``)
     - 237, inverting
     - the same

Each slice's chains hold 1,301, 1,301, 1,301 and 1,300 flops, the first
three inverting (1,304 and not inverting for the ECO'd slice's first chain).
The top's chains 0 and 1 hold 6 lockup latches each and chains 2 to 6 hold 4,
32 in all.

Sign-off's mean clock arrival at the registers that face each clock's ports:
``clk`` 494.8, 380.5 and 319.0 ps at SS, TT and FF (529 registers), ``clk_reg``
555.3, 413.4 and 333.9 ps (72 registers); clock skew 77.0 ps at SS. The
hand-off SDC check (``make views-sdc-check``) reads setup slack at SS of
+20.8 ps at ``m_axis_result_tready``, +665.3 ps at ``s_axil_bready`` and
+646.0 ps at ``s_axil_rready``, and hold at FF of +25.2, +25.2 and +22.5 ps.

The ECO'd slice kept from release run 6: its apply report gives 445 cells
added, 24 removed and none moved of 24,583 standard cells (1.91%), with the
directory address at +380.5 ps of setup at SS before, and its final report
+85.1 ps after; sign-off reads its worst clock pin slew at TT as 48.0 ps
(``u_build.clear_address[0]``), against 34.1 ps in the slice.

Sign-off's figures of the slice: 17,226 cells at synthesis, 20,943 placed
without taps, 3,649.5 µm² of them; of the top: 21,284 at synthesis and
31,240 placed. Coverage: slice 100% of lines and branches, top 100% of lines
and 99.5% of branches (221 of 222).

Records, and what was not run
-----------------------------

Every sign-off run wrote its figures with ``--record``, and
``runs/signoff.csv`` now holds this run's rows for all four configurations
(the slice's and the ECO'd slice's equal release run 6's).

The second sequence ended at 19:53 UTC with all of its 27 steps passed,
the hand-off views of all four layouts (``make views`` and ``make views-eco``)
and the standalone view SDCs' check and its faults among them. ``make
drc-seeds``, the two further DRC draws on each ECO'd layout, was not part of
that sequence; it ran afterwards on the same build folder (below).

Read afterwards on the run's databases
--------------------------------------

``make hold-cells-report``, on the build folder of this run (the slice's
stages from release run 6), counts the instances that hold repair named:

.. list-table::
   :header-rows: 1

   * - Level
     - After the tree
     - After global route
     - Final
     - By the load that ends each chain, final
   * - ``hje_slice``
     - 839
     - 2,381
     - 2,392
     - 1,574 scan inputs (4 of them from input ports), 3 SRAM inputs, 815
       other inputs (150 from input ports)
   * - ``hje_top``
     - 3,823
     - 5,637
     - 6,097
     - 1,621 scan inputs, 727 register file write data inputs, 3,749 other
       inputs (298 from input ports)

At the top, one of the 3,823 after the tree is a BUFx2 (``hold6081``); the
tree stage's own count, of the kit's hold buffer cells, is 3,822.

``make flat-timing-check``, which now names the whole chip's worst setup and
hold path and writes both in full, read again on this run's sign-off outputs
in func at SS, before and after the ECO: setup
+1.6 ps and +0.3 ps, both from ``m_axis_result_tready`` to
``u_merge.u_out_gate.u_icg/ENA``, the path that sign-off reads at +10.2 ps;
hold at SS +19.2 ps both, ``slice_reset_n_q[3]`` into a scan input of
``u_north_pipe2``. The input's budget counts from
``u_slice2/u_walker.entry_context[11]/CLK``, reached at 538.1 ps at SS, the
pin that the SDC's mean arrival picks among all registers flat; sign-off's
sessions take ``u_ingress.u_build_skid.spill_tuple_q[50]/CLK``. A session of
its own on the same inputs (func, SS, before the ECO) read the worst setup
path that a register launches at +47.6 ps (``u_axil_regs.committed_program[26]``
to ``u_program_transfer.pending_q``, the ``clk_reg`` to ``clk`` crossing), the
worst from an input port at +1.6 ps (the path above) and the worst into an
output port at +173.5 ps.

``make drc-seeds THREADS=12`` on this run's build folder, from a clean clone
of commit ``01ad4e9`` (the flow and sign-off configurations of ``861d4d5``):
the ECO'd slice's draws with ``--seed 2`` and ``3`` (59 of 294 windows each,
8 minutes each) and the ECO'd top's (264 of 1,320 windows each, 44 minutes
each) found no violation; all four steps passed. How far the draws overlap
has not been counted.
