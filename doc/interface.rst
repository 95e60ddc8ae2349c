Gilia-HJE interface
===================

Gilia-HJE joins a stream of probe tuples against a hash table built from a
stream of build tuples. This page gives what is seen at the ports and
registers of the top level, ``hje_top``, and of the hardened slice,
``hje_slice``, in enough detail to verify the block from it. The pipeline,
floorplan and clocking are in the plan.

Tuples, batches and results
---------------------------

A tuple is 128 bits: the key in bits [31:0] and columns 1 to 3 in bits
[63:32], [95:64] and [127:96]. We number the four 32-bit fields 0 to 3, so
field 0 is the key. Every 32-bit value is compared as a signed two's
complement number.

Tuples arrive in batches. A batch is the run of transfers on one stream up to
and including the transfer with ``tlast`` set. Every transfer carries a tuple,
so a batch holds at least one tuple.

A build batch makes a new hash table and replaces the previous one in every
slice, even in a slice that receives no row of it. A probe batch is joined
against the table of the last build batch opened before it. Before the first
build batch after a core reset the table is empty.

Each build tuple is sent to one slice, chosen by the fold of its key: the XOR
of the sixteen 2-bit fields of the key, ``key[1:0] ^ key[3:2] ^ ... ^
key[31:30]``. A probe tuple goes to the slice that its key folds to, so it is
compared only with build rows of the same fold. Inside the slice each row
falls into one of 1,024 buckets, chosen by the ``bucket_hash`` bit of the
control register as described below. A probe is compared with every build row
of its bucket, and a pair is a *key match* when the two keys are equal.

With ``bucket_hash`` 0 the bucket is ``key[9:0]``. With ``bucket_hash`` 1 it is
a fold of the CRC-32 of the key, which spreads keys that differ only in their
upper bits over all the buckets. The CRC is the one of IEEE 802.3
(CRC-32/ISO-HDLC), and the ten bucket bits are ``crc[9:0] ^ crc[19:10] ^
crc[29:20] ^ {8'b0, crc[31:30]}``.

.. list-table:: CRC of the bucket index
   :header-rows: 1

   * - Parameter
     - Value
   * - Polynomial
     - 0x04C11DB7 (0xEDB88320 reflected)
   * - Initial value
     - 0xFFFFFFFF
   * - Input
     - the four bytes of the key, ``key[7:0]`` first, each byte least
       significant bit first
   * - Output
     - reflected, then XORed with 0xFFFFFFFF
   * - Check value
     - 0xCBF43926, the CRC of the ASCII string ``123456789``

For a key this is ``zlib.crc32(key.to_bytes(4, "little"))`` in Python. For
example, key 0x12345678 has the CRC 0xAF6D87D2 and falls into bucket 0x247
with ``bucket_hash`` 1, and into bucket 0x278 with ``bucket_hash`` 0.

The release before the ECO ignores ``bucket_hash`` and always uses
``key[9:0]``, although it stores the bit, reads it back and carries it to
every slice. The slice after the ECO uses it. The bucket function never
changes a result, because a table's inserts and probes use the same function.
It decides only which rows share a chain, and so how long a probe walks.

A key match is a *passing pair* when every enabled comparator slot is true for
it. There are eight slots. Slot ``i`` computes ``A op B``, where A and B are each
one of the eight 32-bit fields of the pair (fields 0 to 3 of the build row,
then fields 0 to 3 of the probe tuple) and ``op`` is one of the operators in
the table below. A pair with no slot enabled passes when its keys match.

.. list-table:: Slot operators
   :header-rows: 1

   * - Code
     - Result
   * - 0
     - A = B
   * - 1
     - A != B
   * - 2
     - A < B
   * - 3
     - A <= B
   * - 4
     - A > B
   * - 5
     - A >= B
   * - 6, 7
     - true (the slot always passes)

.. list-table:: Operand selects
   :header-rows: 1

   * - Code
     - Operand
   * - 0 to 3
     - build row field 0 (key) to 3
   * - 4 to 7
     - probe tuple field 0 (key) to 3

What each probe produces depends on the join type of the program in force for
its batch.

.. list-table:: Join types
   :header-rows: 1

   * - Code
     - Join
     - Results for one probe
   * - 0
     - inner
     - one result for each passing pair
   * - 1
     - left outer
     - one result for each passing pair, or one null row if no pair passed
   * - 2
     - left semi
     - one null row if at least one pair passed
   * - 3
     - left anti
     - one null row if no pair passed

A result carries the build row in bits [127:0] and the probe tuple in bits
[255:128]. A null row carries zeros in bits [127:0] and the probe tuple in bits
[255:128], and is marked by ``tuser``. Duplicate build rows are distinct rows:
two equal rows that both pass give two results.

Each probe batch ends with one end-of-batch transfer on the result stream,
after every result of the batch and before any result of the next probe batch.
Inside a batch the order of results is free, and the testbenches compare them
as a multiset. Build batches produce no transfer on the result stream.

Each slice holds at most 1,024 rows of one table. A build row that arrives at a
slice holding 1,024 rows of the current table is dropped and counted in
``COUNT_DROPPED``. The dropped rows are exactly the ones past the 1,024th that
the slice received in that batch, in arrival order.

Top-level ports
---------------

.. list-table:: Ports of hje_top
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.066 GHz (0.938 ns)
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 533 MHz, ``clk`` divided by two with rising edges aligned
       to within ±30 ps of ``clk``'s at the pins
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register reset, active low, asserted asynchronously
   * - ``s_axis_build_tdata``
     - in
     - 128
     - clk
     - build tuple
   * - ``s_axis_build_tvalid``, ``s_axis_build_tready``, ``s_axis_build_tlast``
     - in, out, in
     - 1
     - clk
     - AXI4-Stream handshake, ``tlast`` closes a build batch
   * - ``s_axis_probe_tdata``, ``_tvalid``, ``_tready``, ``_tlast``
     - as build
     - 128, 1
     - clk
     - probe tuple, ``tlast`` closes a probe batch
   * - ``m_axis_result_tdata``
     - out
     - 256
     - clk
     - result: build row in [127:0], probe tuple in [255:128]
   * - ``m_axis_result_tkeep``
     - out
     - 32
     - clk
     - all ones for a result, all zeros for the end-of-batch transfer
   * - ``m_axis_result_tuser``
     - out
     - 1
     - clk
     - 1 for a null row (the build half holds no row)
   * - ``m_axis_result_tvalid``, ``m_axis_result_tready``, ``m_axis_result_tlast``
     - out, in, out
     - 1
     - clk
     - AXI4-Stream handshake, ``tlast`` only on the end-of-batch transfer
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 8, 1, 1
     - clk_reg
     - AXI4-Lite write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_reg
     - AXI4-Lite write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - clk_reg
     - AXI4-Lite write response
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 8, 1, 1
     - clk_reg
     - AXI4-Lite read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_reg
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: the reset ports drive the internal resets directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk
     - scan chains (stitched by the flow; in the RTL ``scan_out`` is 0)

``scan_en`` and ``scan_mode`` are 0 in functional mode.

Every stream and register-port input is captured by a register next to its
pin, except ``m_axis_result_tready``, ``s_axil_bready`` and ``s_axil_rready``.
These go through handshake logic first. ``m_axis_result_tready`` reaches the
load of the result port's output register, the loads of the skid buffer ahead
of it and the enables of their clock gates, and is the tightest input of the
block. Its budget and slack are in the integration notes, Ports.

Streams
~~~~~~~

The streams follow AXI4-Stream: a transfer takes place on a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. The block never lowers
``m_axis_result_tvalid`` or changes the result fields while a result waits for
``tready``. ``s_axis_*_tready`` may rise and fall in any cycle.

The ingress opens one batch at a time. While a batch is open it takes tuples
only from that batch's stream, at up to one per cycle, until the transfer with
``tlast``. The other stream's port accepts at most two transfers and then
holds ``tready`` low until its batch can open. Batches open in the order in
which their first transfers are accepted at the ports. When both ports accept a
first transfer on the same edge, the build batch opens first. A probe batch is
therefore joined against the table of the last build batch whose first transfer
was accepted before its own, or on the same edge.

A batch is open from the cycle its first tuple is taken by the ingress until
its last. Batches are processed in the order in which they open.

Results
~~~~~~~

Results leave at up to one per cycle. ``m_axis_result_tready`` may be held
low for any time, and the block then stops taking probes once its internal
buffers fill. No result is lost or repeated. The end-of-batch transfer has
``tkeep`` and ``tdata`` all zeros, ``tuser`` 0 and ``tlast`` 1, and every
result has ``tlast`` 0 and ``tkeep`` all ones.

A probe batch of one probe, opened while no other batch is in flight and with
``m_axis_result_tready`` held high, gives its results in the same cycle
spacing as its slice sends them (see the slice's results below), so a probe's
walk can be timed at the result port.

Register port
~~~~~~~~~~~~~

The register port is an AXI4-Lite slave on ``clk_reg``. Addresses are byte
addresses, ``awaddr[1:0]`` and ``araddr[1:0]`` are ignored, and every
response is OKAY (``bresp`` and ``rresp`` are 0). A write to a read-only or
unused address is accepted and has no effect, and a read of an unused address
returns 0. ``wstrb`` selects the bytes that a write changes.

The port serves one transaction at a time. Write address and write data may
arrive in either order or together. Each is accepted once, and ``bvalid``
rises after both have been accepted; the write takes effect on the edge on
which ``bvalid`` rises. A read returns ``rvalid`` with data after ``arready``.
When a read and a write are both waiting, the write is served first, so a read
waiting with a write to the same address returns the written value. A write is
waiting from the cycle in which its address or its data is offered.

Registers
---------

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CONTROL``
     - read/write
     - 0
     - [1:0] join type, [8] ``bucket_hash``, other bits read 0
   * - 0x04
     - ``COMMIT``
     - write
     - 
     - writing 1 in bit 0 commits the program, reads 0
   * - 0x08
     - ``STATUS``
     - read
     - 0
     - see below
   * - 0x10 + 4 i, i = 0 to 7
     - ``SLOT0`` to ``SLOT7``
     - read/write
     - 0
     - [0] enable, [6:4] operator, [10:8] operand A select, [14:12] operand B
       select, other bits read 0
   * - 0x40
     - ``COUNT_BUILD``
     - read
     - 0
     - build tuples accepted
   * - 0x44
     - ``COUNT_PROBE``
     - read
     - 0
     - probe tuples accepted
   * - 0x48
     - ``COUNT_RESULT``
     - read
     - 0
     - results sent, end-of-batch transfers not counted
   * - 0x4C
     - ``COUNT_DROPPED``
     - read
     - 0
     - build rows dropped because a slice was full

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``ready``
     - set when ``tready`` may first rise after a core reset, and held until
       the next core reset
   * - 1
     - ``program_pending``
     - the committed program has not yet been taken by every slice. A commit
       of the program that every slice holds leaves it 0.
   * - 2
     - ``batch_open``
     - a build or probe batch is open at the ingress
   * - [7:4]
     - ``slice_idle``
     - slice 3 to 0 has no work

Other bits of ``STATUS`` read 0.

``CONTROL`` and the slot registers form the *working program*. A write of 1 to
bit 0 of ``COMMIT`` copies the whole working program into the *committed
program* on one edge of ``clk_reg``. The committed program cannot be read.

The counters are 32 bits wide, count in the ``clk`` domain, wrap at 2^32, and
are cleared only by the core reset. A read returns the value of the counter at
the ``clk_reg`` edge on which ``rvalid`` rises.

Programs and commits
~~~~~~~~~~~~~~~~~~~~

A batch runs with the committed program in force when it opens, and keeps it
to its end. The spine delivers a new committed program to the slices only
while no batch is open at the ingress, and only after every slice has taken the
program delivered before it. While a committed program waits for delivery, or
a delivery is in progress, no batch opens.

So a commit made while a batch is open takes effect for the first batch that
opens after the open batch closes. A commit made while no batch is open takes
effect for the next batch to open. When the write response of a commit and a
batch's first transfer at its port, while no other batch is open or waiting,
fall within 8 ``clk`` cycles of each
other, that batch may use either program; the order is free. Two commits with
no batch opened between them behave as the second alone.

``bucket_hash`` is latched by each slice when a build batch starts, from the
program in force, and holds for every insert and probe of that table. So a
commit of ``bucket_hash`` between a build batch and its probes leaves that
table as it is, and the next build batch takes the new value.

Resets
------

Both resets assert asynchronously and release through a two-stage
synchronizer on their own clock. No port accepts a transfer while the logic
behind it is in reset, counted from the moment the reset asserts: the stream
``tready`` outputs and ``m_axis_result_tvalid`` are low during a core reset,
and ``s_axil_awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are
low during a register reset. The clocks must run during a reset.

.. list-table:: Reset effects
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Clears the streams, the spine, the result buffers and the slices, with
       their tables and the counters. An open batch and every result not yet
       sent are lost. The working and committed programs are kept. After the
       reset ends each slice clears its directory, the spine loads the
       committed program into the slices, and only then may ``tready`` rise,
       within 400 ``clk`` cycles of ``rst_n`` rising. ``STATUS.ready`` rises
       with it.
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles
     - Returns the register port and every register, the committed program
       included, to its reset value. A transaction in progress is dropped
       with no response. The core keeps running, and the default program
       (inner join, no slot enabled) is delivered like a commit.
   * - both
     - the longer of the two
     - Both effects. The core starts with the default program.

From the second ``clk`` edge of a core reset, ``STATUS`` reads 0x02
(``program_pending`` 1, since the committed program is loaded again) and the
counters read 0.

The first transfer on a port may be offered in the first cycle after its reset
ends; the port accepts it when ``tready`` or ``awready`` or ``arready`` is high.

Slice ports
-----------

The slice connects only to the spine. Every signal that crosses its edge is
driven by a register and captured by a register, so no handshake crosses it
combinationally. Flow control is by credits.

.. list-table:: Ports of hje_slice
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a spine register, at least 4
       cycles. ``cmd_credit``, ``res_valid`` and the status outputs are low
       from its second edge.
   * - ``cmd_valid``
     - in
     - 1
     - a command this cycle
   * - ``cmd_op``
     - in
     - 3
     - 0 build row, 1 build end, 2 probe, 3 probe end, 4 program; 5 to 7
       are taken and ignored and do not end a run of build rows
   * - ``cmd_tuple``
     - in
     - 128
     - the tuple of a build row or probe
   * - ``cmd_credit``
     - out
     - 1
     - one pulse for each command slot freed
   * - ``res_valid``
     - out
     - 1
     - a result or an end tag this cycle
   * - ``res_data``
     - out
     - 256
     - build row in [127:0], probe tuple in [255:128]; zeros with an end tag
   * - ``res_null``
     - out
     - 1
     - a null row
   * - ``res_end``
     - out
     - 1
     - the end tag of a probe batch
   * - ``res_credit``
     - in
     - 1
     - one pulse for each result buffer entry freed
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - a write into the shadow program
   * - ``sts_idle``
     - out
     - 1
     - the slice has no work
   * - ``sts_overflow``
     - out
     - 1
     - one pulse for each build row dropped
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and the four slice chains

Commands
~~~~~~~~

The slice queues up to 8 commands and runs them in order. After a reset the
spine holds 8 credits. It sends a command only while it holds a credit, and
the slice pulses ``cmd_credit`` once for every command that leaves its queue.
A slice can take one command per cycle while it has room.

.. list-table:: Commands
   :header-rows: 1

   * - Op
     - Command
     - Action
   * - 0
     - build row
     - Stores the tuple as the next row of the current table, or drops it
       and pulses ``sts_overflow`` when 1,024 rows are stored.
   * - 1
     - build end
     - Closes the build batch once every insert has written its directory
       word.
   * - 2
     - probe
     - Takes a free probe context and walks the chain of its bucket.
   * - 3
     - probe end
     - Waits until every context is free and the compare pipeline is empty,
       then sends the end tag.
   * - 4
     - program
     - Copies the shadow program into the active program.

A build row or build end that does not follow a build row starts a new
table: the row count and the overflow flag restart and ``bucket_hash`` is
latched. So every build batch, including one that sent the slice nothing but
its build end, makes a new table, and the table is closed by its build end.
The walk order of a chain is from the newest row to the oldest. A build row,
build end or program command waits until every context is free.

Results
~~~~~~~

After a reset the slice holds 64 result credits, one for each entry of its
result FIFO at the top. It sends a result or end tag only while it holds a
credit, and the spine pulses ``res_credit`` for each entry it frees. A result
has ``res_valid`` high with ``res_end`` low. An end tag has ``res_valid`` and
``res_end`` high, ``res_null`` low and ``res_data`` zero.

The slice sends at most one result per cycle. Ready contexts are served in
turn (round robin), so while several probes walk their chains each takes a step
at least once in every ``NUM_CONTEXTS`` cycles in which steps issue. A probe's
chain holds exactly the rows of its bucket in the current table. A lone context
reads exactly one row of its chain every second cycle, because its next read
waits for its link word. So with credits in hand and nothing else queued, two
results of a lone probe leave exactly 2k cycles apart when their rows lie k
places apart in its chain, and a probe end sent right after a lone probe whose
bucket holds n rows gives its end tag at most 2n + 20 cycles after that probe's
``cmd_valid``. A probe sent right after a build end sees every row of the
build batch. While four or more contexts are ready to read their next row
and credits are in hand, it sends one result per cycle on chains where every
step passes. A probe taken into an empty queue, with credits in hand and no
other context walking, whose chain has one entry gives its first result on
``res_valid`` at most 11 cycles after the cycle in which its ``cmd_valid`` was
high.

Configuration
~~~~~~~~~~~~~

A ``cfg_valid`` pulse writes ``cfg_data`` into word ``cfg_addr`` of the
shadow program. Word 0 is the control word in the format of ``CONTROL``, words
1 to 8 are slots 0 to 7 in the format of ``SLOT0``, and words 9 to 15 are
ignored. The shadow has no effect until a program command reaches the head of
the queue, and the program command waits for the compare pipeline to empty.
The spine sends a program command no earlier than the cycle after its last
``cfg_valid``, and ``cfg_valid`` stays low while a program command is queued.
The shadow after a reset holds the default program.
The active program after a reset is the default program.

Status
~~~~~~

``sts_idle`` is high when the queue is empty, every context is free, no step,
insert or directory clear is in progress and no result is waiting for a
credit. After a reset the slice clears its directory, which takes about 260
cycles, and ``sts_idle`` stays low until that is done. ``sts_overflow`` pulses
for one cycle for each dropped row.

Both outputs are registered, so they follow the slice's state by one cycle.
