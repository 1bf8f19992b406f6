Heather-DSU design review
=========================

Before any design work the architecture was reviewed by readers who had no part in it and
worked from the requirements and the architecture alone. Each finding below is a case they worked through to a
failure. Every fix is now part of *Heather-DSU specification* or *Heather-DSU interface*. The
last column names the testbench run, model or flow check that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A dirty tile T is evicted for a miss to U and a load of T follows at once. T matches no entry, so its re-fetch goes to L2 ahead of T's write beats and the load misses the last store.
     - serious
     - The victim keeps T's key in state write-back until its last beat is queued. A lookup of T waits, and a write-back entry is never a victim.
     - tile message model, ``test=evict`` (dirty tiles read again at once, reads returned in any order after 1 to 60 cycles)
   * - DR-02
     - The victim chosen a cycle ahead is stale. Two misses in a row take the same entry, or a hit on the held victim is followed by a miss that evicts it under a queued request.
     - serious
     - The previous cycle's entry update is forwarded into the compare and the victim choice. Two candidates are kept, and the second is used when the first was just touched.
     - slice pipeline model, ``test=evict`` (misses right after reset, a hit on a recent tile followed by a miss)
   * - DR-03
     - A flush is answered while its last write beats still wait for an L2 credit. A commit that follows sends those beats to the new base address.
     - serious
     - Each slice puts a flush marker behind its last write, a head leaves its queue only with a credit, and a slice's share counts only when its marker reaches issue.
     - ``test=flush`` with L2 credits withheld. Every run fails on an L2 write after a flush has been answered.
   * - DR-04
     - A range update for T is written in the cycle in which a new store to T clears the set, so a later query returns a range without the store. An error store also cleared valid bits.
     - serious
     - The invalidate wins. An update is cancelled by any store to its set until written, and dropped if it cannot be written at once. Only a store that passes the checks invalidates.
     - tile message model, ``test=range`` (a store swept over the arrival of its tile's update, error stores), error requests in ``test=random``
   * - DR-05
     - With every SRAM output registered, a partial store needs three cycles (read, register, write) instead of two.
     - serious
     - The tile buffer's read data feeds the merge and the output FIFO directly, a path of about 545 ps at the slow corner.
     - ``test=resident`` (partial stores one every second cycle), slow-corner timing of the path after placement, which reads 1,498 ps before timing repair (*Heather-DSU specification*, section *Planned and measured figures*)
   * - DR-06
     - An AHB reset alone flips the commit toggle, and the core copies reset descriptors into its table in mid-traffic. The first transfers after a synchronized ``hrst_n`` are lost.
     - serious
     - ``hrst_n`` is released with ``hclk`` and used directly. Each reset is seen in the other domain, and a core reset clears the table and sets a sticky status bit.
     - ``test=core_reset``, ``test=ahb_reset``
   * - DR-07
     - A core reset alone loses the credits that L2 holds for the unit, and stale beats arrive for tags reused after the reset.
     - serious
     - ``l2_link_up`` falls from the first reset cycle. L2 grants credits from zero at each rise and drops the unit's reads when it falls.
     - ``test=core_reset`` with reads outstanding and credits held
   * - DR-08
     - A surface slot is rebound after a flush, and a load hits the old image's tile, metadata and range.
     - serious
     - A flush invalidates every tracker and metadata entry. A commit drains, flushes, clears the hier-Z valid bits and then copies the descriptor.
     - ``test=commit``, which rebinds a surface with resident and dirty tiles and valid ranges
   * - DR-09
     - The metadata cache kept valid and dirty bits in its SRAM, so a netlist started from all ones writes back words no request dirtied.
     - serious
     - Valid and dirty bits are flip-flops cleared by reset.
     - sign-off gate simulation from all ones and from random starts
   * - DR-10
     - The SRAM column of 46.8 + 46.8 + 21.6 + 42.0 = 157.2 um was taller than the 132 um slice.
     - serious
     - The depth banks and the stencil array form a 115.2 um column, and the metadata macro stands beside its far end.
     - the flow's floorplan check on the first placed slice
   * - DR-11
     - 27,000 cells with about 7,000 flip-flops do not fit a 102 x 132 um slice at 54%.
     - serious
     - The outline is set from the first synthesis. The estimate is 110 x 143 um for the slice and 276 x 298 um for the unit.
     - utilization from the first synthesis, outline target at RTL freeze
   * - DR-12
     - With VDD and VSS alternating on the 50 um array, each rail's bumps are 70.7 um apart, and one feed point per bump reads near 2.7% at the top alone.
     - serious
     - Each bump feeds across its pad footprint on M9, wide M8 and M9 straps are centred on the bumps, and the budget is split 0.4% slice and 2.0% top.
     - early IR run on the placed top, sign-off IR runs

Three smaller points were taken in. The top keeps a single staging descriptor on ``hclk`` and
reads clear values through the arbiter, which saves registers. The clock trunk aims at 220 ps
to keep a margin under the 600 ps limit. A descriptor write during a commit gets an error
response. One point stands without a change. With two-entry L2 queues one slice alone gets half
the L2 port, which is enough, since two or more slices fill it.

Second review
-------------

The fixes above changed the tracker, the return path and the commit, and these changes were
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A tile that replaces a dirty victim cannot be found while the victim is written back. A second request to it allocates it again, and a store to one of the two copies is lost.
     - serious
     - Each entry keeps a pending key for the replacing tile, compared together with the current key. A match takes a reference and waits for the tile.
     - slice pipeline model, ``test=evict`` (a second store to the replacing tile while the dirty victim's ten beats go out, in all four slices), ``make prove`` (induction over the whole slice: the tracker never reports a write-back for an entry without a pending key that is free, in write-back or a dirty victim in the same cycle)
   * - R2-2
     - After a flush, hier-Z ranges stay valid although another agent has since changed the surface in L2.
     - serious
     - Every flush clears all hier-Z valid bits and cancels the range updates held in the top before it is answered.
     - tile message model, ``test=flush`` (eight rounds in which a tile holds a cached range, another agent rewrites it, and the flush that follows must not leave the old range)
   * - R2-3
     - An AHB reset during a commit clears the staging descriptor or slot while the core copies it, and a corrupt descriptor is loaded.
     - serious
     - The staging descriptor, the slot and the commit request are kept through an AHB reset alone.
     - ``test=ahb_reset`` (an AHB reset in the middle of a commit held up by L2, a staging write right after it refused with ERROR, the slot ending with the committed descriptor)
   * - R2-4
     - A core reset loses the parity of the commit toggles, so a commit stays busy forever or one starts that nobody asked for.
     - serious
     - The commit is a four-phase handshake on levels. A request still high after a core reset runs the commit again.
     - ``test=core_reset`` (a core reset while a commit drains after two and three earlier commits, and an idle core reset after four and seven, so both parities are covered), ``test=commit``
   * - R2-5
     - A slice's flush report reaches the return unit while the flush is still outside the reorder window, and the report is lost.
     - serious
     - The return unit counts each slice's flush reports outside the window, and the oldest flush completes when all four counts are non-zero.
     - ``test=flush`` (loads 0 to 23 held on L2 in three slices, flushes 24 and 25, and a variant with 12 dirty tiles a slice and slow credits, where a second flush's report arrives before the first completes). The crossbar holds a flush until it fits the window, so a report can no longer come before its own flush enters it; the counters still decide when flushes overlap.

Model checking
--------------

The Murphi models of *Heather-DSU specification*, section *Verification*, found one more case
after the reviews.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A store makes tile A dirty and a flush writes A back. The range update from that write-back is still in the slice's response stream when the flush is answered and clears hier-Z. Another agent rewrites A in L2, the next flush is accepted, the update reaches the top and is written, and a range query of A returns the old range.
     - serious
     - The write-backs of a flush send no range update. The top also drops every range update while a flush is in flight.
     - tile message model, whose trace is kept with the test cases; ``test=flush`` (eight rounds in four slices: a flush writes a dirty tile back with responses held, another agent rewrites it, a second flush, then range queries and loads). The case passes on a copy without the slice's fix too, because the top's drop while a flush is in flight already removes the range; it fails only with both fixes removed.
