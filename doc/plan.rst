Gilia-HJE plan
==============

Gilia-HJE is a hash-join engine for one LPDDR5X-8533 x16 memory channel, built
in ASAP7 at 1.066 GHz. Build tuples fill a hash table spread over four slices,
and probe tuples walk the chains of that table. Each key match is tested
against a small predicate program, and the pairs that pass leave on a 256-bit
result stream at up to one per cycle. The ports, registers and their ordering
rules are in the interface specification.

The design has two levels. The slice is hardened once and placed four times.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Planned cells
   * - top
     - ``hje_top``
     - 1
     - the spine: ingress, fold, dispatch, result FIFOs, merge, register file,
       program delivery, reset synchronizers
     - 21,300 at synthesis
   * - slice
     - ``hje_slice``
     - ``u_slice0`` to ``u_slice3``
     - command queue, build unit, bucket index, probe contexts, chain walker,
       compare pipeline, predicate slots, result emit, slice configuration
     - 17,200 each at synthesis

The statement of work estimated 24,000 cells a slice and 14,000 at the top,
about 110,000 in all. The delivered design measures 17,226 cells a slice and
21,284 at the top at synthesis, and a slice has 20,943 cells routed, 24,583
with taps (run release-7, on the slice of run release-6). Those sizes were estimates, so the plan
takes the measured ones, and no function is cut or padded to meet them.
``u_slice0``
(south-west) and ``u_slice1`` (north-west) are placed MY, and ``u_slice2``
(south-east) and ``u_slice3`` (north-east) are placed R0. The fold numbers the
slices in the same order.

The number of probe contexts, ``NUM_CONTEXTS`` on ``hje_slice``, moves the
slice size more than anything else. It is planned at 8 and may be set from 4 to
12. We set it once, after the first synthesis, to the value that brings the
slice nearest 24,000 cells, and we change the default in the module rather
than override it at the instances. The first synthesis gave 14,790 cells at 4, 15,875 at 8 and 17,226 at 12, so the default is 12 (the run record on the probe context count).

Data flow
---------

Ingress and fold
~~~~~~~~~~~~~~~~

Each stream input is registered next to its pin. Behind each input port sits a
two-entry buffer, because ``tready`` is driven from a register and a transfer
may already be on its way when it falls. That buffer is why the other port can
take up to two transfers while a batch is open. The ingress opens one batch at
a time and then reads only the open batch's stream until its ``tlast``. Batches
open in the order in which their first transfers were accepted at the ports,
and the build batch goes first when both came on the same edge. A small queue
of port ids keeps that order. It gets an entry as each port accepts a batch's
first transfer and gives one up as each batch opens. Each port holds at most
two tuples, so four entries are enough.

The fold XORs the sixteen 2-bit fields of the key into a slice number from 0 to
3. A build row and a probe with the same key therefore always meet in the same
slice.

Dispatch and command queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatch has its own command register for each slice, placed beside that
slice's command pins, and sends a command only while it holds a credit for that
slice. Each slice keeps an in-order queue of 8 commands and returns a credit as
each command leaves it. The credit loop is about four cycles long (command
register, slice queue, ``cmd_credit`` register, spine counter), so 8 slots let
a slice take one command per cycle. When the target slice has no credit the
ingress stalls. A batch end is sent to all four slices after the last tuple of
the batch, so each slice sees each batch even when it gets no tuple of it.

Build insert
~~~~~~~~~~~~

A build batch makes a new table in all four slices. A slice starts the table at
its first command of the batch, whether that is a row or the build end, and at
that point clears its free-row counter and overflow flag and latches
``bucket_hash``. Each row is written at the next free row number, 0 to 1,023,
in arrival order. Past 1,024 rows a slice drops the row and pulses
``sts_overflow``, and the spine counts the drop.

The bucket is ``key[9:0]``. The directory word is ``bucket[9:2]``, and
``bucket[1:0]`` picks one of the four 16-bit heads in that 64-bit word. A head
holds a valid bit, a 10-bit row number and a 5-bit table number. A head whose
table number is not the current one reads as empty, so a new table needs no
clear. We clear the whole directory (256 writes) only after reset and when the
table number wraps, which is every 32 tables.

An insert reads the directory word in one cycle. In the next cycle it writes
the word back with the new head, writes the old head into the link store at
the new row and writes the tuple into the entry store. The single-port
directory therefore takes one insert every two cycles in each slice. Four
slices keep up with one row per cycle when the keys spread, and a batch that
folds entirely into one slice runs at half rate. A build end retires once the
last insert has written its directory word.

Probe lookup and chain walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe takes a free context, which clears the context's match flag, and reads
its directory word. The head for its bucket goes into the context. An empty
head still sends one step down the pipeline, marked empty. That step skips
the SRAM read, forces the key compare false and carries the end flag, so the
context finishes in the same way as any other.

Each cycle the chain walker picks one ready context with a registered one-hot
select and reads the entry row and the link word at the context's row from the
bank that ``row[9:8]`` selects. The link word is registered when it arrives,
and the context's next read starts in the following cycle through the context
select and the bank decode. This loop is the critical path of the slice, so the
walker sits beside the link and entry address pins. A chain is walked from the
newest row to the oldest. A context reads at most once in two cycles, so the
walker needs at least two ready contexts to start a read in each cycle, and we
plan for four.

Compare pipeline and emit
~~~~~~~~~~~~~~~~~~~~~~~~~

A step runs through bank select, key compare, the sixteen operand muxes, the
eight comparators and the AND of the enabled slots. The bank select registers
the 128-bit build row in two copies, each driving eight of the operand muxes,
because a single copy would have to fan out to all sixteen. The operand selects
are registered one-hot. Each slot has two muxes, each picking one of the eight
32-bit fields of the build row and the probe tuple, and a signed comparator
for =, !=, <, <=, > and >=.

A passing pair sets the context's match flag. Its result row goes to emit for
the inner and outer joins. The last step of a context carries the end flag, so
emit decides the null row of an outer, semi or anti join with the match flag
complete. A context is freed only when its last step leaves emit.

A probe end retires only when every context is free and the compare pipeline
is empty. The slice then sends its end tag. No result of a batch can follow
its end tag, and no table or program changes while a chain is still being
walked.

Result FIFOs and merge
~~~~~~~~~~~~~~~~~~~~~~

Each slice sends results, with credits, into its own FIFO in the notch beside
it. A FIFO holds 64 entries of 256 bits in four ``fakeregfile_64x64`` macros
side by side, plus a 64-entry flop array for the null flag and the end tag.
The slice starts with 64 credits, one per entry, and the spine returns one
when the merge reads an entry. An entry becomes readable only in the cycle after
its write, because the macro returns the old word when a read and a write of
the same word meet on one edge.

The merge reads the four FIFOs round robin, one result per cycle. Once all four
heads hold end tags it removes them and sends the end-of-batch transfer. The
output stage holds two entries, so that the outputs come straight from a
register. ``m_axis_result_tready`` is not registered at its pin. It reaches the
output register's load and the merge skid's clock gate enable through logic,
inside its 438 ps (see Timing).

Register file and program delivery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file runs on ``clk_reg`` and holds the working program (join type
and eight slot programs), the commit register, the status and the counter
reads. A commit copies the working program into the committed program on one
``clk_reg`` edge and, when it differs from the program last delivered, marks a
delivery pending.

The spine starts a delivery only when no batch is open at the ingress and every
slice has taken the previous program command. While a delivery is pending or in
progress no batch opens. The spine writes the nine program words (the control
word and eight slots) into the shadow of each slice over ``cfg``, all four
slices at once, and then sends a program command through each command queue. A slice
copies its shadow into its active program when that command reaches the head
of its queue and the compare pipeline is empty, which is after the previous
batch end has retired. Since no batch opens during a delivery, the program
command is the last one the spine sent to the slice, so the slice has taken it
once all of its credits are back. ``STATUS.program_pending`` is high from such a
commit until then. A register reset makes the default program the committed
one, and the spine delivers it like a commit.

The event counters (build tuples, probe tuples, results and dropped rows) count
in the ``clk`` domain. A read captures the counter in a ``clk_reg`` register on
the edge on which ``rvalid`` rises. ``bucket_hash`` is stored, read back and carried to the
program in each slice, where it has no effect until the ECO.

Slice pipeline
--------------

The table follows a one-entry probe taken into an empty queue, cycle by cycle,
from ``cmd_valid`` to ``res_valid`` at the slice ports.

.. list-table:: Probe latency, one-entry chain, no contention
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - command
     - ``cmd_valid`` is high, and the command is captured in the port register
   * - 1
     - allocate
     - the capture register stands in for the empty queue's head, the probe
       takes a context, and the key register is loaded
   * - 2
     - directory read
     - the key register drives the bucket index and the directory address
   * - 3
     - head
     - the directory word arrives, the head of the bucket is checked against
       the table number and registered, and the walker registers its pick
   * - 4
     - walker issue
     - the picked context reads the entry and link banks straight from the
       head register, or sends an empty step
   * - 5
     - row and link
     - bank select, then the row is registered in two copies and the link word
       for the walker
   * - 6
     - operand select
     - key compare and the sixteen operand muxes
   * - 7
     - comparators
     - eight signed comparators
   * - 8
     - emit
     - AND of the enabled slots, match flag and join type, into the result
       register
   * - 9
     - output
     - ``res_valid`` and ``res_data`` from the result register

The latency is 9 cycles against the specification's 11, so two cycles are
held in reserve for stages that timing closure may need. The plan had 8; the
extra cycle is the port capture register, which every slice input needs. The
slice testbench's ``latency`` run measures 9 (see the run records).

With four or more ready contexts and credits in hand, the slice walks one chain
step and emits one candidate pair per cycle.

Memories
--------

Each macro sits behind a wrapper. The behavioural models in the kit do not serve,
because the fakeram models OR each write into the old word and drive X when not
enabled, and the ``fakeregfile_64x64`` model has the wrong ports. We use our
own model of each macro with the LEF's pins, a plain write, and read data valid
in the cycle after the read. The design never uses read data outside that
cycle.

.. list-table:: SRAM macros
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Per slice
     - Total
     - Size (µm)
     - Area each (µm²)
     - Power each (mW)
     - Power total (mW)
   * - entry store
     - ``fakeram_256x128``
     - ``hje_sram_256x128``
     - 4
     - 16
     - 16.72 x 84.0
     - 1,404.5
     - 3.0
     - 48.0
   * - bucket directory
     - ``fakeram_256x64``
     - ``hje_sram_256x64``
     - 1
     - 4
     - 16.72 x 42.0
     - 702.2
     - 2.0
     - 8.0
   * - link store
     - ``fakeram7_256x32``
     - ``hje_sram_256x32``
     - 4
     - 16
     - 8.36 x 42.0
     - 351.1
     - 1.2
     - 19.2
   * - result FIFO
     - ``fakeregfile_64x64``
     - ``hje_regfile_64x64``
     - (top, 4 per slice)
     - 16
     - 8.36 x 28.0
     - 234.1
     - 0.9
     - 14.4

That is 52 macros. Each slice holds 7,724.6 µm² of macros and draws 18.8 mW in
them at full rate, and the whole design draws 89.6 mW in SRAM. The power
figures are estimates at full rate, and so is any timing figure that involves
a macro, because all four macro views are typical-only. Sign-off derates them
by 10% and adds the estimated power to each instance.

Floorplan
---------

Slice
~~~~~

The slice is sized from its macros and its routed cells.

.. list-table:: Slice sizing
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - macro area
     - 7,724 µm²
     - 4 x 1,404.5 + 702.2 + 4 x 351.1
   * - cells after synthesis
     - 3,600 µm²
     - 24,000 cells at about 0.15 µm²
   * - routed cells
     - 4,400 to 5,000 µm²
     - scan adds about 12%, and the tree, hold buffers on the 794 SRAM inputs
       and repair add 8 to 24%
   * - area at 53%
     - 22,900 to 24,000 µm²
     - (7,724 + routed cells) / 0.53
   * - L outline
     - 23,400 µm²
     - 135 x 216 µm box less the 60 x 96 µm notch
   * - utilization
     - 52 to 54%
     - 53% at 4,700 µm² of routed cells
   * - notch share
     - 19.8%
     - 5,760 / 29,160

The 794 SRAM inputs are the address, enable, write and data pins of the nine
macros (4 x 138 + 74 + 4 x 42). A box 1.6 times taller than wide with one fifth
cut away has an area of 1.28 w², so 23,400 µm² gives w = 135 µm and a height of
216 µm. The notch keeps the box's proportions at √0.2 of its size, which gives
60 x 96 µm. We fix the outline at RTL freeze from the first routed slice, not
from synthesis.

The first routed slice, on the trial outline above, reached 3,761 µm² of cells
at global route, taps and hold buffers included, far below the 4,400 to
5,000 µm² planned, because synthesis came out near 17,000 cells. At RTL freeze
the outline is therefore sized for 3,800 µm² (run 1 rounded up for the ECO), and
this outline is now fixed.

.. list-table:: Slice outline at RTL freeze
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - routed cells, taps included
     - 3,800 µm²
     - 3,761 µm² at run 1's global route, rounded up
   * - core L at 53%
     - 21,745 µm²
     - (7,724.6 + 3,800) / 0.53
   * - die box
     - 131.328 x 209.520 µm
     - width from the core L and the 0.54 µm margin, height 1.6 times the width,
       snapped to the site and row grids
   * - notch
     - 58.752 x 92.880 µm (19.8%)
     - √0.2 of the box, snapped
   * - die L area
     - 22,059 µm²
     - 27,516 µm² of box less 5,457 µm² of notch
   * - top die
     - 299.700 x 430.650 µm (129,066 µm²)
     - 2 x 131.328 + 35 (spine) + 2 µm of margin, and 2 x 209.52 + 9.6
       (channel) + 2 µm, snapped

The second slice run on this outline is routed at 53.1% with 3,794 µm² of
cells, taps included (run slice-routed-2). Sign-off reads ``die_area_um2`` as
the bounding box, 27,516 µm², which is the figure for a goal on that key; the L
itself covers 22,059 µm².

In R0 the spine is to the west and the notch is the north-west corner, so the
L covers the west edge from 0 to 116.64 µm and the full height east of
58.752 µm. The slice routes its signals on M2 to M6 and its clock on M5 and M6,
and its supply pins are its M6 straps.

All pins sit on the boundary that faces the spine. Command, configuration,
status, scan and reset pins are on the west edge below the notch. ``clk`` is at
half the slice's height, about 104.8 µm up, which is 11.8 µm below the notch.
That height makes the top's clock trunk symmetric (see Clocking). The result
pins and ``res_credit`` face the notch along its south edge, with the emit
register just inside them.

The macros sit on the far side from the spine with their pin edges facing the
logic. The kit's macros have all pins on one long edge, read data at the bottom
and address and control at the top.

.. list-table:: Macro arrangement in R0, from the east edge
   :header-rows: 1

   * - Group
     - Width (µm)
     - Orientation
     - Pin edge faces
   * - entry banks 2 and 3, one column
     - 16.72
     - MX (bank 2) and R0 (bank 3)
     - west, into the channel
   * - read-mux channel
     - 15.25
     -
     -
   * - entry banks 0 and 1, one column
     - 16.72
     - R180 (bank 0) and MY (bank 1)
     - east, into the channel
   * - link banks 0 to 3, one column 1.14 µm west of entry banks 0 and 1
     - 8.36
     - MX and R0 in turn
     - west, to the walker
   * - directory, at the south end of the walker, 8.77 µm west of the link
       column
     - 16.72
     - R0
     - west, to the key register and the bucket index

The three columns hang from the core's top edge. The entry columns reach from
y 38.88 to 208.2 µm and the link column from 38.88 to 207.24 µm, where
neighbouring link banks, turned MX and R0 in turn, stand 0.12 µm apart. The
directory stands at x 47.09 to 63.81 µm and y 2.16 to 44.16 µm, and the passage
east of it lets the read channel and the south strip reach the logic below M5.
The columns take the east 58.8 µm of the 131.3 µm width, and the logic has the
rest west of them. The bank read mux sits in the channel, so the four 128-bit
read buses meet there and only one crosses west. The walker sits west of the
link column, and the bucket index sits beside the directory's address pins with
free room for the ECO.

The edge below the notch is only 116.64 µm tall, and the second link bank from
the south (bank 2, y 81.0 to 123.0 µm) stands level with the notch corner,
13.8 µm east of it. We keep the result path out of that strip and put the emit
register west of the corner, along the notch's south edge, so that the link
bank's pins and the result pins do not compete for the same tracks.

The tools place and check a hardened block by its bounding box, but the slice
is an L. The top therefore cuts its rows to the L outlines, places the FIFO
macros in the notches by script, and checks each top instance against the L
outlines itself.

Top
~~~

The top is two slice columns with the spine between them, and its size follows
from the slice.

.. list-table:: Top sizing
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - width
     - 299.700 µm
     - 1 + 131.328 + 35 (spine) + 131.328 + 1, snapped up to the 0.054 µm site
   * - height
     - 430.650 µm
     - 1 + 209.52 + 9.6 (channel) + 209.52 + 1, snapped up to the 0.27 µm row
   * - die area
     - 129,066 µm²
     - 299.7 x 430.65
   * - top macro area
     - 3,745 µm²
     - 16 x 234.1

.. list-table:: Slice placement (lower-left corner of each bounding box)
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (µm)
     - Notch (µm)
   * - ``u_slice0``
     - MY
     - 1, 1
     - x 73.576 to 132.328, y 117.64 to 210.52
   * - ``u_slice1``
     - MY
     - 1, 220.12
     - x 73.576 to 132.328, y 336.76 to 429.64
   * - ``u_slice2``
     - R0
     - 167.328, 1
     - x 167.328 to 226.08, y 117.64 to 210.52
   * - ``u_slice3``
     - R0
     - 167.328, 220.12
     - x 167.328 to 226.08, y 336.76 to 429.64

The origins include the 1 µm margin that the flow keeps at the die edge. The
spine runs up the middle from x 132.328 to 167.328 µm, within the 24 to 40 µm
that the floorplan allows, and the only other gap is the 9.6 µm channel
(y 210.52 to 220.12 µm, 10 µm at most) between the lower and upper slices. All
four notches face the spine. The lower notches hold their slices' FIFOs and a
pipeline register on the way north. The upper notches and the spine between
them hold the upper FIFOs, the merge and the output register. The four macros
of a FIFO stand side by side in one orientation (MY in the west notches, R0 in
the east), 5 µm apart with their pin edges towards the spine, 48.44 x 28 µm in
all. They start 1 µm from the slice body and 20 µm above the notch floor, and
the gaps between them are kept free of rows for the pin wires. The routed top
has 5,102 µm² of cells (run top-routed-5) in about 33,200 µm² of spine and
notches outside the FIFO macros, so the top is limited by wiring and pins
rather than by area.

Build, probe, register, scan, clock and reset pins are on the south edge, and
the result pins are on the north edge. The slices reach both edges, so the 382
south pins and the 292 north pins both stay on the spine, 1 µm in from each
slice column (x 133.35 to 166.35 µm). ``clk`` and ``clk_reg`` are fixed on M5
at the spine's middle, 0.96 µm apart (x 149.39 and 150.35 µm), and the other
south pins keep 1 µm clear of them. The pin placer puts the rest on M3 and M5
at least 0.144 µm apart (four M3 or three M5 tracks), because at 0.096 µm it
packed them beside their cells and global route overflowed there (run
top-cts-1). Top signals route on M2 to M7 and the clocks on M4 to M7.

Power is on M8 and M9 over the whole die. Each rail is fed at bump sites on a
50 µm grid, six columns by nine rows per rail, with the ground sites 25 µm east
of the supply sites. The first supply site is at (8.2, 15.0) µm, centred on an
M9 VDD strap, and the pads are 16 µm across. Each bump is entered as a
sign-off power source at points 2 µm apart along the M9 straps of its net under
its pad (``scripts/bump_sources.py`` writes them into the top's sign-off
configuration). M8 and M9 straps are 12.5 µm apart. The top drops to the
slices' M6 straps through M7 vias, and its own rows in the spine and notches
get rails and M5 straps tied to M8. Each FIFO macro draws about 10 mA, so its
supply pins get dense M5 straps of their own. At a 25 µm pitch the thin M5
straps carried the notches' current up to 12 µm and the drop reached 8.2%
(run top-routed-2); at 12.5 µm it is 2.25% on VDD and 2.29% on VSS (run
top-routed-3). The M5-to-M8 via stacks keep at most eight rows of cuts, so
that their M6 and M7 pads stay within the deck's 0.64 µm; the drop is then
2.26% on VDD and 2.36% on VSS (run top-routed-5). In each notch the M5 straps
start at the first row's rail, clear of the slice's result pins on the notch
floor.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Used by
   * - ``clk``
     - ``clk``
     - 0.938 ns (1.066 GHz)
     - everything but the register file
   * - ``clk_reg``
     - ``clk_reg``
     - 1.876 ns (533 MHz)
     - AXI4-Lite port, register file, committed program

The chip's clock controller divides ``clk`` by two to make ``clk_reg``, and
both reach our pins with their rising edges aligned. The SDC creates both
clocks on their ports and sign-off treats them as related clocks with a fixed
phase, so nothing is asynchronous. A path between the two domains is timed in
one core period in either direction. These paths are the program delivery, the
status and the counter reads. In scan shift both clocks run at 200 MHz in
phase.

The top's clock enters at the south edge of the spine and runs to a root at
the middle of the spine, in the channel between the lower and upper slices
(x 149.85, y 215.32 µm). A trunk at the default width and double spacing runs
the same distance up and down from there. At double width its wires met their
vias in shapes that are not rectangles, and the router left 36 rect-only
markers on the trunk (run top-routed-2). The slice clock pins are 109.5 µm
below and 109.6 µm above the root, and the south and north die edges are
215.3 µm either side. The slice clock pin lies at the same height in both
orientations.

A spine register that talks to a slice is balanced to that slice's internal
register arrival at each corner, not to its clock pin, because the slice
registers sit a whole slice insertion delay behind the pin. Flat timing keeps
5 ps more hold margin than the slice alone. ``clk_reg`` has its own tree from
its own pin beside ``clk``, and its latency is matched to the ``clk`` tree by
a delay at its root, because the tree builder balances each clock alone.

The slice builds its own tree from its clock pin, and the SRAM clock pins hang
on the register tree rather than on a separate macro tree. Clock gates are RTL
instances of ``hje_clock_gate``, a wrapper around the kit's integrated clock
gate, on each register group that has an enable, with the test enable on
``scan_en``. The RTL names the smallest gate, ICGx1. The tree stage swaps every
gate for ICGx4 and moves it beside the first buffer that the tree builder puts
below it, because an ICGx1 driving the 13 fF of wire below the entry row gates
had 209 ps of slew, and their 256 registers came about 150 ps after the rest at
SS (run slice-routed-5).

The tree builder balances each gate's registers among themselves, but the gated
branches only roughly against the ungated ones. So the tree stage then takes the
registers behind each gate, and those of each ungated leaf buffer, as a group,
and brings every group's mean arrival at SS to the latest ungated leaf's with
chains of small buffers, placed ahead of the gate or of the leaf's registers. A
gate whose group still comes later moves up the tree a level.

Resets
------

The two resets, their minimum lengths and what each does alone are specified in
the interface specification, Resets. Both are asserted asynchronously and
released through a two-stage synchronizer (``hje_reset_sync``) on their own
free-running clock. All other registers use a synchronous reset, because the kit
has no scan flop with an asynchronous reset. The slice gets a registered,
synchronous ``rst_n`` from the spine.

Each ready and valid output is gated by the asynchronously asserted output of
the synchronizer, so no port takes a transfer from the moment a reset asserts.
After a core reset each slice clears its directory, the spine waits until all
four slices report idle, delivers the committed program, and only then raises
``tready``. That takes about 280 cycles (2 to synchronize, 1 for the slice
reset register, about 260 for the clear, 2 for the idle report, 9 for the
program words, about 4 for the program command and 1 for the ready register),
against the specification's 400.

Test
----

Every register except those in the reset synchronizers is a scan flop. In
``scan_mode`` the reset ports drive the internal resets directly, past the
synchronizers. The slice has four scan chains. The top has eight chains at its
ports. Seven of them each pass through a spine segment and two or three of the
sixteen slice chains, and the eighth holds the ``clk_reg`` registers alone, so
no chain mixes clocks. The spine flops are shared evenly among the seven
``clk`` chains, so the two chains with three slice chains are the longest
(about 4,910 flops against 3,610). Chains are stitched by placement, with
a lockup latch wherever a chain passes between a slice and the spine. The
placed slice's chains hold 1,300 or 1,301 flops each (slice-place-12). Once its
tree is built, the slice stitches its chains again, leaf by leaf: the leaves
are cut into four bands by height, and in each band the chain visits one leaf's
flops after another in east and west strips, nearest flop first. Every hop
then joins two flops on one clock buffer, but for one hop at each change of
leaf, so shift paths need little hold repair. The top restitches its spine
flops after its tree in the same way. Its leaves are taken in order along a
loop up the west side of the spine and down the east side, and each goes whole
to the ``clk`` chain with the fewest spine flops so far, so that every chain
has spine flops near each slice pin that it enters or leaves. Slice chains keep
their chains and their lockup latches.

The scan input's hold check is timed in func mode as well as in shift. The
kit's scan flop has an unconditional hold check on SI besides those that it
conditions on SE, and case analysis on ``scan_en`` leaves that one in force.
Hold does not depend on the period, so shift mode needs the same margin, and we
keep the check in func mode rather than disable it there. At the
top, a ``DLLx1`` latch on ``clk`` sits on the spine side of each slice scan pin
that a chain enters or leaves, 32 in all, and chain 7 has none. The latch holds
the shifted bit for half a cycle, because the slice's registers and the spine's
hang on different trees.

Timing
------

Timing is closed at SS, 0.63 V, 100 °C for setup and at SS and FF for hold, with
30 ps of setup and 10 ps of hold uncertainty and 5% OCV on cells and nets.

.. list-table:: Top port delays (ps)
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - build and probe streams
     - ``clk``
     - 375
     - 375
   * - result stream, ``tready`` included
     - ``clk``
     - 470
     - 470
   * - AXI4-Lite
     - ``clk_reg``
     - 845
     - 845
   * - every port in scan shift
     - both
     - 1,250
     - 1,250

Minimum delays are 0. Each input is registered next to its pin, with only
buffers or hold delay cells between, and each output comes straight from a
register through at most the reset gate and a buffer. Three inputs are the
exception. The result ``tready`` reaches the output register's load and the
merge skid's clock gate enable through logic, inside 938 − 470 − 30 = 438 ps
from its pin, and ``s_axil_bready`` and ``s_axil_rready`` reach the register
port's handshake logic inside 1,876 − 845 − 30 = 1,001 ps.

Each signal that crosses a slice edge runs from a register to a register with
at most buffers between. We start the slice port budgets at 60% of the
period outside the slice, because the outside part holds the spine register's
clock-to-output and the top wire to the slice pin, while the inside part holds
only a buffer and the slice register.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - outside the slice
     - 563 ps
     - 0.6 x 938, set as input and output delay on every slice port
   * - inside the slice
     - 375 ps
     - 938 − 563, for the pin buffer and the register, uncertainty included

Both sides count from the mean clock arrival at the slice registers, which is
what the top's tree is balanced to. The budgets are reset from the placed top
at the first full pass. Flat timing across both levels, in all four placed
contexts, is our own check.

The slice's Liberty views come from OpenSTA's ``write_timing_model``, which
gives each output pin one arc from ``clk``, taken from its latest path, and leaves
every derate out. For hold at FF the slice also has an early view, the same model
with each clock-to-output arc moved to the output's earliest arrival (4 to 8 ps
sooner), and the top reads it as the fast corner's min library. The views are
written with the SDC's 5 fF port loads cleared, because ``write_timing_model``
otherwise keeps clock-to-output arrivals found with that load, which the top then
counts a second time (13 to 17 ps on ``res_data`` at FF). On run top-drivers-1
(``make early-view-check``, run early-view-1) the early view reads hold at the
1,059 registers that capture slice outputs from 7.0 ps worse to 0.2 ps better
than flat timing, where the earlier views read it 9 to 28 ps better. The top's flow repairs hold at those
registers with 1 ps more hold uncertainty than the SDC's 10 ps
(``flow/hje_top/margins.tcl``, in the flow only), and flat timing, not the
sign-off on the views, is the measure of those paths.

Each level's last repairs are an ECO round on the routed database, timed on the
parasitics extracted from it. A repair that changes a net, such as a buffer that
splits it, leaves that net's extracted parasitics out of date, so once the
round's incremental route has started the flow puts placement estimates under
the SPEF (``estimate_changed_nets`` in ``flow/common/extract.tcl``): the resizer
then estimates each net that it changes, and every other net keeps its
extracted parasitics. On SPEF alone, the round of run top-routed-5 split a
110 um net into a scan input with a buffer and still read the long net's
22.2 fF on the short part, so it saw +30.9 ps of hold where the estimate gives
-3.7 ps; the extraction after that round read -7.1 ps there. The estimate
of a net's wire capacitance is right on the median but more than 1.4 times the
extracted on a tenth of the nets, and a heavy estimate hides a hold miss, so
hold repair in the round runs on estimates scaled to the tenth percentile of
the extracted-to-estimated ratio that the round measures on its own layout
(``estimate_light_for_hold``), and the top repairs hold to 10 ps, as the slice
does. The round also routes again the nets in the markers that the full route
left.

Cells are regular threshold by default. Timing repair may use the low and
super-low threshold cells, but super-low (SLVT) cells must stay at or below 32%
of the cells at each level.

IR drop
-------

The specification allows 3% static drop per rail, which is 21 mV at the
typical corner's 0.7 V. The slice and top drops add, so we split the budget.

.. list-table:: IR drop budget
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - top
     - 2.5%
     - 17.5 mV
   * - slice
     - 0.5%
     - 3.5 mV

The SRAMs alone draw 18.8 mW in each slice, about 0.85 W/mm² over the L. The
slice's own grid is short, from its M6 straps down to its cells and macros, so
almost all of the drop is in the top's grid between the bumps and the slice
straps. Sign-off measures each level against its share, and our own check adds
the two drops.

ECO
---

After the first clean sign-off the bucket becomes a CRC-32 fold of the whole
key, selected by ``bucket_hash``. The CRC is the one of IEEE 802.3 over the
key's four bytes, and its 10-bit pieces are XORed into the bucket (the
interface specification gives the exact function and an example). It replaces
the function inside ``hje_bucket_index``, whose input is the key register that
drives the directory address for both inserts and lookups, and the directory
word stays ``bucket[9:2]`` with the head in ``bucket[1:0]``. Since
``bucket_hash`` is latched when a table starts, builds and probes of one table
always use the same function. Outline, pins and macro placement stay fixed, and
the change may add, remove or move at most 3% of the cell instances in the
slice.

Before the ECO the path from the key register to the directory address pins
must keep at least 250 ps of setup slack, and the area beside those pins stays
below 50% density. We checked that margin with a trial synthesis of the fold
alone at SS, with the ten low bits of a CRC-32 of the key (IEEE polynomial)
standing in for the fold.
Unplaced and without wires, it is about 130 cells and five XOR levels plus the
select, and its logic takes 245 ps in regular and 183 ps in low threshold cells.
The 250 ps therefore holds a low-threshold fold with about 65 ps for wires, and
the 130 cells are about 0.6% of a 24,000-cell slice.

The ECO is a patch in ``eco/`` applied to a copy of the RTL and a script on the
routed slice database. It must close in all four placed contexts and in flat
timing, and it has its own sign-off configuration with the same limits.

No join result depends on the bucket function, so the slice testbench (also
patched in ``eco/``) checks it by timing in its run ``hash``. A lone probe
whose key holds the oldest and the newest row of its chain gives its two
results exactly 2(n - 1) cycles apart on a chain of n rows, which we checked on
the RTL before the ECO with chains of 2 to 301 rows. The run times such probes
on keys that share a CRC bucket but not their low ten bits, and the reverse,
under both values of ``bucket_hash`` and across commits between a build batch
and its probes. In the model, each wrong polynomial bit, fold bit or stuck key
bit, and an inverted select, moves at least one of those spacings. A wrong
initial value or a missing final XOR only XORs every bucket with a constant,
which renames the buckets, so no port can show it (one surviving mutant of the
patched slice is of this kind). The top testbench's run ``tables`` times one
such walk at the result port for each value of ``bucket_hash``, which shows
that the committed bit reaches the slices. A build of 301 rows whose keys share
their low ten bits has its longest chain at 301 rows with ``bucket_hash`` 0 and
at 4 with ``bucket_hash`` 1, in the model and in run ``test=hash``.

Verification
------------

The specification and a Python reference model come first. The model takes
batches and programs and gives the results of each batch, and it writes the
cases that the slice testbench replays. The top testbench carries its own
reference, written from the specification. Both testbenches are self-checking
and compare results as a multiset per batch, because the order inside a batch
is free.

.. list-table:: Top testbench runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - one-entry chains with all slots passing, sustained. It prints
       ``FIGURE probe_rate_pct`` (probes accepted per 100 cycles over a steady
       window) and gives the activity for power.
   * - ``joins``
     - all join types and operators, probes before any build, empty buckets
       and short chains
   * - ``long_chain``
     - a long chain at a batch end, followed at once by a build batch and a
       commit, and rows past 1,024 in one slice
   * - ``tables``
     - build batches that fold to one slice, a reused directory, 33 build
       batches in a row, and ``bucket_hash``
   * - ``commit``
     - commits against open batches and queued probes, and a second commit
       while a slice still holds the program command of the first
   * - ``ingress``
     - batch order at the ingress, and the port that waits
   * - ``registers``
     - the register map, access orders, a write before a read, and counters
       read in traffic
   * - ``reset_core``, ``reset_reg``, ``reset_both``
     - each reset alone and both together, in traffic and from a random start,
       with an access in the first cycle after the reset ends
   * - ``reset_sweep``
     - a reset asserted in each cycle of a commit and of a counter read
   * - ``random``
     - random traffic, commits and back-pressure

.. list-table:: Slice testbench runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``latency``
     - a one-entry probe into an empty queue. It prints
       ``FIGURE probe_latency_cycles``.
   * - ``chain_step``
     - long chains with four or more ready contexts. It prints
       ``FIGURE chain_step_pct`` (results per 100 cycles).
   * - ``join_types``
     - all join types and operators, probes before any build, duplicate rows,
       bucket collisions and negative keys
   * - ``contexts``
     - back-to-back probes on two-row chains with the context pool full
   * - ``long_chain``
     - a long chain last in its batch, then a new table and a new program at
       once, with results held back
   * - ``new_table``
     - a build batch holding only its end, and two build batches with no probe
       between them
   * - ``table_wrap``
     - the table number wrapping, with probes between tables
   * - ``overflow``
     - rows past 1,024 that share buckets with stored rows
   * - ``credits``
     - command and result credits at their limits
   * - ``random``
     - random programs and traffic
   * - ``reset``
     - a reset with work in the queue, the contexts and the result port, one
       in the middle of a build batch, and one before the directory clear ends

The sign-off limits ask for at least 95 in ``probe_rate_pct`` and
``chain_step_pct`` and at most 11 in ``probe_latency_cycles``. Our own scripts
also run a scan shift simulation through every chain and a short four-state
simulation in which no control output is unknown after reset.

Measured figures
----------------

Each figure names the run record that gives it. Placed timing is with ideal
clocks, and routed timing is from extraction. Every figure that touches an SRAM
rests on typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
     - Run
   * - slice cells at synthesis
     - 17,200 (24,000 in the statement of work)
     - 17,226
     - contexts
   * - top cells at synthesis
     - 21,300 (14,000 in the statement of work)
     - 21,346
     - top-place-2
   * - ``NUM_CONTEXTS``
     - 8 (4 to 12)
     - 12, the setting nearest 24,000 cells
     - contexts
   * - slice routed cell area, taps included
     - 4,400 to 5,000 µm², then 3,800 µm² at RTL freeze
     - 3,992 µm² (3,794 µm² in slice-routed-2)
     - slice-routed-5
   * - slice utilization
     - 53%
     - 54.5% at global route
     - slice-routed-5
   * - slice routed setup and hold slack, both corners and modes
     - met
     - +103.9 ps and +7.2 ps
     - slice-routed-5
   * - placed WNS, slice and top
     - -47 ps or better
     - +169 ps and +65 ps
     - slice-place-12, top-place-2
   * - directory address slack before the ECO
     - 250 ps or more
     - 442 ps
     - slice-place-12
   * - probe latency
     - 9 cycles (limit 11)
     - 9
     - slice bench, ``latency``
   * - SLVT share, slice and top
     - 32% at most
     - 8.6% and 6.8% routed
     - slice-routed-5, top-routed-5
   * - slice mean register clock latency, SS and FF
     -
     - 216.8 ps and 139.4 ps
     - slice-routed-5
   * - slice static IR drop
     - 0.5%
     - 0.38% (VDD), about 0.35% (VSS: IR sum 2.715% less the top's 2.36%)
     - slice-routed-5 (VDD), release-2 with top-routed-5 (VSS)
