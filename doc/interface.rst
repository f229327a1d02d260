=======================
Interface specification
=======================

Barito-VRS (``vrs_top``) takes index beats from the fetch port, sends vertex
lanes to four shader clusters, takes their wave completions back and sends
assembled triangles to setup on eight primitive channels, one per tile stream.
All of these run on the core clock ``clk``. The AHB-Lite registers run on the
fabric clock ``hclk``. This document gives what the testbench sees at these
ports, and the ports of the hardened slice ``vrs_slice``.

Per-cluster and per-channel fields are packed vectors with cluster or channel
0 in the low bits. A field of width w for cluster c is in bits
[w(c+1)-1:wc]. A slot is 9 bits, the block in [8:5] and the lane in [4:0].

A field that travels with a valid signal is defined only in a cycle in which
that valid is 1. This holds for the dispatch fields with ``disp_valid``,
``prim_slot``, ``prim_last`` and ``prim_null`` with ``prim_valid``, and the
same fields at the slice's ports. In other cycles their value is not
specified, and the testbench does not read them.

Top ports
=========

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - none
     - Core clock, 1.25 ns, and 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     - none
     - Fabric clock, 2.5 ns, asynchronous to ``clk``, and 10 ns in shift mode
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - Fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, also the SE input of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 lets the reset pins bypass their synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 36
     - shift
     - Chain inputs. Bits [4k+3:4k] are the four chains of slice k, bits
       [34:32] the top's ``clk`` chains and bit [35] its ``hclk`` chain
   * - ``scan_out``
     - out
     - 36
     - shift
     - Chain outputs, in the order of ``scan_in``

Index fetch
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fetch_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered
   * - ``fetch_ready``
     - out
     - 1
     - ``clk``
     - The port takes the beat, driven from a register
   * - ``fetch_index``
     - in
     - 256
     - ``clk``
     - Eight indices, lane k in bits [32k+31:32k]
   * - ``fetch_survive``
     - in
     - 8
     - ``clk``
     - Bit k is 1 when lane k belongs to a surviving triangle
   * - ``fetch_instance``
     - in
     - 16
     - ``clk``
     - Instance ID of every lane of the beat
   * - ``fetch_stream``
     - in
     - 3
     - ``clk``
     - Tile stream. Stream k goes to slice k and leaves on primitive channel k
   * - ``fetch_first``
     - in
     - 1
     - ``clk``
     - First beat of a draw on this stream
   * - ``fetch_last``
     - in
     - 1
     - ``clk``
     - Last beat of a draw on this stream

Wave dispatch
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``disp_valid``
     - out
     - 4
     - ``clk``
     - A lane is offered to cluster c
   * - ``disp_ready``
     - in
     - 4
     - ``clk``
     - Cluster c takes the lane
   * - ``disp_slice``
     - out
     - 12
     - ``clk``
     - Slice of the lane, 3 bits per cluster
   * - ``disp_block``
     - out
     - 16
     - ``clk``
     - Block of the lane's slot, 4 bits per cluster
   * - ``disp_lane``
     - out
     - 20
     - ``clk``
     - Lane of the slot, 5 bits per cluster
   * - ``disp_instance``
     - out
     - 64
     - ``clk``
     - Instance ID of the vertex, 16 bits per cluster
   * - ``disp_index``
     - out
     - 128
     - ``clk``
     - Vertex index, 32 bits per cluster
   * - ``disp_last``
     - out
     - 4
     - ``clk``
     - Last lane of the wave

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmpl_valid``
     - in
     - 4
     - ``clk``
     - Cluster c returns a completion
   * - ``cmpl_ready``
     - out
     - 4
     - ``clk``
     - The completion is taken, 1 whenever the core is out of reset
   * - ``cmpl_slice``
     - in
     - 12
     - ``clk``
     - Slice of the completed wave, 3 bits per cluster
   * - ``cmpl_block``
     - in
     - 16
     - ``clk``
     - Block of the completed wave, 4 bits per cluster

Primitive output
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``prim_valid``
     - out
     - 8
     - ``clk``
     - A transfer on channel k, one cycle long
   * - ``prim_slot``
     - out
     - 216
     - ``clk``
     - 27 bits per channel, the slots of vertex 0 in [8:0], vertex 1 in
       [17:9] and vertex 2 in [26:18]
   * - ``prim_last``
     - out
     - 8
     - ``clk``
     - The transfer ends a draw
   * - ``prim_null``
     - out
     - 8
     - ``clk``
     - The transfer ends a draw and carries no triangle. ``prim_last`` is
       also 1
   * - ``prim_credit``
     - in
     - 8
     - ``clk``
     - A one-cycle pulse returns one credit to channel k

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address, word offset in [11:2]
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type, a transfer when bit 1 is set
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, every size taken as a word
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The bus is ready, an address phase is sampled only when it is 1
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - Always 0 (OKAY)

Port timing
-----------

Each interface's outside delay applies to every one of its ports in both
directions, so the handshake return of an interface has the budget of its
data. Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Clock
     - Mode
     - Outside delay
   * - Index fetch
     - ``clk``
     - func
     - 550 ps
   * - Wave dispatch
     - ``clk``
     - func
     - 600 ps
   * - Completion
     - ``clk``
     - func
     - 625 ps
   * - Primitive output
     - ``clk``
     - func
     - 500 ps
   * - AHB-Lite
     - ``hclk``
     - func
     - 1,100 ps
   * - ``scan_in``, ``scan_out``
     - shift clock
     - shift
     - 3 ns

Every input is captured by a register next to its pin and every output is
driven by one, with one exception. ``disp_ready`` also drives the load enable
of the dispatch output registers in the cycle in which it arrives.

Handshakes
==========

- Fetch, dispatch and completion are valid and ready handshakes. A transfer
  takes place at a rising edge at which both are 1. Valid never depends on
  ready. Once valid is 1, it and the data stay unchanged until the transfer,
  except for a fetch beat while ``rst_n`` is low (Resets, rst_n).
  We guarantee this on the outputs that we drive, and the environment must
  guarantee it on the inputs.
- Primitive channels are credit based. ``prim_valid`` is 1 for one cycle per
  transfer and is raised only while the channel holds a credit. Each channel
  holds 14 credits after reset. Setup returns one credit per transfer, in the
  order of the transfers, as a one-cycle pulse on ``prim_credit``. It must
  never return more credits than there are transfers awaiting one.
- AHB-Lite follows the AMBA AHB-Lite protocol with a single slave behind
  ``ahb_hsel``.

Transaction rules
=================

Index stream
------------

- Lanes whose survivor bit is 0 are dropped. The surviving lanes of the
  successive beats of one stream, in lane order, form that stream's index
  list.
- A draw runs from a beat with ``fetch_first`` to a beat with ``fetch_last``.
  One beat may carry both. The producer sends every beat of a stream inside a
  draw and ends each draw before it starts the next one on that stream.
- A group starts at a beat with ``fetch_first``, and at a beat whose instance
  differs from that of the previous beat on the same stream. This holds in
  both revisions.
- Within a draw each value of ``fetch_instance`` names one instance, so a draw
  holds at most 65,536 instances. A producer with more instances ends the draw
  and starts another before it gives an ID to a second instance. IDs need not
  rise, and the beats of several instances may take turns. This holds in both
  revisions, and the final revision depends on it, because its cache keeps the
  vertices of every instance of a draw.
- Triangles are consecutive triples of the index list within a group. The
  producer starts every instance on a new beat and never lets a triangle span
  beats of two instances, so a group holds a multiple of three indices. If it
  does not, the trailing one or two indices are discarded and ERRORS counts
  one.
- A beat with no survivor that carries ``fetch_first`` or ``fetch_last`` still
  starts or ends its draw. A beat with no survivor that carries neither adds
  no index, but its instance counts in the group rule above. When it differs
  from the previous beat's, the next beat with a survivor starts a group,
  even if that beat returns to the earlier instance.

End of draw
-----------

- When the beat with ``fetch_last`` has survivors and its last surviving index
  completes a triangle, that triangle is sent with ``prim_last`` at 1.
- In every other case (the last beat has no survivor, the draw has no
  survivor at all, or the draw ends in a discarded partial triangle) a null
  transfer follows the draw's last triangle, with ``prim_valid``,
  ``prim_last`` and ``prim_null`` at 1. It takes a credit like any transfer,
  and its ``prim_slot`` is 0.
- Each draw on a stream therefore ends with exactly one transfer with
  ``prim_last`` at 1 on that stream's channel, even when no triangle of the
  tile survived.

Vertices and waves
------------------

- A vertex is an (index, instance) pair. Each surviving index is looked up in
  its slice's cache and given a slot.
- A wave holds lanes 0 to n-1 of one block, with n from 1 to 32. Its lanes go
  out in lane order, one per dispatch beat, all to one cluster, and no lane of
  another wave is sent to that cluster between them. ``disp_last`` is 1 on
  the wave's final lane. Each lane carries its own instance, so a wave may
  span instances.
- A wave closes when its block is full (32 lanes), when ``WAVE_TIMEOUT``
  cycles have passed since its first lane was allocated, or at the end of a
  draw, after the draw's last lookup. The count is compared in every cycle
  with the timeout that the core holds, and a changed value applies at once
  to a wave that is already open.
- A cluster returns one completion (slice, block) per wave after it has
  received the wave's last lane. Completions may come back in any order.
- A triangle transfer names three slots. Each slot holds the vertex of that
  position of the triangle, and the completion of the wave that filled it has
  been taken before the transfer.
- A slot named by a primitive transfer is not dispatched again until that
  transfer's credit has returned.

Completions
-----------

A completion names a block that is closed and waiting for its completion, and
marks that block complete. Any other completion is ignored and counted in
ERRORS.

Reuse
-----

Each slice caches the slots of the vertices it has looked up. The two
revisions differ in the key of the cache and in what flushes it, and the ID
register tells them apart.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - Final revision
   * - Key
     - Index
     - Index and instance
   * - Epoch
     - A draw, and each instance within it
     - A draw
   * - Cache flushed at
     - Each draw start, each change of instance, each allocation that wraps a
       generation, and a core reset
     - Each draw start, each allocation that wraps a generation, and a core
       reset
   * - Lookups merged in the window
     - Same index in one epoch
     - Same index and instance in one epoch
   * - ID bits [7:0]
     - 1
     - 2

Either way a lookup never hits a vertex of another draw or of another
instance. Hits only affect performance. The testbench checks that each slot
holds the right vertex and measures the throughput and latency below.

In the final revision the vertices of an instance stay cached when the draw
moves on to another instance. The set is taken from the index alone (bits
[8:2]), so one index of two instances falls in one set and each evicts the
other. A lookup therefore hits a vertex of its own instance only if no other
vertex has taken that set since. Instances sent one after another share no
vertex and miss alike in both revisions. Instances that take turns within a
draw over different sets hit in the final revision and miss in the base.

The counters count the same events in both revisions. LOOKUPS less MISSES is
the number of lookups that hit or were merged. No counter shows a flush.

Ordering
--------

- Within a stream, triangles leave in list order.
- The order between streams and of completions is free. Waves go to the
  clusters in the rotation given under Where requests meet.

Latency and throughput
----------------------

- Latency. From the cycle in which the port takes a beat (``fetch_valid`` and
  ``fetch_ready`` at 1) to the cycle in which ``prim_valid`` rises for a
  triangle of that beat, at most 14 cycles. This holds when all of the beat's
  indices hit, the slice is idle, the channel holds credits, and no bank
  (index bits [1:0]) is asked more than twice by the beat.
- Throughput. With all survivor bits set, at most half of the lookups
  missing, a beat every cycle with the streams in turn, a shader round trip
  of 200 cycles (each completion 200 cycles after its wave's last lane) and
  setup returning credits promptly, the port takes at least 8,000 index lanes
  per 1,000 cycles.

Registers
=========

The registers are on ``hclk`` and 32 bits wide, at word offsets given by
``ahb_haddr[11:2]``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x5652_5301 (base), 0x5652_5302 (final)
     - Block ID. Bits [7:0] hold the revision, 1 for the base revision and 2
       for the final revision
   * - 0x004
     - WAVE_TIMEOUT
     - RW
     - 64
     - Bits [7:0], wave timeout in core cycles. Other bits read 0
   * - 0x008
     - STATUS
     - RO
     - status
     - Bit 0, the core is out of reset (synchronized). Bit 1, the
       configuration crossing is busy. Other bits read 0
   * - 0x010
     - LOOKUPS
     - RO
     - 0
     - A read takes a snapshot of all six counters, with wait states, and
       returns LOOKUPS
   * - 0x014
     - MISSES
     - RO
     - 0
     - From the last snapshot
   * - 0x018
     - WAVES
     - RO
     - 0
     - From the last snapshot
   * - 0x01C
     - TRIANGLES
     - RO
     - 0
     - From the last snapshot
   * - 0x020
     - NULLS
     - RO
     - 0
     - From the last snapshot
   * - 0x024
     - ERRORS
     - RO
     - 0
     - From the last snapshot

- Every access is taken as a word access of the word at ``ahb_haddr[11:2]``,
  whatever ``ahb_hsize`` and ``ahb_haddr[1:0]`` say.
  Unmapped offsets read 0 and ignore writes. Writes to read-only registers are
  ignored. ``ahb_hresp`` is always OKAY.
- A write to WAVE_TIMEOUT starts a configuration crossing to the core, during
  which STATUS bit 1 reads 1. STATUS bit 1 also reads 1 while the core is in
  reset and until the fabric has sent its registers again. A write to
  WAVE_TIMEOUT while the core is out of reset and STATUS bit 1 is 1 is held
  with ``ahb_hreadyout`` at 0 until the crossing completes, and is then taken.
  While the core is in reset the write is taken without wait states, and the
  value reaches the core when the registers are sent again. Values 1 to 255
  count cycles, and 0 is taken as 256. A smaller value only closes waves
  sooner.
- A read of LOOKUPS holds ``ahb_hreadyout`` at 0 until the core has copied
  all six counters (a request toggle and an acknowledge toggle), then returns
  LOOKUPS. The other five counters then read the same snapshot without wait
  states.
- Apart from the fabric reset (Resets, hresetn), every access other than a
  read of LOOKUPS and a held write to WAVE_TIMEOUT completes without wait
  states. While the core runs, a read of LOOKUPS takes at most 5 wait states
  and a held write at most 5 for each crossing that it waits for.
- While the core is in reset a read of LOOKUPS returns 0 without wait states.
  The other five counters read 0 while the core is in reset, and after it
  leaves reset until the next read of LOOKUPS.
- The counters count in the core domain, sum the events of all eight slices,
  wrap at 32 bits and are cleared by the core reset.
- While traffic runs, an event may be counted a few cycles before or after
  the port transfer that it belongs to, and that offset is free. Once the
  block is idle the counters are exact.

.. list-table:: Counter events
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - LOOKUPS
     - Surviving indices entering a slice's window
   * - MISSES
     - Misses given a slot
   * - WAVES
     - Waves closed
   * - TRIANGLES
     - Triangle transfers, null transfers excluded
   * - NULLS
     - Null transfers
   * - ERRORS
     - Discarded partial triangles and ignored completions. Every error is
       counted, and errors that meet in one cycle are counted together

Resets
======

The two resets are independent. Each may be asserted at any time,
asynchronously at the pin, while both clocks run. No port takes a transfer
while the logic behind it is in reset.

rst_n
-----

- Minimum length 16 ``clk`` cycles.
- While the core is in reset ``fetch_ready``, ``disp_valid``, ``cmpl_ready``
  and ``prim_valid`` are 0. They fall one cycle before the logic behind them
  enters reset, so no transfer is taken and then dropped.
- Everything in flight is dropped: waves, dispatch and primitive credits,
  queued triangles, cached tags and counters. Each primitive channel restarts
  with 14 credits. The shader clusters and setup are reset by the same pin, so
  both sides drop waves and credits together.
- The fabric registers keep their values. The fabric sends them to the core
  during the reset and again after it. From the release the core uses the
  default timeout of 64 cycles until the first send after the release
  arrives. A send under way at the release carries the value that the
  register held when the send began, which may be the value from before a
  write made during the reset.
- STATUS bit 0 follows the core reset through a synchronizer, two or three
  ``hclk`` cycles late.
- The index producer is not reset by ``rst_n``. It may keep a beat offered
  through the reset or withdraw it while ``rst_n`` is low. A beat offered as
  the reset ends waits, with ``fetch_ready`` at 0, until the core is out of
  reset.

hresetn
-------

- Minimum length 8 ``hclk`` cycles.
- The registers return to their reset values, and the fabric side of every
  crossing is cleared. The core keeps running and no core transfer is lost.
  The core realigns its side of each crossing, and when the fabric leaves
  reset it sends every configuration register again, so the core receives the
  defaults.
- The fabric is in reset from the first rising edge of ``hclk`` after
  ``hresetn`` falls. A fall that coincides with an edge may be seen at that
  edge or at the next.
- While the fabric is in reset the slave takes no transfer, and holds
  ``ahb_hreadyout`` at 0. A transfer started in that time waits. After
  ``hresetn`` rises, the fabric leaves reset at the third rising edge of
  ``hclk`` (two synchronizer stages and one register). A waiting transfer is
  taken at that edge as if its address phase were sampled there, so
  ``ahb_hreadyout`` rises at that edge and the transfer completes at the
  next, unless it is one that takes wait states (Registers). While the core
  runs, a write to WAVE_TIMEOUT waits there for the fabric's first send after
  the reset.
- A transfer in progress when the fabric enters reset is abandoned. A write
  that has not completed has no effect, and no send to the core starts after
  that edge with a value written after it. A master that still waits in an
  abandoned data phase sees it end with OKAY once ``ahb_hreadyout`` rises.
- ``ahb_hready`` must be 1 at some edge while ``hresetn`` is low after power
  up. A bus whose ``ahb_hready`` during the reset is this slave's own
  ``ahb_hreadyout`` (a single slave, or a data phase select that is not reset
  to another slave) does not meet this, because ``ahb_hreadyout`` is 0 in
  reset.

Test mode
---------

With ``test_mode`` at 1 the reset pins drive the core and fabric resets
directly, without their synchronizers, so that scan can control reset.
``test_mode`` is 0 in functional mode.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lookups of one vertex (index and instance) in one epoch that are
       waiting in the window together, for example two lanes of one beat
     - They are merged into one lookup. Both get the same slot, and the vertex
       is dispatched at most once for them.
   * - A later lookup of a vertex already given a slot in the same epoch
     - It hits and gets the same slot while that slot's block still holds
       the vertex. Once the block has been reused it misses and gets a new
       slot. Both outcomes are correct.
   * - Two lookups of one index with different instances in one draw (final
       revision)
     - They are not merged. Each misses unless its own vertex is cached and
       gets its own slot, and the later fill replaces the earlier tag in the
       set. In the base revision the two lookups are in different epochs.
   * - A hit on a block that has completed and is referred to by nothing,
       while that block is the next to be allocated and the cycle's misses
       could spill into it (its lookups outnumber the open block's free
       lanes, no block is open, or a close is pending)
     - The block is reserved, so the hit is treated as a miss. The vertex
       gets a slot in the open block or the new one and is dispatched again.
   * - A hit on a block that has completed and is referred to by nothing, in
       any other cycle
     - The block is pinned and the lookup takes the cached slot. Nothing is
       dispatched.
   * - Completions from several clusters to one slice in one cycle
     - All are taken. ``cmpl_ready`` stays 1.
   * - Two completions naming the same block in one cycle
     - They are taken as one completion. If the block was waiting it
       completes and no error is counted. Otherwise ERRORS counts one.
   * - A completion for a block that is not closed and waiting
     - Ignored. ERRORS counts one.
   * - Partial triangles and ignored completions of one slice in one cycle
     - Each counts one in ERRORS, all in the same cycle.
   * - A new epoch against fills still in flight
     - When the first lookups of the new epoch reach the tags, all valid bits
       and fill-bypass registers of the old epoch are discarded, and the fills
       made by those first lookups are kept. No lookup of the new epoch hits a
       vertex of the old one.
   * - An allocation that wraps a block's 8-bit generation
     - All tags and fill-bypass registers are flushed as at a new epoch, and
       the fills of that cycle are kept.
   * - End of a draw when no triangle is left to carry it
     - A null transfer, as in End of draw.
   * - A group that ends with one or two indices left over
     - They are discarded and ERRORS counts one. At the end of a draw a null
       transfer follows.
   * - A primitive channel at zero credits
     - That channel waits. Its slice fills its primitive queue, window and
       input buffer, and stops returning fetch credits. Other channels go on.
   * - A beat for a slice that has no fetch credit
     - The beat waits at the head of the port with ``fetch_ready`` at 0, and
       every stream waits behind it until that slice returns a credit.
   * - Waves of several slices ready while a cluster is idle
     - Each cluster keeps its own round-robin order of slices, starting after
       the slice that it took last (slice 0 after a core reset). A slice is
       served by one cluster at a time. At most one new wave is given out a
       cycle, to the first idle cluster in the order that begins after the
       cluster that took the previous wave and wraps from cluster 3 to
       cluster 0 (cluster 0 comes first after a core reset), so a busy
       cluster is passed over. A cluster is idle when it has no wave open or
       when the last lane of its wave enters its output stage, which holds two
       lanes. With ``disp_ready`` held at 1, a wave whose first lane leaves in
       cycle t was given out in cycle t-2.
   * - A write to WAVE_TIMEOUT while the configuration crossing is busy
     - Wait states until the crossing completes, then the write is taken.
   * - A read of LOOKUPS while the core runs
     - Wait states until the core has copied the counters.
   * - A read of LOOKUPS while the core is in reset (STATUS bit 0 at 0)
     - Returns 0 without wait states. The other counter registers read 0
       until the next read of LOOKUPS after the core leaves reset.
   * - Core reset while a read of LOOKUPS waits
     - If the core has already copied the counters, the read returns LOOKUPS
       as usual. Otherwise it completes with 0 once STATUS bit 0 falls.
   * - Core reset while a write to WAVE_TIMEOUT waits
     - The write completes once STATUS bit 0 falls. The value is sent to the
       core when it leaves reset.
   * - A write to WAVE_TIMEOUT while the core is in reset
     - Taken without wait states. The value is sent to the core when it
       leaves reset.
   * - An AHB transfer started while the fabric is in reset, or in the first
       cycles after ``hresetn`` rises
     - Wait states until the fabric is out of reset, then the transfer is
       taken, as in Resets.

Slice ports
===========

``vrs_slice`` runs on ``clk`` alone. Every port is registered inside the
slice next to its pin. The top drives the fetch bus to all slices and a valid
to each.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - none
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset, active low, already synchronized in the top and
       registered once more inside
   * - ``scan_en``
     - in
     - 1
     - shift
     - SE of the slice's clock gates
   * - ``scan_in``
     - in
     - 4
     - shift
     - Chain inputs, stitched by the flow and unread in the RTL
   * - ``scan_out``
     - out
     - 4
     - shift
     - Chain outputs, tied to 0 in the RTL
   * - ``fetch_valid``
     - in
     - 1
     - ``clk``
     - The beat on the bus is for this slice
   * - ``fetch_index``
     - in
     - 256
     - ``clk``
     - Bus, as at the top
   * - ``fetch_survive``
     - in
     - 8
     - ``clk``
     - Bus
   * - ``fetch_instance``
     - in
     - 16
     - ``clk``
     - Bus
   * - ``fetch_first``
     - in
     - 1
     - ``clk``
     - Bus
   * - ``fetch_last``
     - in
     - 1
     - ``clk``
     - Bus
   * - ``fetch_credit``
     - out
     - 1
     - ``clk``
     - Pulse for each beat that leaves S0
   * - ``disp_valid``
     - out
     - 1
     - ``clk``
     - One lane, sent only with a dispatch credit
   * - ``disp_block``
     - out
     - 4
     - ``clk``
     - Block of the lane's slot
   * - ``disp_lane``
     - out
     - 5
     - ``clk``
     - Lane of the slot
   * - ``disp_instance``
     - out
     - 16
     - ``clk``
     - Instance ID
   * - ``disp_index``
     - out
     - 32
     - ``clk``
     - Vertex index
   * - ``disp_last``
     - out
     - 1
     - ``clk``
     - Last lane of the wave
   * - ``disp_credit``
     - in
     - 1
     - ``clk``
     - Pulse returns one dispatch credit. The slice starts with 8
   * - ``cmpl_done``
     - in
     - 16
     - ``clk``
     - Bit b, a completion for block b arrived this cycle
   * - ``prim_valid``
     - out
     - 1
     - ``clk``
     - Transfer, sent only with a credit. The slice starts with 14
   * - ``prim_slot``
     - out
     - 27
     - ``clk``
     - Slots of vertices 0, 1 and 2, as at the top
   * - ``prim_last``
     - out
     - 1
     - ``clk``
     - End of draw
   * - ``prim_null``
     - out
     - 1
     - ``clk``
     - Null transfer
   * - ``prim_credit``
     - in
     - 1
     - ``clk``
     - Pulse returns one credit
   * - ``cfg_timeout``
     - in
     - 8
     - ``clk``
     - Wave timeout in cycles, changed only by the configuration crossing
   * - ``evt_lookups``
     - out
     - 4
     - ``clk``
     - Surviving indices entering the window this cycle, 0 to 8
   * - ``evt_misses``
     - out
     - 3
     - ``clk``
     - Misses given a slot this cycle, 0 to 4
   * - ``evt_wave``
     - out
     - 1
     - ``clk``
     - A wave closed
   * - ``evt_triangle``
     - out
     - 1
     - ``clk``
     - A triangle transfer left
   * - ``evt_null``
     - out
     - 1
     - ``clk``
     - A null transfer left
   * - ``evt_error``
     - out
     - 5
     - ``clk``
     - Number of errors counted this cycle

The slice keeps these rules at its own ports:

- The top raises ``fetch_valid`` for a slice only while it holds one of that
  slice's four fetch credits. The slice returns ``fetch_credit`` for every
  beat that leaves S0, whether it was buffered, bypassed or dropped.
- The top's dispatch FIFO for a slice has eight entries and returns
  ``disp_credit`` on each pop.
- ``prim_credit`` pulses come from the top's registers, one per returned
  setup credit, in the order of the transfers.
