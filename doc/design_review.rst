=============
Design review
=============

Each row below is a concrete case, worked through the plan by reading and
arithmetic, in which the plan as it then stood fails. Rows R1 to R11 come from
a first reading of the plan against the requirements, rows S1 to S5 from
a second reading, and rows S6 to S8 from building and running the design,
where the RTL, the testbench or the first global route showed the fault. The
plan was changed for each row, and the Barito-VRS specification describes the design after those
changes. The last column names the testbench run, model or flow run that
covers the case, and whether it has run. The bench runs named here pass at the
commit that first landed the testbench and at every commit since.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two draws on one stream, both of instance 0, use index 7 with
       different vertex buffers. The second draw's index 7 finds the first
       draw's slot through the tag, through the fill bypass of the cycle
       before, or by a merge in the window. In the base revision a change of
       instance inside the window leaks in the same way.
     - high
     - An epoch for each draw, and in the base revision for each instance, on
       window entries, fills and bypass registers. S2 picks and merges only
       within the head entry's epoch. Valid bits and bypass registers clear as
       the first lookup of a new epoch enters S3.
     - draws run (passes), S3 pipeline model with two epochs (passes)
   * - R2
     - Four beats to slice 0, spaced apart, each bypass its empty input
       buffer and return no credit. The fifth finds no credit, and
       ``fetch_ready`` stays low for every stream.
     - high
     - A credit returns for each beat that leaves S0, buffered or bypassed.
     - sparse run (passes)
   * - R3
     - A draw whose last triangles are culled, or a tile with no survivor in
       a draw, has no triangle to carry ``prim_last``. Holding back the last
       triangle instead would break the latency limit.
     - high
     - A null transfer ends such a draw and takes a credit. Beats with no
       survivor but with ``fetch_first`` or ``fetch_last`` pass the compactor
       as markers.
     - culled run, which counts one end of draw per channel per draw
       (passes)
   * - R4
     - A core reset while waves are in flight lets a completion still held by
       a cluster mark a reallocated block complete. A fabric reset alone
       leaves the core with a timeout that depends on the number of writes
       before it.
     - high
     - ``rst_n`` also resets the clusters' and setup's interfaces, so both
       sides drop waves and credits together. On leaving either reset both
       sides of each crossing realign their toggles and the fabric sends every
       register again.
     - resets run (passes)
   * - R5
     - Instanced quads of four vertices. If a wave closes at each change of
       instance, a 32-lane block carries 4 lanes, the slice needs about 26 to
       36 of its 16 blocks, and the block delivers about 1.2 triangles a cycle
       instead of 2.7.
     - medium
     - A wave spans instances. Each index queue word and each dispatch beat
       carries its own instance. Waves close when full, on the timeout or at
       the end of a draw.
     - instanced run (passes, 6,192 lookups per kcycle with six of eight
       lanes used)
   * - R6
     - The open block is full and the next block in the ring, B0, is free and
       still holds a tag of triangle T. The middle index of T hits and pins
       B0, the last index of T misses and needs B0 as the new block. T never
       assembles and the slice stops.
     - high
     - The next block is chosen a cycle ahead from registered state and is
       reserved while the open block has fewer than four free lanes, so a hit
       on it is a miss. The window holds fewer than 16 results.
     - directed case in the blocks run (passes), slot-block protocol model
       (passes)
   * - R7
     - With two tag banks the all-hit beat (0,1,2),(4,5,6) puts four lookups
       in bank 0, and the second triangle takes 15 cycles.
     - medium
     - Four banks planned. A smaller count also folds the compactor into S0.
     - latency run at four banks (passes, 14 cycles worst)
   * - R8
     - A skid buffer at the west edge and a broadcast register at mid-spine
       send the fetch bus across the west half twice, about 1,320 wires
       across the worst cut against about 1,100 usable tracks.
     - high
     - One eastward fetch bus from a register at the west end, tapped by every
       slice. Dispatch at one lane a beat narrows the cut further, to the
       count in Barito-VRS specification, Spine.
     - global route of the top (run "Top placement, base revision"): the
       planned spine overflowed, a 28.08 um spine leaves 77
   * - R9
     - The macro Liberty charges 1.345 pJ on each edge of both clock pins.
       Free-running clocks draw 4.3 mW a macro before the 1.5 mW that the IR
       analysis adds, about 3.1 W per mm2 for the die and four times the
       current that the slice's IR share allows.
     - high
     - Each macro clock pin is gated by its enable. The IR limit is shared as
       0.8% in a slice and 1.2% in the top.
     - power and IR runs at both levels with the macro activity of the
       workload run (not yet run)
   * - R10
     - The open block has one free lane. Lookup 0 misses and lookup 1 hits
       the next block. If the hit pins, there is one miss and no new block.
       If it misses, there are two misses and the allocation that makes it a
       miss. Both are consistent, which is a combinational loop.
     - high
     - The next block and its reservation come from registered state, as in
       R6.
     - S3 pipeline model, which computes each cycle from registered state
       only (passes); equivalence and structure checks for loops (not yet
       run)
   * - R11
     - 8% more logic takes utilization from 50% to 54% only if the macros are
       left out of the ratio. With them in, the outline would be about 18%
       too large.
     - medium
     - Utilization is standard-cell area over the core area less the macros,
       on the routed database. Slice about 120 x 75 um, die about
       506 x 182 um.
     - floorplan check in CI on the placed slice (passes, 44.7% placed)
   * - S1
     - A block is pinned in the cycle in which it is chosen as the next
       block, and is then opened. The pinned slot's vertex is replaced under
       a triangle that still names it.
     - high
     - The next block is opened only if it is still free in the registered
       state of that cycle. Otherwise S3 stalls and a next block is chosen
       again.
     - blocks run (passes), S3 pipeline model (passes; without the fix it
       finds the fault)
   * - S2
     - The timeout closes a wave while misses of its block are still in the
       funnel. The wave is dispatched with lanes whose index queue words are
       not yet written.
     - high
     - The close record, with the block's lane count, enters the close FIFO
       after the block's last miss.
     - blocks run with a very small ``WAVE_TIMEOUT`` (passes), S3 pipeline
       model (passes; without the fix it finds the fault)
   * - S3
     - A block's 8-bit generation wraps after 256 openings, and an old tag of
       that block matches the current generation. It hits a reused slot that
       now holds another vertex.
     - high
     - An allocation that wraps a generation flushes every tag and the
       bypass registers, keeping only that cycle's fills.
     - generation run (passes), S3 pipeline model with 1-bit generations
       (passes; without the flush it finds the fault)
   * - S4
     - The top's IR analysis has no load for the eight slices, so it measures
       the top's drop without most of the die current.
     - high
     - The top's sign-off configuration gives ``vrs_slice`` its measured
       power, 1.5 mW per SRAM macro included, drawn at its M6 pins.
     - IR run of the top (not yet run)
   * - S5
     - No block is open, or a close is pending. A hit on the next block pins
       it while the misses of the same cycle open it.
     - high
     - The next block is also reserved while no block is open and while a
       close is pending.
     - S3 pipeline model with two banks (passes; without the rule it finds
       the fault)
   * - S6
     - Draws with no survivor pass as markers and advance a 2-bit epoch number
       without a lookup reaching S3. After three of them a fourth draw carries
       the first draw's epoch number, S3 sees no change of epoch and the
       fourth draw hits the first draw's tags.
     - high
     - The epoch number advances only past an epoch that held a lookup, and a
       push that would put a fifth live epoch into the window waits.
     - draws and culled runs (pass), S3 pipeline model (passes; with the
       epoch advanced at every group it finds the fault)
   * - S7
     - Four clusters send stray completions to one slice in every cycle. The
       slice carried one error event a cycle, so ERRORS lost counts.
     - low
     - The slice reports the number of error events of each cycle, and the top
       adds them.
     - ahb run, stray completion burst (passes)
   * - S8
     - The spine is sized on two thirds of its M4 and M6 tracks. Global
       routing of the placed top overflowed by 41,231 at that height.
     - high
     - The spine counts half of its tracks for through wires and is 28.08 um
       high. The die grows to 563.6 x 205.7 um.
     - global route of the top (77 overflow left, detailed routing not yet
       run)

The same readings recomputed these parts of the plan and found no fault: the
macro area, the partition height as an even number of rows, the slice pin
count against its edge, the die-edge pins, the tag word in both revisions, the
two-cycle fill bypass, the primitive queue depth against a 200-cycle round
trip, the fetch and setup credit loops, hold buffering of the macro inputs at
FF, the S3 loop in LVT cells and the Vt mix.

A later change of the architecture is read in the same way, and its cases are
added to this table.

Final revision
==============

The final revision adds the instance ID to the tag key (Barito-VRS
specification, Levels and revisions). Its plan and the Interface
specification were read in the same way before the change was written, and
rows F1 to F8 came out of that reading. F4 and F7 are in the base revision as
well. The bench runs named here ran on the final revision's sources, which
make builds from the base and the final revision's patch, and on the base RTL
with the same testbench (``+revision=1``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One draw on stream 0 has two instances of a mesh. Beats A
       (instance 0) and B (instance 1) carry the indices (8,9,10,10,9,11)
       and wait in the window together in one epoch. S2 merges B's index 8
       into A's lookup, and B's first triangle names the slot of (8,
       instance 0). The interface required that merge.
     - high
     - The S2 merge compares the instance with the index (48 bits), and so
       do the tag compare and both fill bypass registers. The interface
       gives the merge and hit rules for a vertex, and a row for two
       instances of one index.
     - instanced run, two instances of one index on every slice, meeting in
       the merge, in each bypass register and in the macro (passes on both
       revisions, and fails with the instance left out of the merge, of
       either bypass register or of the tag compare); instanced run of the
       final revision, pairs of instances one bit apart on every window
       entry for each of the 16 bits (passes, and fails with bit 6 of one
       merge compare forced low); S3 pipeline model, instances
       configuration (passes; without the instance in the merge or in the
       tag compare it finds the fault)
   * - F2
     - One draw numbers more than 65,536 instances. Instance 65,536
       carries ID 0 again and hits the tags that instance 0 left in a block
       that was not reopened since. Nothing flushes them, because the final
       revision flushes only at a draw start.
     - medium
     - The interface states that an ID names one instance within a draw,
       so a producer with more instances starts a new draw first. The
       testbench's fetch producer fails a beat that gives an ID to a second
       instance within a draw.
     - instanced run, IDs 0xFFFF and 0x0000 in one draw and again in the
       next (passes); the same case with ``+repeat_instance`` (the fetch
       check reports the reuse, as it must)
   * - F3
     - A vertex is an (index, instance) pair and the set comes from the
       index alone, so instances sent one after another share no vertex.
       Two instances of the list (0,1,2, 2,1,3, 2,3,4, 4,3,5) miss 12 times
       in both revisions, and the instanced run had no figure to hold the
       claimed reuse to.
     - medium
     - The plan and the interface say what the change gives: no flush at a
       change of instance, so instances that take turns over different sets
       keep their vertices. The instanced run checks its misses against the
       reference model's cache of each revision and holds its throughput to
       limits.
     - instanced run: 744 misses on the final revision and 1,384 on the
       base, each equal to the model; one stream of cubes at 1,638 lanes
       per 1,000 cycles on both (limit 1,500); all streams at 6,192 on both
       (limit 6,000)
   * - F4
     - Beat A (instance 0, ``fetch_first``) has survivors (10,11,12,13),
       beat B (instance 1) has none and is dropped, and beat C (instance 1,
       ``fetch_last``) has (13,14,15). The plan's S1 compares C with B, and
       the interface says that a dropped beat has no effect.
     - medium
     - No RTL change in either revision. The RTL loads the previous instance
       on every beat and holds a group start seen on a dropped beat, which
       gives the expected output here. The interface now says that a dropped
       beat's instance counts in the group rule, so for instances 0, 1
       (dropped) and 0 the third beat starts a group, and the reference model
       follows it.
     - ``test=culled``, both revisions: on every stream, instance 1 with
       seven indices, a dropped beat of instance 2, then instance 1 with five
       indices (two errors counted); the earlier model fails it
   * - F5
     - The plan counted three 2-input levels for the 31-bit tag compare,
       where 31 bits need five and 47 need six. Read as one tree, the final
       revision keeps 112 ps of margin, not 185 ps.
     - low
     - The key compare (tag and instance, 39 bits) is written apart from
       the generation compare, which waits for the 16-to-1 block select and
       arrives last, so both revisions keep about 185 ps. The instance side
       of every compare, and all of the bypass compare, start from
       registers. The plan's loop table is restated.
     - first ``--early`` sign-off run of the final revision, whose worst S3
       path must end in the generation select (not yet run)
   * - F6
     - The ID register read 0x5652_5301 on both revisions, so neither a
       driver nor the testbench could tell them apart.
     - low
     - ID bits [7:0] read 2 on the final revision. The testbench fails at
       power-up when the ID does not give the revision that it expects (2,
       or 1 with ``+revision=1``).
     - every bench run and the ahb run (pass on both revisions; the final
       testbench on the base RTL without ``+revision=1`` fails)
   * - F7
     - The slice's event outputs are 15 bits (4 + 3 + 1 + 1 + 1 + 5), but
       the plan counts 11 events in the slice's 421 pins and 11 bits a
       slice in the spine cut.
     - low
     - None here. The pins are the base revision's and stay frozen for the
       final. The plan's counts should read 425 pins and 965 wires across
       the cut, a change to the base revision's plan (open).
     - CI floorplan check of the pin count against the abstract (not
       checked in this review)
   * - F8
     - The plan lists the bypass registers as holding set, index and slot,
       and estimates 27,000 cells from the 25,000-cell estimate, where the
       base measured 29,542.
     - low
     - The plan lists the instance in the bypass registers (128 flip-flops a
       slice) and estimates about 31,900 cells, still about 54% utilization.
     - first synthesis of the final revision (not yet run)

The same reading found no fault in the tag word (tag 23, slot 9, generation 8
and instance 16 bits, 56 of 64), the two-cycle fill bypass, the epoch numbers
and the fifth-epoch wait, the generation wrap flush, the pin-or-miss decision,
the latency and throughput budgets, and the pins and outline.
