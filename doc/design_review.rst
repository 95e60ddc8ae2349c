Gilia-HJE design review
=======================

The plan was reviewed by reading it against the statement of work. Each case
below was worked through the plan step by step, cycle by cycle for the pipeline
and figure by figure for the budgets, and only faults that a concrete case
could show were kept. The plan now carries each fix. A testbench run marked
passes is one that passes in sign-off's bench check at its level. A run marked
planned needs a clock tree or routing and has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - A probe whose bucket head was empty sent no step, so no end flag reached
       emit and its context was never freed. Outer and anti rows went missing,
       and after ``NUM_CONTEXTS`` such probes the slice stopped taking
       commands.
     - serious
     - An empty head sends one step marked empty, which skips the SRAM read,
       forces the key compare false and carries the end flag.
     - Top bench, ``joins`` run, and slice bench, ``join_types`` run, with
       probes before any build and into empty buckets (passes)
   * - R2
     - On a two-row chain whose first row passes, a new probe took the context
       after its last step had read the probe tuple and cleared the match flag
       before that step reached emit. The semi row was lost and outer and anti
       rows came out wrong.
     - serious
     - A context is freed when its last step leaves emit, and its match flag
       is cleared when it is allocated.
     - Slice bench, ``contexts`` run, back-to-back two-row chains with the
       pool full (passes)
   * - R3
     - The end tag was written when the probe end reached the queue head, so
       the last probe's results fell into the next batch. A following build
       batch could rewrite rows that a long chain was still walking.
     - serious
     - A probe end retires only when every context is free and the compare
       pipeline is empty. The end tag, a new table and a program change all
       wait for it.
     - Top bench and slice bench, ``long_chain`` runs, a long chain followed
       at once by a new table and a program change (passes)
   * - R4
     - When a build batch folded only to slice 0, slices 1 to 3 saw only its
       build end and went on matching the previous batch's rows.
     - serious
     - Every build batch starts a new table in every slice at the slice's
       first command of the batch, row or end.
     - Top bench, ``tables`` run, and slice bench, ``new_table`` run with a
       build batch holding only its end (passes)
   * - R5
     - A commit sent straight to the slices after a probe end changed the join
       type under probes still queued in a slice. A reload after a core reset
       could send a half-written program.
     - serious
     - A commit makes a committed copy on one ``clk_reg`` edge. The spine
       writes each slice's shadow, and a program command in the command queue
       makes it active after the previous batch end retires.
     - Top bench, ``commit``, ``reset_core`` and ``reset_reg`` runs
       (passes)
   * - R6
     - With ``clk_reg`` divided inside the block, the register master could not
       tell which core edges were register edges, and in the wrong phase 63 ps
       of the 845 ps budget remained. A divider held in its own reset could
       stop the clock that releases it.
     - serious
     - ``clk_reg`` comes from the chip's clock controller on its own port,
       with rising edges aligned to ``clk``, and each reset is synchronized on
       its own free-running clock.
     - Top sign-off run, timing and crossing groups, with ``clk_reg`` created
       on its port (planned). After the top's tree, ``clk_reg`` registers sit
       at 491.8 ps mean against 490.6 ps for ``clk`` at SS (top-cts-1)
   * - R7
     - The slice outline was sized from synthesis area. Scan and routing
       growth put a 53% outline at 56 to 60% once routed.
     - serious
     - The outline is planned for 4,400 to 5,000 µm² of routed cells (box
       about 135 x 216 µm) and fixed at RTL freeze from the first routed
       slice.
     - The first routed slice held 3,761 µm² of cells, and the outline fixed
       from it (131.3 x 209.5 µm) routes at 53.1%, ``make
       utilization-check`` (slice-routed-2, passes)
   * - R8
     - With one feed point per 50 µm bump, the top's grid dropped 2.3 to 3.1%
       against a 2% share, while the slice used about 0.2% of its 1%.
     - serious
     - The 3% is split 2.5% to the top and 0.5% to the slice, and each bump is
       entered at its points on the M9 straps under the pad.
     - Sign-off IR drop at both levels, and our sum of the two drops. The
       slice alone reads 0.95% against its 0.5% (slice-routed-2, open)
   * - R9
     - With the top tree balanced at the slice clock pins, about 680
       spine-to-slice paths missed hold by 25 to 50 ps at FF. A trunk tapped
       from the south edge left the north port registers about 80 ps late.
     - serious
     - The root sits at the middle of the spine with a symmetric trunk, and
       spine registers facing a slice are balanced to its internal arrival.
     - Flat timing in all four placed contexts at SS and FF, and sign-off port
       skew at the top (planned). After the top's tree the spine registers
       sit 4.0 ps (SS) and 5.0 ps (FF) ahead of the slices' register arrival
       (top-cts-1); the top is not routed yet
   * - R10
     - A second commit overwrote a slice's shadow program before that slice
       had taken the first program command, so a short probe batch ran with
       two programs across the slices.
     - serious
     - A delivery starts only after every slice has taken the previous program
       command, and no batch opens while a committed program waits for
       delivery.
     - Top bench, ``commit`` run (passes)
   * - M1
     - The kit's fakeram models OR a write into the old word and drive X when
       not enabled, so a reused directory reads wrong.
     - minor
     - Our own models of all four macros, with a plain write.
     - Both benches run on those models, and the top bench ``tables`` run
       reuses a directory (passes)
   * - M2
     - Clearing the directory for every table stopped build intake for 256
       cycles.
     - minor
     - A 5-bit table number in each head, with a full clear after reset and
       when the number wraps.
     - Top bench, ``tables`` run with 33 build batches in a row, and slice
       bench, ``table_wrap`` run (passes)
   * - M3
     - A commit of ``bucket_hash`` between a build batch and its probes would
       make the probes miss once the ECO is in.
     - minor
     - ``bucket_hash`` is latched when a table starts.
     - Top bench, ``tables`` run (passes)
   * - M4
     - A counter in the ``clk_reg`` domain can miss an event that lasts one
       ``clk`` cycle.
     - minor
     - Counters count in ``clk``, and a read captures the count on the
       register port's edge.
     - Top bench, ``long_chain`` run with rows past 1,024 in one slice, and
       ``registers`` run with counters read in traffic (passes)
   * - M5
     - The program reload after a core reset could be lost while a slice was
       still in reset.
     - minor
     - The spine reloads only after all four slices report idle.
     - Top bench, ``reset_core`` run with an access in the first cycle after
       the reset ends (passes)
   * - M6
     - A ready output with a synchronous reset stays high until the next edge
       after the reset asserts.
     - minor
     - Ready and valid outputs are gated by the asynchronously asserted reset.
     - Top bench, ``reset_core`` and ``reset_sweep`` runs (passes)
   * - M7
     - ``m_axis_result_tready`` had no input delay.
     - minor
     - It takes the result interface's 470 ps.
     - Sign-off port delay check at the top (planned)
   * - M8
     - With a minimum input delay of 0, port registers had about 10 ps of hold
       room at FF.
     - minor
     - Hold delay cells are allowed between a pin and its register.
     - Sign-off hold at FF on the port paths (planned)

Hand-off review of release 1.0
------------------------------

Release 1.0 (run release-5) was read as chip integration reads a hand-off:
constraints, views, integration notes and run records, with no flow run. Each
finding below has its fix at the cause and the run that shows it. The
development runs are recorded together (runs base-5, slice-slew-1,
top-drivers-1, top-round-2, slice-eco-2 and slice-eco-3). Release 1.1 is run
release-7, one ``make signoff`` in a clean clone through both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hand-off SDCs source sign-off's ``sdc.tcl`` by its machine path,
       call ``at_mean_arrival`` on the loaded database and, in the slice's,
       read a Tcl global. At chip level, where both levels are Liberty
       cells, nobody can evaluate the port budgets.
     - serious
     - ``make views`` writes one SDC a level, mode and corner from the final
       database (``scripts/view_sdc.tcl``), with the reference arrival as a
       number and its source in the header, and hands these off.
     - ``make views-sdc-check``, a bare ``sta`` on the views against the
       flow's SDC on the database: run views-sdc-1, 24 of 24 sessions on the
       four development levels within 0.001 ps, and its fault, a dropped input
       delay, caught at both levels; run release-7, ``make views-sdc-check``
       and its faults pass on the four released layouts
   * - H2
     - The slew was closed without a margin that the flow holds: 9.6% inside
       the limit at the top after its round (3.8% over in run top-slew-1)
       and 6.8% in the slice, whose final stage had no slew trigger. The long
       result-path nets on the spine were driven by x1 and x2 cells.
     - serious
     - Every top net longer than 60 µm from a weak driver gets an x4 driver
       or a BUFx4f at placement. Both levels' final stages call a round below
       14% of headroom, a second round on the first one's extraction, and stop
       before writing views if it is still short. The slice ECO buffers new
       loads on far or critical old drivers.
     - Runs slice-slew-1 (sign-off reads 255.5 ps at SS), top-drivers-1
       (248.1 ps) and slice-eco-3 (259.9 ps after the ECO, where run
       slice-eco-2's final stage stopped at 6.0% of headroom); run release-7
       at both levels before and after the ECO (sign-off reads 255.5 ps in
       the slice, 259.9 ps after its ECO and 251.4 ps at the top)
   * - H3
     - ``clk`` and ``clk_reg`` were timed in phase at their pins, though the
       chip makes ``clk_reg`` with a divider on a tree of its own, and no
       record gave the crossing paths' slack.
     - serious
     - The interface specification states a tolerated offset of ±30 ps. The
       functional SDC adds it as inter-clock uncertainty both ways, 60 ps for
       setup and 40 ps for hold, and flat timing reports the crossing paths.
     - Run top-drivers-1, flat timing at SS and FF before and after the ECO:
       all crossing checks pass, the worst hold +11.1 ps at FF; run
       release-7, flat timing before and after the ECO, all crossing checks
       pass
   * - H4
     - ``make signoff`` did not rebuild the release by itself. The layout's
       thread counts came from the command line, and ``make eco-top`` could
       start a second slice ECO on the same build folder while the first
       ran.
     - serious
     - The Makefile pins the layout stages' thread counts. The sequence
       waits for the slice's ECO before the top's, and a stage refuses to
       start while another process runs it.
     - ``scripts/stage_lock_check.sh`` in CI, and its failure on a stage
       runner without the lock; run release-7, whose second ``make
       signoff`` ran uninterrupted from the top's placement (the slice's
       stages kept from release run 6)
   * - H5
     - The integration notes and the plan disagreed with release 1.0: the
       signed-off slice, scan chain lengths, the shift check on the
       restitched chains, mean arrivals that no record holds, every input
       registered at its pin, and the planned sizes.
     - minor
     - Both documents follow the records of the delivered layouts and the
       RTL as it is: ``m_axis_result_tready``, ``s_axil_bready`` and
       ``s_axil_rready`` reach logic before a register, and the planned
       sizes are the measured ones.
     - Run release-7's record, which gives every figure that the integration
       notes cite for the top and the chains (each chain's length and
       polarity, the mean clock arrival at SS, TT and FF, the three inputs'
       slack); the slice's figures are run release-6's
   * - H6
     - The ECO's worst setup path, ``u_build.write_phase`` to a context's
       clock gate enable, lost 47 ps and the record did not say why.
     - minor
     - Two new gates hung on the register's SDFHx1 output took its net from
       4.2 to 10.8 fF. The ECO's apply stage now puts such new loads behind a
       buffer beside the old driver.
     - Runs base-5 (the reading) and slice-eco-3 (the ECO costs the slice's
       worst setup 6.7 ps, from +85.6 to +78.9 ps)
   * - I1
     - With no batch open, the ingress gave the build port every pick while
       its buffer held a tuple. A build batch offered after a probe batch's
       first transfer had been accepted could open ahead of it. A source that
       held that build batch until the probe's end-of-batch then waited for
       good (STATUS 0xF5, no end-of-batch), and without the pause the probe
       batch was joined against the later table.
     - serious
     - Batches open in the order in which their first transfers are accepted
       at the ports, the build batch first on a shared edge. A queue of four
       port ids in the ingress keeps that order. The interface specification
       and the plan state the rule.
     - Top bench, ``ingress`` run, which starts with the batch order cases
       (the case above with the hold, 16 rounds without it, and six build
       batches back to back with early probe batches). The scoreboard takes a
       probe batch's table from acceptance order, so every run checks the
       rule. The new cases, and five of the other runs, fail on the old
       ingress, and every run passes on the new one (run top-function-1)
   * - I2
     - The top's final stages ran no ``check_placement`` after their ECO
       round, which removes fill, adds and moves cells and legalizes them. The
       pending rows waived the whole placement and macro checks, although only
       the items that read a slice as its bounding box failed.
     - minor
     - Both final stages and ``make top-outline-check`` run
       ``check_placement`` with the slices read as cover cells, and the check
       also fails on overlapping macro shapes. The pending rows name only the
       two items that fail.
     - ``make top-outline-check-faults`` on release run 6's top placement (a
       cell on a cell, a cell on a FIFO macro and a FIFO macro on another, all
       caught). The final stages' check on a top after its rounds is planned,
       since release run 6 stopped before that point
