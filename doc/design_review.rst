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
