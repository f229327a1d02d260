========================
Barito-VRS specification
========================

Barito-VRS sits between the position-only pass and triangle setup of our
tile-based GPU. The first pass leaves one survivor bit per primitive. For each
surviving triangle we fetch its three indices, shade each unique vertex once in
a 32-lane attribute-shader wave, and hand the triangle to setup as three
attribute slots, in list order within its tile stream. There is one block per
GPU, built in ASAP7 for an 800 MHz core clock.

The index fetch response arrives as one 256-bit beat a cycle with eight 32-bit
indices, their survivor bits, an instance ID and a stream number. The top sends
each beat to the slice of its stream. A slice compacts the surviving indices,
looks them up in a direct-mapped reuse cache of 512 tags, packs the misses into
waves for the shader clusters, and releases a triangle once the waves holding
its three vertices have completed. The top also holds the dispatch crossbar to
the four shader clusters, the completion return, the primitive outputs to setup
and the AHB-Lite registers.

What is seen at the ports and registers, including the reset behaviour and the
outcome wherever requests meet, is given in the Interface specification. This
document says how the block is built and derives its main sizes and margins.

Levels and revisions
====================

The block is built as two levels:

- ``vrs_slice`` is hardened once and placed eight times, as ``u_slice0`` to
  ``u_slice7``. Tile stream k is served by slice k.
- ``vrs_top`` holds the eight slices, the fetch distribution, the dispatch
  crossbar, the completion router, the primitive outputs, the fabric-clock
  registers and the crossings between the two clocks.

Both levels have the modes ``func`` and ``shift``.

There are two revisions, selected as the variant ``rev`` of each level's
sign-off configuration:

- ``base`` keeps the instance ID out of the tag key. Each change of instance
  starts a new epoch, which flushes the reuse cache.
- ``final`` adds the 16-bit instance ID, already on the index port, to the tag
  key. A change of instance still starts a new group of triangles but no
  longer an epoch, so the cache is flushed only at a draw start, and lookups
  of several instances of a draw can wait in the window and meet in S3
  together.

  A vertex is an (index, instance) pair and the set is taken from the index
  alone, so one index of two instances falls in one set and each evicts the
  other. Instances sent one after another therefore share no vertex and miss
  alike in both revisions. The final revision gains hits where the instances
  of a draw take turns over different sets, as when each instance keeps other
  triangles of a mesh in the tile. We expect about 8% more slice logic than
  the base revision's measured 29,542 cells, about 31,900 cells (estimate),
  mostly in the tag compare, the fill bypass and the S2 merge compare.

The final revision waits for the driver team's approval, so both revisions are
delivered. It is a patch in ``eco/`` that make applies to a copy of the frozen
base RTL. It is built into the base revision's partition outline, pins, top
floorplan and M6 reservation, with every target unchanged, and its sign-off
configuration carries a ``[frozen]`` table against the base database.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``vrs_fetch_in``
     - Port input register, a skid buffer so that ``fetch_ready`` is
       registered, one credit counter per slice (four credits, one for each
       beat of the slice's input buffer) and the broadcast register at the west
       end. The broadcast register drives one eastward bus that every slice
       taps, with a one-hot valid per slice. A beat whose slice has no credit
       waits at the head of the port, so all streams wait behind it.
   * - ``vrs_dispatch_xbar``
     - One FIFO of eight lanes per slice, with a dispatch credit returned to
       the slice on each pop. Each cluster, when idle, picks round robin a
       slice whose FIFO is not empty and which no other cluster holds, and
       forwards that slice's lanes until ``disp_last``. The port output
       registers load when ``disp_ready`` allows.
   * - ``vrs_cmpl_router``
     - Registers the completion inputs, decodes each valid completion into a
       16-bit block mask for its slice, ORs the masks of the four clusters and
       registers the result for each slice.
   * - ``vrs_prim_out``
     - Register stages from each slice to the east edge (at most three,
       including the port register) and the ``prim_credit`` pulses registered
       back to each slice.
   * - ``vrs_ahb_regs``
     - AHB-Lite slave and the registers, on ``hclk``.
   * - ``vrs_cdc``
     - Configuration crossing by request and acknowledge toggles, counter
       snapshots on read, the reset synchronizers and the reset status
       crossings.
   * - ``vrs_event_counters``
     - Sums the event outputs of the eight slices into six 32-bit counters on
       ``clk``.

Slice pipeline
==============

Every slice port is registered next to its pin. A slice sees the fetch beat on
the broadcast bus with its own valid, and returns one credit for each beat that
leaves S0, whether the beat was buffered, bypassed or dropped.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Unit
     - Work
   * - S0
     - ``vrs_slice_input``
     - Input register and a four-beat buffer in flip-flops, bypassed when
       empty.
   * - S1
     - ``vrs_compactor``
     - Drops the lanes whose survivor bit is 0 and compacts the rest in lane
       order. Flags the start of a group (``fetch_first``, or an instance other
       than the previous beat's) and the start of an epoch (the same as a new
       group in the base revision, ``fetch_first`` alone in the final). A beat
       with no survivor passes as a marker if it has ``fetch_first`` or
       ``fetch_last`` and is dropped otherwise.
   * - S2
     - ``vrs_steer``
     - Writes the compacted indices into a window of 12 entries (first
       cycle). For each bank, picks the oldest waiting entry whose epoch equals
       the head entry's epoch, registers the four picks and launches the tag
       macro reads (second cycle). Waiting entries of the same epoch with the
       same vertex as a lookup (the same index, and in the final revision the
       same instance) are merged into it and take its result.
   * - S3
     - ``vrs_tag_bank`` (four), ``vrs_alloc``
     - Tag compare, fill bypass, pin-or-miss, slot allocation and the fills.
       This is the one-cycle loop. Results go back to the picked entry and to
       every entry merged into it.
   * - S4
     - ``vrs_assembler``
     - Walks the window head in order. A triangle leaves when its three
       entries have their slots. Applies the group and end-of-draw rules, one
       triangle or one null transfer a cycle, and asks for the open wave to
       close at the end of a draw.
   * - S5
     - ``vrs_prim_queue``
     - Queue of 128 triangles with a bypass register when empty. The head
       leaves when its three blocks have completed and a setup credit is held.
   * - S6
     - ``vrs_slice``
     - Output registers for primitives, dispatch and events.
   * - side
     - ``vrs_wave_batcher``
     - A funnel of eight entries takes up to four misses a cycle and writes
       one a cycle into the index queue. Closed waves are dispatched one lane
       a beat, each with a dispatch credit. A wave closes when its block is
       full, on the wave timeout, or at the end of a draw.

Latency
-------

The latency limit is 14 cycles for an all-hit triangle on an idle slice
(Interface specification, Latency and throughput). We count register stages
from the cycle in which the port accepts the beat, which is cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Path
     - Cycles
   * - Top input register and broadcast register
     - 2
   * - Slice fastest path (S0, S1, window write, pick and tag read, S3, the
       queue head register, which S4 loads directly when the queue is empty,
       and the output register)
     - 7
   * - Slice, wait for a second lookup in one bank, which the limit allows
     - 1
   * - ``vrs_prim_out`` stages to the east edge, port register included, at
       most
     - 3
   * - First triangle of a beat, worst case
     - 13
   * - Second triangle, one cycle behind the first in S4
     - 14

Within this budget the fastest triangle takes at most 12 cycles. The slice's
budget is eight cycles for
the first triangle of a beat, seven stages and one wait. S4 releases one
triangle a cycle, so the second triangle of a beat takes one cycle more than
the first and reaches the limit of 14 when the first has waited on a second
lookup. An eighth register stage on the slice's fastest path would therefore
break the limit.

With two banks, four indices of one beat can fall in one bank (for example the
triangles (0,1,2) and (4,5,6)), and the second triangle takes 15 cycles. A
count below four therefore also folds the compactor into S0 to win that cycle
back.

Throughput
----------

- The top forwards one beat a cycle, which is eight index lanes a cycle.
- A slice looks up four indices a cycle, one per bank. It absorbs a beat every
  two cycles for a short burst (the four-beat buffer) and one beat in eight
  cycles sustained, which is its share when the streams take turns.
- Eight lookups a cycle are 8 / 3, about 2.7 list triangles a cycle for the
  block, and about 0.33 triangles a cycle for one slice.
- A slice writes one miss a cycle into its index queue, and the four clusters
  take one lane a beat each, four lanes a cycle in all. The block therefore
  sustains eight lookups a cycle with up to 50% misses.
- A fetch credit comes back about five cycles after its beat was sent
  (estimate, for the broadcast register, S0, the credit register and the top's
  counter). Four credits therefore carry 0.8 beats a cycle per slice, above
  the burst rate of 0.5.
- The 14 setup credits let a channel send one transfer a cycle while its
  whole credit loop, from the channel's credit counter in the slice to setup
  and back, is at most 14 cycles, and the sustained 0.33 transfers a cycle
  while the loop is at most 42 cycles. Seven cycles of the loop lie inside
  the block: the credit counter and the output register of the slice, the two
  stages of ``vrs_prim_out`` out and its two credit registers back, and the
  slice's credit input register. Setup's share, from a transfer at the pins
  to the pulse that returns its credit, is therefore at most 7 and 35 cycles.

The primitive queue must hide the time from a triangle's first miss to its
last completion. At 0.33 triangles a cycle, 128 entries last 384 cycles. Of
that, filling a wave takes up to 64 cycles (the default timeout, and also the
time to collect 32 misses at 0.5 misses a cycle) and sending its 32 lanes
takes 32 cycles. That leaves about 290 cycles for the shader round trip before
the queue limits throughput. The workload run uses a round trip of 200 cycles.

Memories
========

All memories are the kit's ``fakeregfile`` 1R1W macros behind our wrappers
(``vrs_tag_ram``, ``vrs_index_ram``, ``vrs_prim_ram``). We simulate them with
our own models, because the kit's model has other ports than its LEF and
Liberty. A read of the word being written at the same edge returns the old
word, and the read data holds until the next read. The design never depends on
such a read.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - Macro
     - Per slice
     - Total
     - Use
   * - ``fakeregfile_128x64``
     - 4
     - 32
     - Tag banks, 128 sets each, 512 direct-mapped tags in all
   * - ``fakeregfile_64x64``
     - 1
     - 8
     - Index queue, one miss a word, two waves deep
   * - ``fakeregfile_128x64``
     - 1
     - 8
     - Primitive queue, one triangle a word

An index selects its bank with bits [1:0], its set with bits [8:2], and keeps
bits [31:9] as the 23-bit tag. A slot is 9 bits, the block in [8:5] and the
lane in [4:0].

.. list-table:: Word layouts (bits not listed are written as 0)
   :header-rows: 1
   :widths: 24 20 56

   * - Memory
     - Bits
     - Field
   * - Tag bank
     - [22:0]
     - Tag, index bits [31:9]
   * -
     - [31:23]
     - Slot
   * -
     - [39:32]
     - Generation of the slot's block when the tag was written
   * -
     - [55:40]
     - Instance ID, final revision only
   * - Index queue
     - [31:0]
     - Vertex index
   * -
     - [47:32]
     - Instance ID
   * - Primitive queue
     - [26:0]
     - Slots of vertices 0, 1 and 2, vertex 0 in [8:0]
   * -
     - [27]
     - End of draw
   * -
     - [28]
     - Null transfer

The tag word uses 40 of its 64 bits in the base revision (tag 23, slot 9,
generation 8) and 56 in the final revision, which adds the 16-bit instance.
Bits [63:56] are written as 0 and not read.

The tag valid bits (128 per bank) are flip-flops, so that all 512 tags can be
flushed in one cycle and reset needs no scrub of the macros.

Each macro clock pin has its own clock gate, ``rclk`` enabled by the read
enable and ``wclk`` by the write enable. The Liberty model charges 1.345 pJ on
every edge of either clock pin. With free-running clocks that is
2 x 1.345 pJ x 800 MHz x 2 pins = 4.3 mW a macro, about three times the
1.5 mW that the IR analysis adds to each macro.

Hazards and how we build them
=============================

Epochs
------

An epoch is a stream's draw from its ``fetch_first`` and, in the base
revision, each instance within it. Window entries, fills and bypass registers
carry a 2-bit epoch number. S2 picks and merges only within the head entry's
epoch, so lookups of two epochs never meet in S3. When the lookups entering S3
carry an epoch other than S3's current one, every tag is treated as invalid in
that cycle. At the end of that cycle all valid bits and bypass registers are
cleared, and then that cycle's own fills are written. A lookup of one draw
therefore never hits a vertex of an earlier draw, or, in the base revision, of
another instance.

In the final revision an epoch is a whole draw, so the lookups of one epoch
can belong to several instances. The merge in S2 compares the index and the
instance of a waiting entry with the lookup in S3 of its bank (48 bits and
the 2-bit epoch), and the tag and bypass compares in S3 take the instance as
part of the key. Two instances of one index in one draw are therefore looked
up one after the other in their bank. Each misses unless its own vertex is
cached, and the later fill replaces the earlier tag. Within a draw an
instance ID names one instance (Interface specification, Index stream), so a
tag left by one instance is never met by another instance with the same ID.

Two bits are enough only with two more rules:

- The number advances only past an epoch that holds a lookup. Draws with no
  survivor pass the window as markers and never reach S3. Without this rule
  three such draws between two draws with survivors would bring the number
  back to the value that S3 holds, and the later draw would hit the earlier
  one's tags.
- A push that would give the window a fifth live epoch waits, because two bits
  cannot tell that epoch from the head's.

The S3 loop
-----------

The four lookups of a cycle must see the fills, merges and allocation of the
cycle before, so tag compare, hit select, miss count and allocation close in
one cycle. We keep that loop short in three ways:

- Fills reach the macro through a register, and a read at the edge of a write
  returns the old word, so the macro lags S3 by two cycles. Two bypass
  registers per bank hold the fills of the last two advancing S3 cycles (set,
  index, in the final revision the instance, and slot) and freeze while S3
  stalls. The instance adds 16 bits to each of the two registers of the four
  banks, 128 flip-flops a slice. If a lookup's set equals a bypass fill's
  set, the macro word and valid bit are ignored, and the lookup
  hits exactly when its index equals that fill's index, the newer fill taking
  precedence. Otherwise it hits when the valid bit is set, the tag matches and
  the stored generation equals the current generation of the stored block.
- The bypass compare starts from registers and runs in parallel with the macro
  read. Only the tag compare, the hit select, the miss prefix count and the
  slot and block update come after the macro output.
- The next block, its reservation and all stall decisions come from
  registered state, so no path runs from a hit through the miss count and the
  allocation back to another hit in the same cycle.

The loop budget at SS, 0.63 V and 100 C in LVT cells is below. Gate delays are
taken from the kit's SS Liberty (a NAND2xp5 with 40 ps input slew and 2.9 fF
load is 31 ps, an XNOR2xp5 about 48 ps), rounded up to 35 ps a level and
50 ps an XNOR for wire load. A compare of n bits is an XNOR and a tree of
ceil(log2 n) 2-input levels. All figures are estimates until the first
placement.

The compare has two branches that meet in one AND. The key branch (the 23-bit
tag, and in the final revision the 16-bit instance) starts at the macro
output. The generation branch first selects the current generation of the
stored block, 16 to 1, and arrives last.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Base, ps
     - Final, ps
   * - Macro clock behind its clock gate, later than the capturing flops
     - 40
     - 40
   * - Macro clock to output, 218 ps plus a 10% derate because the macro has
       a typical-only model
     - 240
     - 240
   * - Key branch, beside the generation branch: XNOR and five levels for
       23 bits, six for 39
     - 225 in parallel
     - 260 in parallel
   * - Generation branch: 16-to-1 select (three levels), XNOR and three
       levels for 8 bits
     - 260
     - 260
   * - AND of the two branches
     - 35
     - 35
   * - Hit select against the bypass, and pin-or-miss, two levels
     - 70
     - 70
   * - Miss prefix count over the four banks and lane select, four levels
     - 140
     - 140
   * - Slot write to the window and block state update, four levels with
       fanout
     - 140
     - 140
   * - Wire across the four banks, about 60 um
     - 40
     - 40
   * - 5% OCV on the 685 ps of logic and wire above
     - 34
     - 34
   * - Setup of the scan flop (SDFHx1 at SS)
     - 25
     - 25
   * - Setup uncertainty
     - 40
     - 40
   * - Total (estimate)
     - 1,064
     - 1,064

Against the 1,250 ps period this leaves about 185 ps in both revisions
(estimate). The instance bits widen the key branch, which still arrives with
the generation branch, so the final revision costs no margin as long as
synthesis keeps the generation compare as the late input of the AND. The RTL
writes the two branches as separate terms for that reason. Read as one tree
after the generation select, the compare would take five levels in the base
revision and six in the final, leaving about 148 ps and 112 ps. The first
``--early`` sign-off run of the final revision must therefore show the worst
S3 path through the generation select, with at least 112 ps of slack.

The bypass compare starts from registers and runs in parallel with the macro
read. In the final revision it compares 39 key bits and, apart, the 7-bit
set, and ends about 345 ps after the clock edge (clock to output 50, XNOR 50,
six levels 210, the newer fill's priority 35). The hit select needs it at
about 575 ps. In RVT cells, about 1.35 times slower in the same Liberty, the
loop would take about 1,300 ps. It has no margin in RVT and is built in LVT
first.

The S2 loop
-----------

The pick and merge of S2 is a second one-cycle loop. The waiting bits select
the candidates, the candidates give the picks, and the picks and merges set
the waiting bits again. The loop starts from registers (entry state, index,
instance and epoch, and the S3 lookup registers). Its budget in LVT cells is
below.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Base, ps
     - Final, ps
   * - Clock to output
     - 50
     - 50
   * - Lookup of the entry's bank, 4 to 1, two levels
     - 70
     - 70
   * - Merge compare: XNOR and five levels for 32 bits, six for 48, and one
       level for the epoch, valid and waiting terms
     - 260
     - 295
   * - Candidate, and the oldest candidate of each bank from the head (a
       priority over 12 entries and the wrap select), six levels
     - 210
     - 210
   * - Index and instance of the pick, 12 to 1 AND-OR, four levels, to the
       lookup registers and the macro read address
     - 140
     - 140
   * - Wire, about 40 ps, 5% OCV on the logic and wire, setup of the scan
       flop and setup uncertainty
     - 141
     - 143
   * - Total (estimate)
     - 871
     - 908

This leaves about 340 ps in the final revision (estimate). The macro's own
address setup is taken from its typical-only Liberty when the first placement
times it.

Allocation and reservation
--------------------------

A slice has 16 slot blocks of 32 lanes, one wave each. Misses of a cycle take
consecutive lanes of the open block in bank order, and those that do not fit
go to the next block.

- The next block is chosen every cycle from registered state, as the first
  free block at or after the block after the open one, the open block
  excluded. With no block open, the block opened last stands for the open
  one (block 15 after a core reset), and it is chosen only when no other
  block is free.
- It is opened (generation plus one, completion cleared, lanes from 0) only if
  it is still free in the registered state of the cycle in which it is opened.
  That state includes the pins of the cycle before. Otherwise S3 stalls and a
  next block is chosen again.
- It is reserved in every cycle whose misses could spill into it, which is
  when the cycle's lookups outnumber the open block's free lanes, when no
  block is open, and when a close is pending. A hit on a reserved free block
  is treated as a miss. This breaks the case in which a hit pins the block
  that the same cycle's misses open.
- S3 stalls, from registered state only, when its lookups may need the next
  block and none is valid and free, when the funnel has fewer than four free
  entries, or when the open block may fill and the close FIFO is full. S2
  holds with it.

Pin-or-miss
-----------

A block is free when its wave has completed, nothing refers to it and it is
not open. Its tags stay valid until it is opened again, when its generation
moves on. A hit on a free block that is not reserved pins it, because the
entry's slot refers to it from the next cycle. A hit on a block that is not
free is an ordinary hit. Because the window holds fewer than 16 results, its
pins can never hold every block, so an allocation always completes.

References
----------

A block is referred to by:

- each window entry that holds a slot in it (``window_ref``),
- each triangle in the primitive queue,
- each triangle sent to setup whose credit has not come back.

The queue keeps a count per block, raised by one per slot when a triangle
enters and lowered when that transfer's credit returns. An in-flight FIFO of
14 entries keeps the blocks of the transfers awaiting credits. In the cycle in
which a triangle's entries leave the window, the queue counts its blocks, so a
reference is never lost between the two.

Out-of-order completion and the wave timeout
--------------------------------------------

Waves complete in any order. The head of the primitive queue waits until the
blocks of its three slots have completed. A head can also wait on the open
block, whose wave closes only when full, at the end of the draw, or on the
timeout. The timeout counts cycles from the open block's first lane and asks
for a close when it reaches ``WAVE_TIMEOUT`` (default 64), so the head never
waits on a partial wave that no further miss will close.

A completion sets the completion bit of a block that is closed and waiting.
Any other completion is ignored and counted as an error.

Generation wrap flush
---------------------

Block generations are 8 bits. Without a flush, a tag written 256 generations
earlier could hit a reused slot. In any cycle in which the reserved next block
would wrap its generation to 0 if opened, all tags and bypass registers are
flushed as at an epoch, and only that cycle's own fills are kept. The flush is
decided from registered state before the misses are known, so it can come one
cycle before the block is opened, which costs hits and nothing else.

Close records through the batcher
---------------------------------

A full block closes at once. A close request from the timeout or from the end
of a draw sets a pending close, and the open block, if it holds lanes, closes
at the next S3 cycle. The close record (block and lane count) enters the
batcher's close FIFO of four entries after the block's last miss. When one
cycle carries a close and misses for the next block, the close sits between
them. The batcher dispatches a wave only after all its misses have passed the
funnel into the index queue, so a timeout close never sends a lane whose index
is still in the funnel.

Clocks and resets
=================

Clocks
------

- ``clk`` is the core clock, 1.25 ns. ``hclk`` is the fabric clock, 2.5 ns,
  used in the top only and asynchronous to ``clk``. In ``shift`` both run at
  10 ns.
- Setup is timed at SS, 0.63 V and 100 C with 5% OCV, hold also at FF. The
  clock uncertainty is 40 ps for setup and 10 ps for hold.
- ``clk`` enters at the west edge on the spine centreline. A trunk of strong
  buffers runs east along the centreline to the middle of the die, at most
  140 um a stage, and branches there as an H: a buffer at the middle of each
  row half, and one at each slice column, which drives the clock pins of its
  column's north and south slices at the middle of their spine edges. Every
  slice pin is at the same depth.
- The top's own registers hang on the tree that the tree builder makes for
  the clock gates and the ungated registers. That tree branches first near
  the middle of the die, so it hangs on the trunk's last stage, and the trunk
  is clock path that the top's registers and the slices share. The 5% derate
  then acts only on the parts of their clock paths that differ.
- The clock gates within 80 um of the clock port hang on a branch of their
  own from the port. The tree builder's tree reached them last, over long
  wires, and they held the fetch port registers, whose hold budget counts
  from the mean clock.
- Every register group of the top (the registers of one gate, and the
  ungated tree) and the registers inside each slice (its pin plus the middle
  of its model's insertion range) are brought to one target: the latest of
  them. The gates on the port branch come 20 ps before it, inside the port
  skew bound of 62.5 ps, which takes hold from the fetch inputs' budget and
  none from their setup. Delay goes first on the path that the gates and the
  ungated tree share, then ahead of each gate, and at each slice's pin. The
  tree builder's own delay chains are taken out first, since they balanced
  every gate separately and put the top's registers near 900 ps at SS, on
  paths that part at the root. The slice pins are balanced in passes, each
  on fresh wire estimates, since a buffer at one pin changes the load of a
  stage that other slices share.
- Insertion delay at SS: the trunk and the H reach the slice pins in about
  375 ps and a slice's registers sit 315 ps inside, so the target is about
  700 ps. The tree stage of the base top (tree trial L in the record of the
  top's hold buffers) had the top's registers at a mean of 655.7 ps at SS and
  395.9 ps at FF, and the slices' at 688 to 691 ps and 410 to 412 ps.
- A register more than 40 um from its leaf buffer gets a leaf buffer of the
  same size beside it, on the leaf's own input net. The tree builder had hung
  the core reset synchronizer on a buffer 97 um away (71.6 ps of clock slew at
  TT against 60 ps, top run H).
- That input net then reaches the far register, so it can carry a long wire
  that no repair touches. In the final top two such buffers, 175 um from the
  driver of their parent net, saw 324 ps against the 320 ps slew limit (final
  top, sign-off run 1). The final top's ECO gives the loads of a clock net
  over 290 ps a repeater at the nearest remaining load, which costs them one
  buffer stage of insertion delay.
- The slice pins are balanced with placement estimates of the trunk's wires,
  which the routed linear trunk of release 1.0 missed by over 100 ps. A slice's flat boundary
  skew at SS is about 30 ps plus the time by which its pin comes before the
  mean of the eight slice pins. The final top's finish therefore gives the
  clock buffers of a slice whose pin is more than 30 ps early the next
  slower threshold flavour, from the pin toward the root. This moved slice
  3's pin by 25 ps and its skew from 73.5 to 48.0 ps (final top, sign-off
  run 4).
- Inside a slice each macro clock pin is driven by its own gate, and the gates
  hang on the register tree, so the macros are clocked with the flops that
  launch their addresses and data.
- Clock gates are our wrapper around ``ICGx1_ASAP7_75t_R``. Every register
  group of 16 bits or more with a load enable is gated. A gate's enable is
  clocked ahead of its registers, so no input port may reach one: each
  dispatch cluster's output and skid registers are gated on registered state
  alone, and ``disp_ready`` selects load or hold at their data input.
- ``hclk`` enters at the west edge with the AHB-Lite pins. It clocks only the
  AHB-Lite registers and the fabric side of the crossings, at the west end of
  the spine.

Crossings
---------

Every signal between ``clk`` and ``hclk`` passes a two-stage synchronizer
(``vrs_sync``, plain flops without reset), or is data held steady while a
synchronized toggle crosses:

- configuration, a request toggle from ``hclk`` to ``clk`` with the 8-bit
  timeout held steady, and an acknowledge toggle back,
- counter snapshot, a request toggle to ``clk``, and an acknowledge toggle to
  ``hclk`` with the six 32-bit counters held steady in a copy,
- each domain's reset state to the other domain, which the status register and
  the realignment of the toggles use.

Every path between the two clocks, data included, is bounded by a maximum
delay of 1.25 ns. The data therefore settles within one core cycle, before a
toggle can pass two synchronizer stages.

Resets
------

Each clock domain has its own active-low reset pin. Assertion may be
asynchronous at the pin. Each pin passes a two-stage synchronizer in the top,
and every reset acts on registers through their D inputs, so every flop maps
to a scan flop. Clocks run during reset. The two domains close in different
ways:

- Core. The synchronizer output closes the core's ports at once, and one
  register later it becomes the synchronous reset of the core logic, so no
  transfer is taken and then dropped. Each slice registers the core reset once
  more.
- Fabric. The pin, ANDed with the synchronizer output, is the fabric's reset.
  It closes the AHB-Lite slave and the fabric side of each crossing at the
  first ``hclk`` edge after the pin falls, and it rises only through the
  synchronizer. A master may be reset by the same pin and stop driving its
  write data, so a data phase under way at that edge must not take effect.
  An address phase sampled while the fabric is closed is kept in a register
  of its own and taken as an address phase at the first edge with the fabric
  open, so it waits rather than being lost. The raw pin reaches these
  registers through the AND, so at an edge that coincides with the fall each
  register may see the fall at that edge or at the next. Every outcome is one
  of the two that the Interface specification allows: the transfer at that
  edge is abandoned, or it waits and is taken after the reset.

What each reset does at the ports is given in the Interface specification,
Resets. In short:

- ``rst_n`` clears the whole core domain, waves and credits in flight,
  queued triangles, cached tags and counters. The clusters and setup share
  this reset, so both sides drop waves and credits together. The fabric
  registers keep their values and are sent again when the core leaves reset.
- ``hresetn`` clears the fabric registers to their defaults and the fabric
  side of every crossing. The core keeps running, realigns its side of each
  crossing, and receives the defaults when the fabric sends every
  configuration register again.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles
for ``hresetn``, both 20 ns. Inside a domain a synchronous reset clears every
pipeline stage, FIFO and credit counter at the first edge at which it is seen,
so the length is set by the crossings. Before the logic of a domain leaves
reset, the other side must have answered the reset on each crossing, and its
answer must have passed the synchronizers back. Otherwise a toggle from
before the reset could arrive after the release and be taken as a new
request. The tables give the worst case of that chain, with each synchronizer
taking up to three edges of its clock because the signal it samples is
asynchronous to it. Leaving reset takes three edges of the domain's clock
after the pin rises (two synchronizer stages and one register), at least two
periods, and that time counts toward the chain.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ns
   * - Pin through the core synchronizer, three ``clk`` edges
     - 3.75
   * - Core reset register
     - 1.25
   * - Core reset state through the fabric synchronizer, three ``hclk``
       edges
     - 7.5
   * - Fabric clears its request toggles and ends a waiting counter read
     - 2.5
   * - Cleared toggles through the core synchronizers, three ``clk`` edges
     - 3.75
   * - Chain
     - 18.75
   * - Less the core's release, two ``clk`` periods
     - 2.5
   * - Shortest pin low time, 13 ``clk`` cycles, against 16 (20 ns)
     - 16.25

The core does not see a fabric reset. It acknowledges whatever request
toggle it sees, so the fabric's cleared toggles come back as acknowledges.

.. list-table:: ``hresetn``
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ns
   * - Pin to the first ``hclk`` edge, which clears the fabric's request
       toggles and closes the slave
     - 2.5
   * - Cleared toggles through the core synchronizers, three ``clk`` edges
     - 3.75
   * - Core acknowledge registers follow them
     - 1.25
   * - Acknowledges through the fabric synchronizers, three ``hclk`` edges
     - 7.5
   * - Chain
     - 15
   * - Less the fabric's release, two ``hclk`` periods
     - 5
   * - Shortest pin low time, 4 ``hclk`` cycles, against 8 (20 ns)
     - 10

The margins are 3.75 ns for ``rst_n`` and 10 ns for ``hresetn``. The
slice's extra reset register holds the slice logic in reset one cycle longer
and is not on either chain.

With ``test_mode`` at 1 the raw pins drive the synchronized resets, so that
scan can control reset. ``test_mode`` is 0 in functional mode.

Test
====

- The design has full scan. Flops are swapped to SDFH scan flops and stitched
  by location by our own scripts, one clock domain per chain.
- A slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
- The top's scan ports are 36 wide. Bits [4k+3:4k] carry the four chains of
  slice k, bits [34:32] the top's three ``clk`` chains and bit [35] its
  ``hclk`` chain.
- In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread. The flow
  stitches the chains.
- Every clock gate has its SE pin on ``scan_en``, so all gated clocks run
  during shift. The macros are clocked during shift as well, and their
  contents are not kept across a scan load.
- No chain ends on the first stage of a synchronizer.
- Shift runs at 100 MHz. Chain lengths are measured after stitching, and a
  shift simulation passes through every chain.

Floorplan
=========

Partitions and die
------------------

Two rows of four partitions flank a west-east spine. The north row holds
slices 0 to 3 from west to east and is placed R0. The south row holds slices 4
to 7 and is placed MX. In its own orientation a slice has all its pins on its
south edge, so in both rows the pin edge faces the spine.

The slice outline is an estimate until the first synthesis:

- 25,000 cells are about 3,700 um2 of standard cells.
- The macros are 5 x 8.36 x 33.6 um = 1,404 um2 plus 8.36 x 28.0 um
  = 234 um2, 1,640 um2 in all.
- Utilization is standard-cell area (logic, buffers and clock tree, without
  taps, fill and decap) over the core area less the macros, measured on the
  routed database. At 50% the core is 1,640 + 3,700 / 0.5 = 9,040 um2.
- At 1.6:1 that is about 120 x 75 um. We use 278 rows of 0.27 um (75.06 um),
  an even count, so that mirrored copies keep their rail order.
- On the measured outline, 50% is (132.19 x 82.62 um - 1,640 um2) x 0.5
  = 4,641 um2 of cells for the base revision. The final revision's 8% more
  logic makes about 5,012 um2, which is 54%.

Channels between partitions are 6 um, and between a partition and the die edge
4 um. They hold wires and no cells, because rows narrower than 14 um beside a
macro or partition edge get no taps. The die estimate is:

- width 4 + 4 x 120 + 3 x 6 + 4 = 506 um,
- height 4 + 75 + 24 + 75 + 4 = 182 um, with a spine of 24 um.

The first synthesis and placement replaced these estimates (run record "Top
placement, base revision"). The slice abstract is 134.352 x 84.780 um. Edge
channels of 4.05 um put the core on the site and row grid, and ``place_macro``
adds one M5 pitch for the track snap, so the die is 563.598 um wide. The spine
that routes is 41.04 um (below), which makes the die 218.7 um high.

Spine
-----

The spine is the top's placement region and is sized by its routing. The
worst cut is across the spine at the middle of the die, with the crossbar and
the completion router at the centre and the event counters at the west end:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Wires across the middle cut
     - Count
   * - Fetch bus (256 index, 8 survivor, 16 instance, first, last), valids and
       credits of the four east slices
     - 290
   * - Dispatch from the four west slices, 59 bits and a credit each
     - 240
   * - Primitives from the four west slices, 30 bits and a credit each
     - 124
   * - Dispatch to the two west clusters, 62 bits and ready each
     - 126
   * - Completions from the two west clusters, 8 bits and ready each
     - 18
   * - Completion masks to the four west slices
     - 64
   * - Events from the four east slices, 15 bits each
     - 60
   * - Timeout configuration, scan chains of the east slices, reset and scan
       enable
     - 43
   * - Total (estimate)
     - 965

The horizontal layers of the kit are M4 at a pitch of 0.048 um (20.8 tracks
per um) and M6 at 0.064 um (15.6 tracks per um), 36.5 tracks per um together.

- The spine's own M4 and M6 at 24 um give 875 tracks.
- The M6 reservation over the spine-facing third of the eight partitions,
  25 um on each side, adds 2 x 25 x 15.6 = 781 tracks.
- We plan to use two thirds of the 1,656 tracks for through wires, leaving the
  rest for the top's own local wiring, pin access and power vias. That gives
  about 1,100 usable tracks, and the 965 wires use 87% of them (estimate).
- Without the reservation the spine would need 965 / (2/3 x 36.5) = 40 um.
- The top's own logic (14,000 cells, about 2,100 um2, estimate) fills about
  17% of the 24 x 498 um spine.

The global route of the top and its congestion map check this before detailed
routing. The first global route showed that two thirds of the tracks is too
much to count on. With the spine sized that way (15.12 um, the outline script
rounds to whole rows) global routing overflowed by 41,231, mostly on M6 east
of the die centre and over the backs of the slices, where the abstract leaves
no capacity. Counting half of the tracks gave 28.08 um, which routed after
placement with an overflow of 77 but overflowed again once the clock tree and
about 7,000 hold buffers stood in the middle third (625 edges after five
rounds of rip-up). Counting two fifths gives 41.04 um (152 rows), and no
global route of the top has overflowed since. That outline was frozen at RTL
freeze.

The wire count that holds is the table's 965. ``flow/vrs_top/outline.tcl``
still sizes the spine for 949, a count made when the slice's events were
taken as 11 bits instead of 15 (design review, F7). We keep the script as it
is, because the frozen outline rests on it. At 965 it would ask for 41.95 um
of routing height and a spine of 156 rows, 1.08 um taller. On the 41.04 um
spine the 965 wires take 40.6% of the 2,379 counted tracks instead of 40%.
The routed top closed at that share in both revisions: the global routes of
base run I and final run 4 had no overflow, and their detailed routes ended
with no violation (run records "Closure of the base revision" and "Final top
in the frozen floorplan").

Fetch bus
---------

The fetch bus runs one way. The beat is registered at the west end and one
bus runs east past all eight slices, which tap it. Nothing of the bus returns
west. It covers 480 um in about 330 ps with repeaters (estimate, about
0.69 ps per um), well inside a cycle. The placed top measured about 540 ps to
the far slices 3 and 7, with a slew of 411 ps at their pins and 460 ps of
slack left, before timing repair.

Its repeaters are planned, not left to repair. With the kit's signal wire
estimate of 32.3 ohm and 0.173 fF per um, an unbuffered segment of length L
has an Elmore delay of about 2.8e-3 x L^2 ps (L in um). One slice column,
140 um, gives 55 ps and a slew near 150 ps at SS, so repeaters go at most
140 um apart, which puts one in front of every column of slices, on every
wire of the spine longer than that. Placement inserts them before the
general repair.

Pins
----

- Fetch and AHB-Lite pins are on the west edge of the die, primitive pins on
  the east edge.
- Clusters 0 and 1 are on the north edge and clusters 2 and 3 on the south
  edge. Each cluster's dispatch and completion pins sit at the mouth of the
  channel between partitions 0 and 1 or 2 and 3 of its row.
- A slice has 425 signal pins (284 fetch, 60 dispatch, 16 completion, 31
  primitive, 8 configuration, 15 events, and clock, reset, scan enable and
  eight scan pins). At every second M5 track (0.096 um) the 120 um edge has
  1,250 slots, so the pins take about a third of the edge.
- Pins are ordered along the edge by function. Fetch pins take the middle of
  the edge in front of the tag banks, dispatch pins the west end in front of
  the index queue and primitive pins the east end in front of the primitive
  queue. The clock pin is at the middle of the edge.
- Each cluster's dispatch output and skid registers (120 a cluster) are set
  in a block 30 um wide at the spine's edge where the cluster's channel meets
  it, before global placement, which places the rest around them. They are
  port registers, and ``disp_ready`` reaches their data input within the
  cycle. Left to the placer, cluster 3's stood 100 um west of its pins (the
  first placement of top run I).

M6 reservation
--------------

The top reserves the M6 tracks over the spine-facing third of every
partition. Inside a slice that band, 25 um deep, has an M6 routing blockage
and no M6 straps. Bank steering sits on that edge and must route on M2 to M5.

Inside a slice
--------------

- The six macros stand upright along the back edge, in mirrored pairs whose
  pin edges face a shared logic channel at least 14 um wide. The macro pins
  are on M4 along one long side.
- The four tag banks are in the middle over the lookup logic, the index queue
  at the west end and the primitive queue at the east end.
- The macros take 6 x 8.36 = 50.2 um of the 120 um back edge, and with three
  channels of 14 um the pairs take 92.2 um. A gap of less than 14 um beside a
  macro is blocked for placement.
- The macros are 33.6 um tall. With the 25 um band in front of them that is
  58.6 um of the 75 um height, so no macro lies under the reservation.

Power
=====

- Partitions use M1 and M2 rails, M5 straps, and M6 straps over the back two
  thirds only. Their power pins are on M6. The macros' power pins are M4
  stripes, reached by the M5 straps.
- The top uses M7 straps for the drops to the partitions and the spine, and an
  M8 and M9 mesh. Signal routing in the top stops at M7.
- The mesh is fed at bump positions on M9. In the first plan each rail has a
  bump every 40 um in both directions, and each bump is modelled as the points
  on the M9 straps under a 16 um pad.

IR drop
-------

Static IR drop is limited to 2% per rail with 1.5 mW added to each macro's own
power. The drops of the two levels add, so the limit is shared as 0.8% in a
slice and 1.2% in the top. At the typical 0.7 V at which the drop is analyzed
that is 14 mV per rail, 5.6 mV in the slice and 8.4 mV in the top. The top
carries the whole die current from the bumps to the partition pins, so it has
the larger share.

.. list-table:: Power estimate for IR planning
   :header-rows: 1
   :widths: 75 25

   * - Item
     - mW (estimate)
   * - Six macros at the 1.5 mW added for the analysis, per slice
     - 9.0
   * - Macro clock edges at the workload rates, per slice. About 3.2 gated
       accesses a cycle (one tag read, half a fill, half an index queue write
       and read, a third of a primitive queue write and read) at
       2 x 1.345 pJ and 800 MHz
     - 6.8
   * - Logic and clock tree, per slice
     - 5
   * - Slice
     - 21
   * - Die, eight slices and 10 mW for the top
     - 177

At 0.7 V the die draws about 250 mA per rail. The 40 um plan puts 12 x 4 = 48
bumps per rail on the 506 x 182 um die, with the two rails offset by 20 um, so
each bump carries about 5 mA.

Inside a slice the longest supply path is in the M6-free band, which is fed
over M5 alone from the M6 straps at its back edge, 25 um away from the pin
edge. The slice's IR run feeds the slice at its M6 pins, so this drop is part
of the slice's share. We give the band a third of that share, 1.9 mV:

- The band holds about 40% of the logic, about 2 mW or 2.9 mA (estimate).
- The kit's RC setting for M5 is 19.3 ohm per um at 0.024 um width, which is
  0.46 ohm per square.
- A strap fed at one end with its load spread along it drops
  I x R / 2, so each rail needs about
  2.9 mA x 0.46 x 25 / (2 x 1.9 mV) = 8.9 um of M5 width across the 120 um
  band, 7% of the M5 tracks per rail, which leaves most of M5 to bank
  steering.

That estimate takes the band's load as spread evenly. Free-running registers
are the densest load, since their clock pins switch every cycle, and the
drop of a strap grows with the load near its far end. In the final revision
global placement pulled the primitive queue's in-flight FIFO and held
counters (250 of their registers, none of which serves a port) into the
band's east end beside the primitive pins, where they and their clock
buffers drew about twice the current of the band's west half. The final
slice's flow therefore moves them out of the band before legalization
(``VRS_BAND_FREE_REGISTERS``).

The top's sign-off configuration gives each ``vrs_slice`` instance the power
of the slice's own sign-off run, in which the 1.5 mW per macro is already
included, so it is counted once.

The top's analysis draws a hardened block's current at the middle of each of
its pin shapes. A slice's supply pins are therefore short shapes, 1.6 um
long, cut from its M6 straps at every crossing of a top M7 strap: the top's
straps cross every slice at a 10.8 um pitch, VDD 4.1 to 5.1 um and VSS 2.0 to
2.9 um east of the slice's west edge (the slices stand 140.064 um apart), so
one shape at the middle of each range takes a strap in every column. Each
net has about 130 shapes a slice, and the slice's own analysis is fed from
the same shapes. With one long shape a strap row, 60% of a slice's current
went through two of its twelve M7 straps.

Sizes at the first synthesis
============================

The figures in this document rest on the estimates below. The measured values
come from the first synthesis of each level at full size (Yosys through the
flow, slow corner, LVT, RVT and SLVT libraries, before scan), and the slice
outline from the placed slice of the run recorded as "Slice placement, base
revision" in the run records.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - First synthesis
   * - Tag banks per slice
     - 4
     - 4 (chosen)
   * - Slice cells
     - 25,000
     - 29,542
   * - Slice flip-flops
     - not estimated
     - 4,713
   * - Slice standard-cell area
     - 3,700 um2
     - 3,875 um2, 4,219 um2 with scan flops
   * - Top cells, own logic
     - 14,000
     - 17,666
   * - Slice core at 50% on the routed database
     - 120 x 75 um
     - 132.19 x 82.62 um

We keep four tag banks. Two or three banks would shrink the pick multiplexers
of S2, but a beat could then ask one bank four times, which costs the second
triangle its latency (finding R7 of the design review), and the slice could
no longer absorb a beat every two cycles. The slice is 18% over its cell
estimate. Most of the excess is storage that the estimate left out: the input
buffer holds four 283-bit beats (1,137 flip-flops) and the window holds twelve
entries with their index, instance, slot and state (about 9,000 cells with
its push and pick multiplexers). The top is 26% over, mostly in the eight
dispatch FIFOs of eight 58-bit lanes each. Neither was cut to meet the
estimate. The slice core allows 10% growth from the scan netlist to the routed
database, which the first routed run will measure.

Verification plan
=================

The self-checking top-level testbench is written from the Interface
specification and checks every port against its rules. The slot-block
protocol and the S3 pipeline are model-checked in Murphi before their RTL is
written (``make model``, outside CI). Each counterexample a model finds becomes
a testbench case. Model sizes and what each model leaves out are recorded here
with their first results.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run or model
     - What it covers
   * - workload
     - Sustained traffic, all survivor bits set, streams in turn, 200-cycle
       shader round trip, setup returning credits promptly. Prints
       ``FIGURE lookups_per_kcycle`` and gives the activity for power and IR.
   * - latency
     - All-hit beats on an idle slice with setup credits held. Prints
       ``FIGURE hit_latency_cycles``.
   * - random
     - Random survivor bits, streams, cluster stalls, completion order and
       credit return against the reference model.
   * - draws
     - Back-to-back draws and instance changes on one stream that reuse
       indices, with draws of no survivor between them. Checks that no
       lookup hits a vertex of another draw or of another instance (each
       named slot must hold the index and instance of its vertex) and that
       no slot serves a triangle of a group, in the final revision a draw,
       that began after the slot was filled.
   * - sparse
     - Single-stream traffic spaced so that each beat bypasses the input
       buffer, for longer than the fetch credit count. Also head-of-line
       waiting on a slice without credits.
   * - culled
     - Culled tails, draws with no survivor, marker beats, partial triangles
       and null transfers. Counts one end of draw per channel per draw.
   * - instanced
     - Two instances of one index in one draw on every slice, meeting in the
       S2 merge, in each fill bypass register and in the macro, each vertex
       dispatched once. Instance-major lists, instances that take turns over
       different sets, and instance IDs across 0xFFFF to 0x0000 within a draw
       and again in the next draw, with the misses equal to the reference
       model's cache of the revision (744 final, 1,384 base). One stream of
       instanced cubes, at least 1,500 lanes per 1,000 cycles (1,638 in both
       revisions). Instance-major quads and cubes on every stream with waves
       that span instances, at least 6,000 lookups per 1,000 cycles (6,192 in
       both revisions). The fetch producer fails a beat that gives an
       instance ID to a second instance within a draw, which
       ``+repeat_instance`` shows.
   * - blocks
     - Slot-block corner cases: a triangle whose middle index hits the next
       block, hits on the reserved block, a pin in the cycle the block is
       chosen, a tiny ``WAVE_TIMEOUT``, generation wrap, stray and
       simultaneous completions.
   * - resets
     - Each reset alone in mid-traffic, both together, at the minimum length,
       from a random start state, in each cycle of a crossing transfer, and an
       access in the first cycle after each reset ends.
   * - ahb
     - Register reset values, the ID of the revision under test (2, or 1
       with ``+revision=1``), unmapped offsets, counter snapshots and their
       wait states, a write while the configuration crossing is busy, and a
       counter read while the core is in reset.
   * - slot-block protocol model
     - Allocate, fill, dispatch, complete, pin and release as messages, where
       a message that a state does not expect is an error. Checks that a slot
       named by a triangle is not reused, that it holds the vertex named, the
       order within a stream, and freedom from deadlock.
   * - S3 pipeline model
     - S2 and S3 cycle by cycle with the tag, valid, bypass and block tables
       and only the stalls and bypasses stated here. Checks epochs, the fill
       bypass, reservation, opening a block that was pinned, generation wrap
       and the absence of a loop from hit to allocation. An instances
       configuration (final revision) turns between two instances of a draw
       over two indices of one set, and checks that they neither merge nor
       hit each other.

The counts in parentheses in the instanced row were measured by the testbench
on the final revision and, with ``+revision=1``, on the base revision.

Beyond the testbench, ``signoff`` checks the RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout and IR drop. Our own scripts
cover the scan shift simulation, a four-state reset simulation, flat timing
across the hierarchy, utilization, channels, Vt mix and the floorplan rules.

Formal checks
-------------

A mutant that survives the testbench gets a better test, or a proof that it
cannot be seen at the ports. ``make formal`` runs the proofs in
``tests/formal`` with SymbiYosys, and each check also has a ``-bad`` goal that
must fail on a deliberately broken copy. Each check makes its mutated copy
itself, and stops if the mutated text is not found exactly once.

Fill bypass compare of the final tag bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 93 of the final top holds the tag compare of the newer bypass register
(``recent_tag == lookup_tag`` in ``vrs_tag_bank``) at 0. That matters only if
the S3 lookup carries the key of the miss that the bank filled one advancing
edge before. ``make fill-bypass`` proves on the final RTL, in five tasks
(smtbmc with z3, k-induction), that this never happens. Each task assumes only
what the tasks before it proved:

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Task
     - Proves
     - Time
   * - compactor
     - A push never offers more than eight lookups
     - 0 s
   * - steer_window
     - Window occupancy follows head and count, and marker entries are done
     - 43 s
   * - steer_epoch
     - Epochs never decrease from head to tail
     - 85 s
   * - steer
     - Each S3 lookup is its bank's issued entry in the head's epoch, a stall
       holds it, and an advancing edge never launches the key of the bank's
       previous lookup
     - 146 s
   * - miter
     - Under those rules the mutated bank gives the same ``hit``,
       ``hit_slot`` and tag macro writes as the bank as written
     - 13 s

Every other input is free after a reset in the first cycle, among them
``advance`` and the macro's read word, which both banks of the miter share.
``scan_en`` is 0. A pending entry with the same key in the same epoch is a
follower and is never picked, which is the rule the proof rests on. The goal
took 5 min 0 s on one thread. ``make fill-bypass-bad`` removes the follower
term from the pick and holds the older register's tag compare at 0, and both
tasks fail (traces at steps 9 and 7).

Dispatch fields of the wave batcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 96 holds the load enable of the wave batcher's ``disp_last`` register
at 1. ``make wave-dispatch`` runs ``vrs_wave_batcher`` beside a changed copy,
once with that change alone and once with all five dispatch fields loaded in
every cycle, on the RTL of both revisions (smtbmc with z3, k-induction). The
inputs are free, and both copies power up in one state except the dispatch
field registers. Every other register and every index queue word must stay
equal, ``funnel_free``, ``close_full``, ``close_request`` and ``disp_valid``
must match in every cycle, and after the first reset the fields must match
whenever ``disp_valid`` is 1. A Yosys selection then shows that
``vrs_slice`` reads none of the fields and drives them from
``u_wave_batcher`` alone, so the result holds at the slice's ports under the
rule that a field is defined only while its valid is 1. The kit's clock gate
is a pass-through stand-in, which is exact here because the index queue model
checks the same enables on ``ren_in`` and ``wen_in``. All four proofs pass
in 38 to 39 s each. ``make wave-dispatch-bad`` inverts the enable, and the
miter fails at step 6. It also adds ``disp_credit``, which the batcher
reads, to the slice's selection, which then fails.

Group break of the compactor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 99 of the final slice drops the accept enable of the compactor's
``group_break`` register alone, and ``last_instance`` keeps its enable. With
no beat offered, ``vrs_slice_input`` holds the last beat that it loaded, so
the mutant writes back the value that the register already holds. While a
beat waits behind a full window, it writes early the value of the accept.
After a core reset whose input register still holds a beat with survivors,
the mutant clears ``group_break``, and the first pushed beat may lose its
group start. That beat enters an empty window at its head, where the
assembler never reads the start bit, and no epoch steps. We therefore expect
no difference at the slice's ports.
A copy that also updates ``last_instance`` in every cycle does differ, and
the final bench's case of a group end in a busy slice catches it.

``make compactor-group`` proves this at the slice's ports. Its miter holds
``vrs_slice`` beside a copy whose compactor is mutant 99, on the RTL of both
revisions. It assumes that both copies start equal in reset, that
``scan_en`` is 0, and that the register file macros, whose stand-ins have
free read data, return equal data while their pins, asserted equal, match.
It asserts that every output matches in every cycle, that every register
other than ``group_break``, ``push_new_group`` and the window entries'
start bits is equal in every cycle, and the relation above for those three.
smtbmc with z3 proves it by induction of depth 1 in 170 s (base) and 225 s
(final), the two side by side on one thread each. The first form of the
miter stated the register equality only after the first cycle, and its
induction step ran for 28 minutes on z3 and 21 on abc pdr without an answer;
stated in every cycle (where the first cycle's assumption makes it hold),
the equalities reach the solver as plain facts. A copy with ``push_valid``
held at 1 fails at step 2 (``make compactor-group-bad``). The goal is part
of ``make formal``, and mutant 99 is proved equivalent.
