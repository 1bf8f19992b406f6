Heather-DSU integration notes
=============================

``dsu_top`` is one hardened block, placed once in each of the chip's 64 shader cores beside the
shader pipe, the texture unit and the L1. It contains its four slices, so the chip sees a
single block with one set of views. What the unit does at its ports is fixed in *Heather-DSU
interface*, and how it is built in *Heather-DSU specification*. These notes collect what the
neighbours and the chip's floorplan must provide, and what the hand-off holds.

The unit is **not signed off**. Every figure below names the run that made it. The layouts
are the fifth slice pass (RTL 13dcf5f, slice flow of 1bccbe1) and the fourth top pass (top
flow of 43eef16 on the fifth slice pass's views), each with its whole sign-off run, which
ends at SIGNOFF OPEN for both levels. The open items close these notes.

Views handed over
-----------------

``make handoff`` builds every view from the final databases and sign-off runs that
``make signoff`` leaves, and reads each one back in a fresh session. Nothing in it starts the
flow again. The files lie in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dsu_top/dsu_top.gds``
     - The routed unit, with the four slices merged in. The SRAMs are empty cells, since the kit ships no layout for them.
   * - ``dsu_slice/dsu_slice.gds``
     - The routed slice alone
   * - ``dsu_top/dsu_top.lef``, ``dsu_slice/dsu_slice.lef``
     - Abstracts with outline, signal and supply pins, and obstructions
   * - ``dsu_top/dsu_top_{slow,typical,fast}.lib``
     - Timing models of the unit, one session each, written on the slice's own models
   * - ``dsu_slice/dsu_slice_{slow,typical,fast}.lib``
     - Timing models of the slice, one session each
   * - ``dsu_top/dsu_top.v``, ``dsu_slice/dsu_slice.v``
     - Final netlists with scan. The top's places ``dsu_slice`` four times.
   * - ``dsu_top/dsu_top_{slow,typical,fast}.spef``, ``dsu_slice/...``
     - Parasitics of each level at each corner
   * - ``dsu_top/dsu_top_{func,shift,bist}.sdc``, ``dsu_slice/...``
     - Constraints of each mode, standing alone (see Constraints)
   * - ``dsu_top/dsu_top_clock_reference.txt``, ``dsu_slice/...``
     - Mean clock arrival and the reference register of each clock at each corner
   * - ``dsu_top/dsu_top_scan_chains.txt``, ``dsu_slice/dsu_slice_scan_chains.txt``
     - Scan chains with their ports, lengths and flops in shift order
   * - ``ir/dsu_top_bumps.csv``
     - Bump sites, with net, centre and pad size
   * - ``ir/*.png``, ``handoff_tables.rst``
     - IR drop maps, power and IR tables

The timing models are written at the functional period without the port drivers, whose
delay the model would count into every arc. The test inputs are left free there, so the
models also carry the scan and BIST arcs. ASAP7 has one set of extraction rules, so the SPEF
of each corner is the same extraction. The SRAM Liberty views are typical only and are
derated by 10%, so every timing figure that passes through an SRAM is an estimate.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Signal pins
     - Supply pins
     - Layers
   * - ``dsu_top``
     - 336.906 x 339.120 um
     - 756 on the upper edge (479 on M5, 277 on M7) and 745 on the lower edge (365 on M5, 380
       on M7), all between x = 129.5 and 207.4 um, where the spine meets the edges
     - VDD and VSS on M9, 39 straps of 1.6 um each over the whole height
     - signals M1 to M7, power mesh on M8 and M9, obstructions M1 to M9
   * - ``dsu_slice``
     - 128.448 x 166.320 um
     - 1,327 on the edge that faces the spine (665 on M4, 662 on M6)
     - VDD and VSS on M6 straps across the slice
     - M1 to M6

The upper edge faces the shader pipe and carries ``req_``, ``rsp_``, ``clk`` and ``rst_n``.
The lower edge faces L2 and the fabric and carries ``l2_``, ``ahb_``, ``hclk``, ``hrst_n`` and
the test pins. The unit routes signals on M1 to M7 over its whole outline, and M8 and M9
carry its power mesh, so the chip routes nothing across it. Inside the unit the slices stand
two on each side of an 80 um spine, slices 0 and 2 on the left in R0, and 1 and 3 on the
right mirrored about the y axis, with a 6.5 um channel between the upper and lower slice of
each side. The M9 supply straps reach 9 nm past the outline at the lower and upper edges
(-0.009 to 339.129 um in the abstract), so the GDS is 18 nm taller than the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function and BIST
     - Scan shift
     - Notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - Core clock of the shader core. Enters at the middle of the unit's upper edge.
   * - ``hclk``
     - 2 ns (500 MHz)
     - 10 ns
     - AHB fabric clock, asynchronous to ``clk``. Enters on the lower edge.

There are no generated or divided clocks, and the unit gates its own clocks behind
test-enabled ICGs. Both clocks must run while either reset is asserted, because every
flip-flop resets synchronously.

The chip balances the texture and L1 units to the unit's clock insertion, so that the port
budgets hold. The figures below are at the slow corner from ``make top-clock-check-final``
and ``make slice-clock-check-final`` on the fourth top pass and the fifth slice pass, and the
mean arrivals are those of each level's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - ``clk`` from the unit's pin to any flop
     - 577.3 ps
     - at most 600 ps
   * - ``clk`` from the unit's pin to the four slice clock pins
     - 243.5 to 251.9 ps
     -
   * - skew across the slices
     - 8.4 ps
     - at most 100 ps
   * - ``clk`` from a slice's pin to its flops
     - 266.3 to 325.4 ps
     - at most 350 ps
   * - skew within a slice
     - 59.1 ps
     - at most 80 ps
   * - top's own registers from the unit's pin
     - 459.5 to 544.6 ps, mean 496.7 ps
     -
   * - mean arrival of ``clk`` at the unit's registers, slow, typical and fast
     - 485.7, 382.8 and 323.8 ps
     -
   * - mean arrival of ``hclk`` at the unit's registers, slow, typical and fast
     - 198.4, 144.5 and 115.0 ps
     -
   * - mean arrival of ``clk`` at a slice's registers from the slice pin
     - 308.5, 234.0 and 192.4 ps
     -

A neighbour that launches into the unit or captures from it sees the unit's registers at
the mean arrival, so it balances its own tree to about 486 ps at the slow corner.

Resets and sequencing
---------------------

``rst_n`` may be asserted at any time, without regard to ``clk``. The unit synchronizes it
with two flip-flops and releases its own logic in order, so its release needs no alignment
either. ``hrst_n`` follows the AHB rule. It may be asserted at any time and must be released in
step with ``hclk``.

At power-up both resets are asserted together, with both clocks running, for at least 8 cycles
of each clock (16 ns at the functional clocks). The unit is ready for requests once
``req_ready`` is high and for L2 traffic once ``l2_link_up`` is high. Software then writes and
commits a descriptor for each surface it uses, because a core reset leaves every surface
disabled.

Each reset can also be asserted alone in operation. *Heather-DSU interface*, section *Resets of
one domain*, gives what each does. Two points matter to the chip:

- A core reset loses modified tiles that have not been written back. Software that needs the
  data in L2 issues a flush first and waits for its response.
- An AHB reset alone keeps the staging descriptor and any commit in progress, so the fabric can
  be reset without stopping the shader core.

Ports and budgets
-----------------

Every functional port of the unit is registered right at the unit's edge, except that
``rsp_ready`` also enables the return window's output clock gate through a few gates. The
budgets below
are the time allowed outside the unit, from the mean clock arrival at the unit's port
registers. The inside figure is the period less the outside budget and 30 ps of setup
uncertainty. The hold budget is zero at every port, so a neighbour's output may change no
earlier than the clock edge at the unit's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Clock
     - Outside the unit
     - Inside the unit
   * - shader pipe requests
     - ``req_``
     - ``clk``
     - 380 ps
     - 533 ps
   * - shader pipe responses
     - ``rsp_``
     - ``clk``
     - 380 ps
     - 533 ps
   * - L2
     - ``l2_``
     - ``clk``
     - 500 ps
     - 413 ps
   * - AHB-Lite
     - ``ahb_``
     - ``hclk``
     - 1.0 ns
     - 970 ps

The table below gives what was met, as the worst slack of each group's paths in mode
``func`` with the hand-off constraints, setup at the slow corner and hold at the fast corner.
The flat columns time both final netlists together with their parasitics, the model columns
the unit's own Liberty model (``make handoff``, part model-check). Every group meets its
budget flat except the shader pipe's inputs, whose worst path runs from ``rsp_ready`` to the
return window's output clock gate and misses setup by 47.7 ps (53.5 ps in sign-off, see
Constraints). The L2 inputs meet setup with 3.2 ps to spare.

.. include:: port_timing.rst

The test ports have no budget of the specification. They get half of their clock's period in
the at-speed modes, except ``scan_out``, which the chip ignores there and which keeps 100 ps
outside so that its paths stay within one core period. In ``shift`` every port has 380 ps
outside a 10 ns period. ``scan_in`` is held in ``func`` and ``bist``, so it has no path there.

Constraints
-----------

Each mode's SDC in the hand-off stands alone. The budgets count from the register nearest
the clock's mean arrival, measured on the final layout with all three corners loaded, and the
SDC names that register's clock pin as the reference of every port delay.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference pin
   * - ``dsu_top``
     - ``clk``
     - ``u_l2_arbiter.port_data\[465\]$_DFF_P_/CLK`` (485.4, 382.8 and 323.5 ps)
   * - ``dsu_top``
     - ``hclk``
     - ``staging_meta_base\[18\]$_DFF_P_/CLK`` (198.5, 144.5 and 114.9 ps)
   * - ``dsu_slice``
     - ``clk``
     - ``u_queue.entry\[1296\]$_DFF_P_/CLK`` (308.7, 233.9 and 192.5 ps)

Sign-off picks the reference at each corner alone, so its pin may differ from these by the
spread of the arrivals around the mean. ``make handoff`` reads each SDC back on its level's
netlist and parasitics in OpenROAD. In ``func`` and ``bist`` the slice gave the sign-off run's
slack to 0.6 ps (setup -88.7 ps at SS, hold 0.7 ps at FF). The top gave setup -47.7 ps at SS,
where sign-off reads -53.5 ps. Its worst path starts at ``rsp_ready``, whose input delay
counts from the reference register, and sign-off's register at SS alone
(``u_table.bound_width[30]``) is reached later than the hand-off's, which moves the slack by
the same amount.

In ``shift``, OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1, so registers behind clock gates go untimed there. The read-back of the slice's
``shift`` constraints reads 6.3 ps of hold at FF, where sign-off, which times those registers,
reads 0.7 ps. A tool that times the ``shift`` constraints must be checked for this.

A tool that times the unit by its Liberty model has no register pins. There each input
delay grows by the reference register's arrival at that corner, its late arrival for the
latest input and its early one for the earliest, and each output delay shrinks by it, early
for the latest output and late for the earliest. The clock reference files give both, and
``flow/handoff/port_timing.tcl`` does exactly that.

Liberty model against flat timing
---------------------------------

The unit's Liberty model does not match flat timing at its ports (table in Ports and
budgets). At the inputs the model is optimistic, by up to 39.5 ps of setup at the slow
corner (L2 inputs) and up to 22.0 ps of hold at the fast corner. At the outputs it is
pessimistic, by up to 18.3 ps of setup and 13.3 ps of hold. The model turns every path into
one arc against the unit's clock pin, and the early and late arrivals of the unit's own tree
(5% apart) seem to enter those arcs differently from flat timing, which times each register
against its own clock arrival. We have not traced it further. An integrator who times the
unit by its model must keep 40 ps of setup and 22 ps of hold in hand at the unit's inputs, or
time the unit flat from its netlists, parasitics and constraints. The slice's models were
written the same way, and the top's sign-off times the slices by them, so the same kind of
error may sit at the slice boundaries. Flat timing reads the paths across them directly
(+33.6 ps of setup at SS and -4.4 ps of hold at FF).

The project's own flat timing (``make flat-timing``) sources the constraints with the
sign-off helper in a flat session, where the mean arrival takes in the slices' registers
too. Its reference register is then a slice register reached at 569.4 ps at SS, about 50 ps
after the top's own, and its -98.9 ps at ``rsp_ready`` is -47.7 ps against the hand-off's
reference (-53.5 ps against sign-off's). Its other misses, bank 0's write data in every
slice (about -94 ps), do not depend on the reference.

Obligations of the neighbours
-----------------------------

Shader pipe
~~~~~~~~~~~

Requests and responses use valid and ready. ``req_ready`` and ``rsp_valid`` are register
outputs. The pipe must set the reserved request bits to zero. The throughput and latency of
*Heather-DSU interface*, section *Throughput and latency*, hold while the pipe keeps
``rsp_ready`` high.

L2
~~

The L2 port is credit-based and the unit never refuses a read beat. L2 must keep these rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Obligation of L2
   * - credits
     - Raise ``l2_req_credit`` for one cycle per credit, with at most 32 credits of this unit outstanding.
   * - link-up
     - Grant credits only while ``l2_link_up`` is high, counting from zero each time it rises.
   * - link-down
     - When ``l2_link_up`` falls, drop every read of this unit not yet answered and send no beat until it rises again.
   * - read data
     - Return each read as one beat with its tag. Reads may return in any order.
   * - order
     - Keep the order of requests to one address, so that a read after a write to the same address sees the write.
   * - byte enables
     - Write only the bytes whose ``l2_req_be`` bit is set. Metadata writes carry a single byte enable, and several slices write bytes of one beat.

``l2_link_up`` falls within three ``clk`` cycles of ``rst_n`` falling and rises once the unit
has left reset.

Other writers of a surface
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit keeps no coherence with other agents in L2. An agent that writes tiles of a surface
that the unit uses, such as a copy engine, must follow the rule of *Heather-DSU interface*,
section *Flush*. It writes a tile only after the unit's stores to that tile have been followed
by an answered flush, and the unit sees the new data only after the next flush.

AHB fabric
~~~~~~~~~~

The register block is an AHB-Lite slave with a 12-bit (4 KB) address window and 32-bit word
transfers only. OKAY transfers complete without wait states, and an error takes the usual
two-cycle ERROR response. The fabric must not start a transfer to the unit while ``hrst_n`` is
low.

Modes and test pins
-------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - ``bist``
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``test_mode``
     - 0
     - 1
     - 0
   * - ``bist_mode``
     - 0
     - 0
     - 1
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - held, ignored
     - chains
     - held, ignored
   * - ``bist_start``
     - 0
     - 0
     - rising edge starts
   * - ``bist_done``, ``bist_fail[4:0]``
     - ignored
     - ignored
     - result

``scan_out`` is driven by each chain's last flip-flop, and most of those have no reset, so
it is unknown after reset until the chains are shifted. The chip must ignore it outside
``shift``.

Scan chains
-----------

There are 21 chains with 57,601 scan flops in all. Each slice's four chains reach unit ports
unchanged, through buffers only, which ``scripts/unit_chains.py`` traces in the top's netlist
for the hand-off's chain list. Shift runs at 100 MHz on both clocks, so the longest chain
loads in 32.3 us. ASAP7's scan flip-flop has only an inverted output, so data is inverted at
every stage, and a chain of odd length returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Ports
     - Flops
     - Clock
     - Length
   * - ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]``, k = 0 to 3
     - slice k (``u_slice0`` to ``u_slice3``)
     - ``clk``
     - 2,780, 2,780, 2,780 and 2,781
   * - ``scan_in[19:16]`` to ``scan_out[19:16]``
     - the top's own
     - ``clk``
     - 3,228 each
   * - ``scan_in[20]`` to ``scan_out[20]``
     - the top's register block
     - ``hclk``
     - 205

No chain mixes ``clk`` and ``hclk``, and no chain ends on a synchronizer's first stage.
``make unit-scan-check`` shifts a random sequence through all 21 chains from the unit's ports
on both final netlists together (see *Netlist simulations* in ``runs/``).

Memory BIST
-----------

To run the memory test, hold ``bist_mode`` high, raise ``bist_start``, wait for ``bist_done``,
read ``bist_fail`` (bit k for slice k, bit 4 for the top), then lower ``bist_start``. The four
slice controllers and the top's run together, each a March C- over its own SRAMs. On the final
netlists the test took 5,129 cycles, about 4.8 us at 1.06 GHz (``make gate-bist``). The unit
accepts no request while ``bist_mode`` is high. The test overwrites every SRAM, so raise
``bist_mode`` only while the unit is idle and assert ``rst_n`` before functional use.

Power and IR drop
-----------------

Power comes from bumps on a 50 um array over the whole unit, VDD and VSS in turn. The unit
centres its array on its outline. Along each side there are ceil(length / 50) sites, and the
first lies (length - 50 x (sites - 1)) / 2 from the edge. For 336.906 x 339.120 um that is 7 x
7 sites, the first at (18.453, 19.560) um, with VDD where the column and row numbers add up to
an even number, so 25 bumps of VDD and 24 of VSS. Under every bump column three 1.6 um M9
straps of VDD run on the left of the pads' centre line and three of VSS on the right, so
each 16 um pad lands on three straps of its own net. The sign-off runs feed each bump at 15
points on those straps. The chip must place its bump array on these
sites (``ir/dsu_top_bumps.csv``).

The specification's IR-drop limit is 3% at 1.25 times power-virus power, measured from the
bumps. Static drop is linear in current, so the unit must read at most 2.4% at virus power,
shared as 0.4% inside a slice and 2.0% from the bumps to the slice pins and the top's cells.
The levels' drops add. The unit's figure adds each slice's own drop, from the slice's run fed
at its M6 pins, to the top's drop at that slice's supply pins. The top's solver joins a slice
to all its pin shapes through one node, so the top's drop at a slice is a single figure, and
its spread along that slice's pins is not in the sum. Any drop in the package and the bumps
themselves comes on top and belongs to the chip's budget.

Both levels' figures rest on SRAM power from Liberty views that are typical only, plus the
specification's access figure, so power and IR drop are estimates.

.. include:: handoff_tables.rst

The unit reads 1.863% on VDD and 2.059% on VSS at virus power, 2.329% and 2.574% at 1.25
times, within the specification's 3%. The slice's own VSS drop (0.526%) is over its 0.4%
share, and the top's margin covers it. The hot spots are these:

- In the slice, the worst points are clock tree buffers in the lower left, beside the
  metadata and stencil arrays (VSS at ``clkbuf_4_1__f_clk_regs``, 42.6 and 11.9 um, and VDD at
  ``clkbuf_4_2__f_clk_regs``, 35.2 and 36.5 um). The decompressor lanes and the tile buffer,
  under their local straps, stay under 1.7 mV.
- At the top, the slices draw most of the current, and the worst drop is at their pins. It
  is uneven between the sides: VSS drops 10.2 and 10.7 mV at slices 0 and 2 and 6.8 and
  7.1 mV at slices 1 and 3, while VDD drops 8.5 and 9.0 mV at slices 0 and 2 and 9.8 and
  10.3 mV at slices 1 and 3. Each bump's straps lie on one side of its centre, which may
  explain the mirrored pattern. We have not checked that. The spine's own cells peak at
  6.3 mV on VDD and 6.6 mV on VSS, at clock buffers just below the hier-Z SRAMs (y = 222 um).
- In the unit, the worst points are the slice hot spots above, in slice 3 for VDD and in
  slice 2 for VSS.

The maps are ``runs/dsu_slice_ir_vdd.png``, ``runs/dsu_top_ir_vdd.png`` and
``runs/unit_ir_vdd.png``, and the same for VSS, drawn by ``make handoff`` from the sign-off
runs named in the tables.

Open items
----------

These stand open on the layouts that the hand-off comes from. The first seven stand in
``signoff/pending`` with their figures, and the rest are weaknesses of the hand-off and of
the workload.

- Slice setup misses by 88.7 ps at the slow corner on 30 endpoints, from the partial-store
  merge's select registers to bank 0's write data, where the tree clocks bank 0 about 85 ps
  ahead of the launching register. The slice flow from f2fe9c7 removes that lead, which is
  measured to global routing only.
- 27 slice pins exceed the 320 ps slew limit at the slow corner (worst 333.6 ps).
- The slice's own VSS drop is 0.526% against its 0.4% share. The unit stays within 3% (see
  above).
- Three flops behind the decompressor's output clock gate see 85.58 ps of clock slew at the
  typical corner, where 60 ps is allowed.
- The top's routing leaves two M4 spacing markers at the hier-Z SRAMs' read data pins.
- The top misses setup at the slow corner by 53.5 ps on 6 endpoints, the worst the return
  window's output clock gate enable from ``rsp_ready``. 365 top pins miss the slew limit at the
  slow corner.
- Flat timing of both levels fails: -98.9 ps of setup at the slow corner and -4.4 ps of hold
  at the fast corner, across a slice boundary, in ``func`` and ``bist``. The setup figure is
  -47.7 ps at the ports against the hand-off's reference, and about -94 ps inside the
  slices (see Liberty model against flat timing).
- The unit's Liberty model is up to 39.5 ps optimistic at the inputs against flat timing.
- The power-virus run reaches about 27% of the L2 port and 0.16 responses a cycle, below the
  full rate that the specification describes, so the virus power and the IR figures may be
  low. The virus figures of the workload run stand in the power table once the run prints
  them.
- The top's drop at each slice is one figure for all its pins (see Power and IR drop).
- The timing models and constraints were read back and timed on the current layouts, but
  no chip-level run has used them.
