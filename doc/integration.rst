Heather-DSU integration notes
=============================

``dsu_top`` is one hardened block, placed once in each of the chip's 64 shader cores beside the
shader pipe, the texture unit and the L1. It contains its four slices, so the chip sees a
single block with one set of views. What the unit does at its ports is fixed in *Heather-DSU
interface*, and how it is built in *Heather-DSU specification*. These notes collect what the
neighbours and the chip's floorplan must provide, and what the hand-off holds.

The unit is **not released**. Every figure below names the run that made it. The layouts are
the tenth slice pass (RTL 87f4870, slice flow of 71be5a4 with the eco stage of 820e883), whose
timing views were written again by the slice flow of 0a47e87 at a clock-pin transition of
111 ps, and the tenth top pass with its hold swaps (top RTL ee21d8e, routed and repaired with
the top flow of b369e75, hold swaps and final stages with the top flow of 043f367). Each level's
whole sign-off run ends at SIGNOFF PASS, with 28 checks for the slice and 29 for the top, and
flat timing of the unit (``make flat-timing``) passes in every mode and corner. The hand-off
was built from these layouts by ``make handoff`` and ``make handoff-docs``. The open items
close these notes, and the first two of them keep the unit from release.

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

The slice's models are scalar, so each assumes one transition at the slice's clock pin. They
are written at 111 ps, the largest that the unit's wire gives one of the four slice pins
(``u_slice0``, the others 62 to 108 ps), so that hold into the slices and setup out of them are
timed with the slower slice tree. The unit's own models are written with an ideal edge at the
unit's ``clk`` pin.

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
     - 756 on the upper edge (381 on M5, 375 on M7) and 745 on the lower edge (433 on M5, 312
       on M7), all between x = 129.5 and 207.4 um, where the spine meets the edges
     - VDD and VSS on M9, 39 straps of 1.6 um each over the whole height, and small shapes
       where the M8 straps and one M6 rail of each net meet the left and right edges
     - signals M1 to M7, power mesh on M8 and M9, obstructions M1 to M9
   * - ``dsu_slice``
     - 128.448 x 166.320 um
     - 1,327 on the edge that faces the spine (665 on M4, 662 on M6)
     - VDD and VSS on M6, 31 straps of each across the slice
     - M1 to M6

The upper edge faces the shader pipe and carries ``req_``, ``rsp_``, ``clk`` and ``rst_n``.
The lower edge faces L2 and the fabric and carries ``l2_``, ``ahb_``, ``hclk``, ``hrst_n`` and
the test pins. The unit routes signals on M1 to M7 over its whole outline, and M8 and M9
carry its power mesh, so the chip routes nothing across it. The pin figures above are read
from the hand-off abstracts of these layouts. Inside the unit the slices stand
two on each side of an 80 um spine, slices 0 and 2 on the left in R0, and 1 and 3 on the
right mirrored about the y axis, with a 6.5 um channel between the upper and lower slice of
each side. The M9 supply straps reach 9 nm past the outline at the lower and upper edges
(-0.009 to 339.129 um in the abstract), so the GDS is 18 nm taller than the outline (336.906 x
339.138 um in the read-back of ``make handoff``).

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
budgets hold. The figures below are at the slow corner from ``make top-clock-check-final`` on
the tenth top pass with its hold swaps, and from ``make slice-clock-check-final`` on the tenth
slice pass. The top's check takes the slices' latency from their models, and the slice's check
has an ideal edge at the slice's pin. The mean arrivals are those of each level's sign-off run
on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - ``clk`` from the unit's pin to any flop
     - 562.3 ps
     - at most 600 ps
   * - ``clk`` from the unit's pin to the four slice clock pins
     - 225.2 to 232.7 ps
     -
   * - skew across the slices
     - 7.5 ps
     - at most 100 ps
   * - ``clk`` from a slice's pin to its flops
     - 258.3 to 306.3 ps, SRAMs included (263.9 to 329.6 ps in the slice's models)
     - at most 350 ps
   * - skew within a slice
     - 48.0 ps
     - at most 80 ps
   * - top's own registers from the unit's pin
     - 465.4 to 549.9 ps, mean 486.8 ps
     -
   * - mean arrival of ``clk`` at the top's own registers, slow, typical and fast
     - 475.8, 371.9 and 312.1 ps
     -
   * - mean arrival of ``hclk`` at the top's own registers, slow, typical and fast
     - 198.9, 145.1 and 115.8 ps
     -
   * - mean arrival of ``clk`` at a slice's registers from the slice pin
     - 299.5, 226.7 and 185.9 ps
     -

A neighbour that launches into the unit or captures from it sees the unit's port registers,
which are the top's own, at the mean arrival, so it balances its own tree to about 476 ps at
the slow corner.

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
budgets below are the time allowed outside the unit, from the mean clock arrival at the
unit's port registers. The inside figure is the period less the outside budget and 30 ps of
setup uncertainty. The hold budget is zero at every port, so a neighbour's output may change
no earlier than the clock edge at the unit's port registers.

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
the unit's own Liberty model (``make handoff``, part model-check, on the tenth top pass with
its hold swaps and the tenth slice pass). Every group meets its budget flat. The shader pipe's
inputs have the least setup in hand, 4.7 ps (0.2 ps in sign-off, see Constraints), on
sign-off's worst path from ``req_data[333]`` to the crossbar's ``skid_layer_stride[5]``. The
L2 inputs meet setup with 20.8 ps to spare.

.. include:: port_timing.rst

The test ports have no budget of the specification. They get half of their clock's period in
the at-speed modes, except ``scan_out[19:0]``, which the chip ignores there and which keeps
100 ps outside so that its paths stay within one core period. In ``shift`` both clocks run at
10 ns, the functional ports keep the budgets above, and every test port gets half the period
(5 ns) outside. ``scan_in`` is held in ``func`` and ``bist``, so it has no path there.

Constraints
-----------

Each mode's SDC in the hand-off stands alone. The budgets count from the register nearest
the clock's mean arrival, measured on the final layout with all three corners loaded, among
the registers that no clock gate feeds. The SDC names that register's clock pin as the
reference of every port delay. A gated reference would lose its clock in ``shift`` and
``bist`` in a timer that passes no edge through a gate whose test enable is held at 1, and
every port delay with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference pin
   * - ``dsu_top``
     - ``clk``
     - ``u_return.port_kind\[2\]$_DFF_P_/CLK`` (475.8, 372.5 and 312.7 ps)
   * - ``dsu_top``
     - ``hclk``
     - ``u_registers.running_seen$_DFF_P_/CLK`` (199.8, 148.0 and 119.5 ps)
   * - ``dsu_slice``
     - ``clk``
     - ``u_queue.head\[1\]$_SDFF_PN0_/CLK`` (298.8, 227.2 and 186.5 ps)

The arrivals in parentheses are those of the reference pin at the slow, typical and fast
corners, from the clock reference files of the hand-off. Sign-off picks the reference at each
corner alone and among all registers, so its pin may differ from these by the spread of the
arrivals around the mean. ``make handoff`` reads each SDC back on its level's netlist and parasitics in OpenROAD.
In ``func`` and ``bist`` the slice gives the sign-off run's slack at the slow and fast corners
(setup 10.2 ps at SS, hold 8.2 ps at FF) and every hold figure. At the typical corner it gives
107.9 ps of setup, where sign-off reads 108.4 ps, since the worst path there starts at a port
and sign-off takes another reference register. The top gives setup 4.7 ps at SS, where
sign-off reads 0.2 ps, and the same hold at every corner (5.1 ps at FF). Its worst path
starts at ``req_data[333]``, whose input delay counts from the reference register. Sign-off's
register at SS alone (``u_crossbar.skid_depth[258]``) is reached at 512.5 ps, 4.4 ps after the
late arrival of the hand-off's (508.1 ps), which moves the slack by about the same amount. At
the typical and fast corners the top's figures differ from sign-off's by 2.5 and 0.8 ps.

In ``shift``, OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1, so registers behind clock gates go untimed there. The read-back of the ``shift``
constraints reads 10.1 ps of hold at FF on the slice and 7.3 ps on the top, where sign-off,
which times those registers, reads 8.2 and 5.1 ps. Both of sign-off's worst paths end behind
a clock gate. A tool that times the ``shift`` constraints must be checked for this. The port
paths are timed, since the reference registers stand outside the gates: the top's worst
``shift`` setup reads 4407.9 ps at SS, against sign-off's 4412.3 ps at ``scan_out[3]``.

A tool that times the unit by its Liberty model has no register pins. There each input
delay grows by the reference register's arrival at that corner, its late arrival for the
latest input and its early one for the earliest, and each output delay shrinks by it, early
for the latest output and late for the earliest. The clock reference files give both, and
``flow/handoff/port_timing.tcl`` does exactly that.

Liberty model against flat timing
---------------------------------

The unit's Liberty model does not match flat timing at its ports (table in Ports and budgets).
The model check of ``make handoff`` on the tenth top pass with its hold swaps and the tenth
slice pass times each port group in mode ``func`` both ways at both corners. The table gives
the model's worst slack less the flat one in ps, so a positive figure is the model's optimism.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Setup at FF
   * - shader_in
     - +43.7
     - +21.7
     - +31.5
     - +29.3
   * - shader_out
     - -16.1
     - -11.6
     - -14.8
     - -10.9
   * - l2_in
     - +34.3
     - +20.6
     - +33.1
     - +23.3
   * - l2_out
     - -17.8
     - -9.2
     - -11.0
     - -12.4
   * - ahb_in
     - +16.9
     - +11.1
     - +23.9
     - +17.0
   * - ahb_out
     - +25.8
     - -1.9
     - -4.8
     - +10.0
   * - bist_in
     - +34.9
     - +20.3
     - +33.2
     - +20.9
   * - test_out
     - -17.8
     - -8.2
     - -10.6
     - -13.6

At every input the model is optimistic in both setup and hold, by up to 43.7 ps of setup at
the slow corner (shader pipe inputs) and up to 33.2 ps of hold at the slow corner
(``bist_start``, 33.1 ps at the L2 inputs). At the AHB outputs it is optimistic in setup, by
25.8 ps at the slow corner, and pessimistic in hold. At the other outputs it is pessimistic in
both, by up to 17.8 ps of setup and 14.8 ps of hold. The model turns every path into one arc
against the unit's clock pin, and the early and late arrivals of the unit's own tree (443.5
and 508.1 ps at SS at the reference register, under 5% OCV each way) seem to enter those arcs
differently from flat timing, which times each register against its own clock arrival. The
cause has not been traced. An integrator who times the unit by its model must keep 44 ps of
setup and 34 ps of hold in hand at the unit's inputs and 26 ps of setup at its AHB outputs, or
time the unit flat from its netlists, parasitics and constraints.

The slice's models are built the same way, and the top's sign-off times the slices by them,
so the same kind of error sits at the slice boundaries. A one-off comparison on the tenth top
pass before its hold swaps found the top's timing on those models up to 8.6 ps more
optimistic in hold than flat timing at the 215 slice input pins compared (run record *Flat
timing*, section *Tenth top pass with its hold swaps into the slices*). Its cause has not been
traced either.
Flat timing reads the paths across the boundaries directly (+52.7 ps of setup at SS and
+3.2 ps of hold at FF).

The project's own flat timing (``make flat-timing``, on the same layouts) sources the
constraints with the sign-off helper in a flat session. Its port budgets count from the top's
own registers (mean arrival 475.8 ps at SS, against 507.9 ps over the whole unit), and at SS it
takes sign-off's reference register, ``u_crossbar.skid_depth[258]``. Its 0.2 ps at
``req_data[333]`` is therefore sign-off's figure, and 4.7 ps against the hand-off's reference.
Its worst hold, 3.2 ps at FF from the crossbar's ``out_depth[150]`` into ``u_slice0``, runs
between registers and does not depend on the reference.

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
     - Raise ``l2_req_credit`` for one cycle per credit, with at most 32 credits of this unit granted and not yet used.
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
by an answered flush. The unit sees the new data from the next flush on. Until then a load of
the tile that is answered after the write returns undefined data, and a store to the tile
leaves it undefined.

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

There are 21 chains with 61,779 scan flops in all, as listed by ``make handoff`` on these
layouts. Each slice's four chains reach unit ports unchanged, through buffers only, which
``scripts/unit_chains.py`` traces in the top's netlist for the hand-off's chain list. Shift
runs at 100 MHz on both clocks, so the longest chain loads in 31.2 us. ASAP7's scan flip-flop
has only an inverted output, so data is inverted at every stage, and a chain of odd length
returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Ports
     - Flops
     - Clock
     - Length
   * - ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]``, k = 0 to 3
     - slice k (``u_slice0`` to ``u_slice3``)
     - ``clk``
     - 3,116, 3,117, 3,116 and 3,117
   * - ``scan_in[19:16]`` to ``scan_out[19:16]``
     - the top's own
     - ``clk``
     - 2,927 each
   * - ``scan_in[20]`` to ``scan_out[20]``
     - the top's register block
     - ``hclk``
     - 207

No chain mixes ``clk`` and ``hclk``, and no chain ends on a synchronizer's first stage.
``make unit-scan-check`` shifts a random sequence through all 21 chains from the unit's ports
on both final netlists together, and it passed on those of these layouts (``make
netlist-sims``, all 61,779 flops).

Memory BIST
-----------

To run the memory test, hold ``bist_mode`` high, raise ``bist_start``, wait for ``bist_done``,
read ``bist_fail`` (bit k for slice k, bit 4 for the top), then lower ``bist_start``. The four
slice controllers and the top's run together, each a March C- over its own SRAMs. The test
takes 5,129 cycles, about 4.8 us at 1.06 GHz, from the ``clk`` edge that first samples
``bist_start`` high to the edge after which ``bist_done`` is high (bench, test=bist, on the
RTL in the top's sign-off run and on the final netlists). ``req_ready`` is low from the second
``clk`` edge that samples ``bist_mode`` high. The test overwrites every SRAM, so raise
``bist_mode`` only while the unit is idle and assert ``rst_n`` before functional use.

Power and IR drop
-----------------

Power comes from bumps on a 50 um array over the whole unit, VDD and VSS in turn. The unit
centres its array on its outline. Along each side there are ceil(length / 50) sites, and the
first lies (length - 50 x (sites - 1)) / 2 from the edge. For 336.906 x 339.120 um that is 7 x
7 sites, the first at (18.453, 19.560) um, with VDD where the column and row numbers add up to
an even number, so 25 bumps of VDD and 24 of VSS. Under every bump column three 1.6 um M9
straps of VDD run on the left of the pads' centre line and three of VSS on the right, so
each 16 um pad lands on three straps of its own net. The top's sign-off run feeds each bump
at 15 points on those straps (375 points on VDD, 360 on VSS). The chip must place its bump
array on these sites (``ir/dsu_top_bumps.csv``).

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

The unit reads 2.046% on VDD and 2.111% on VSS at virus power, 2.557% and 2.639% at 1.25
times, within the specification's 3%. Each level is within its share. The slice reads 0.349%
on VDD and 0.338% on VSS against 0.4%, and the top 1.696% and 1.773% against 2.0%. The hot
spots below are read from the IR tables of the two sign-off runs:

- In the slice, VDD drops most, 2.45 mV, among buffers of the placement repair near the
  middle of the slice (``place5835`` and its neighbours, 68.4 and 70.5 um). VSS drops most,
  2.37 mV, at two clock tree leaf buffers in the lower left, right of the metadata array
  (``clkbuf_leaf_14_clk_regs`` and ``clkbuf_leaf_9_clk_regs``, 35.2 and 45.4 um). The
  decompressor lanes' cells stay under 1.6 mV and the tile buffer's logic under 0.9 mV. The
  stencil array's own supply pins read 2.1 mV on VDD and 2.0 mV on VSS.
- At the top, the slices draw most of the current, and the worst drop is at their pins. It
  is uneven between the sides. VSS drops 11.8 and 12.4 mV at slices 0 and 2 and 7.8 and
  8.2 mV at slices 1 and 3, while VDD drops 9.9 and 10.4 mV at slices 0 and 2 and 11.3 and
  11.9 mV at slices 1 and 3. Each bump's straps lie on one side of its centre, which may
  explain the mirrored pattern. This has not been checked. The spine's own cells peak at
  6.6 mV on VDD, at the clock trunk buffer ``clktrunk_branch2``, and 6.1 mV on VSS, at the
  clock tree buffers ``clkbuf_4_13__f_clk_regs`` and ``clkbuf_3_6_0_clk_regs``, both at
  y = 222 um just below the hier-Z SRAMs.
- In the unit, the worst points are the slice hot spots above, in slice 3 for VDD and in
  slice 2 for VSS.

The maps are ``runs/dsu_slice_ir_vdd.png``, ``runs/dsu_top_ir_vdd.png`` and
``runs/unit_ir_vdd.png``, and the same for VSS, drawn by ``make handoff`` from the sign-off
runs named in the tables and copied by ``make handoff-docs``.

Open items
----------

These stand open on the layouts that the hand-off comes from. Both levels' sign-off runs pass
every check, and flat timing passes in every mode and corner. The first two items keep the
unit from release, the second standing in ``signoff/pending`` with its figures. The rest are
weaknesses of the hand-off.

- The release run, ``make signoff`` from a clean checkout, has not been made on this RTL. The
  sign-off runs above were made on layouts built stage by stage in a build folder.
- The power-virus run reaches 29% of the L2 port, 19% of it write-backs, against 90% with
  write-backs in the majority (``virus_check``). Its expansion (93%) and responses (46%) meet
  the specification's figures. The virus power and the IR figures may therefore be low. A
  clear-value read takes an arbiter pick and each write-back stops its slice's miss sequencer,
  so no request mix reaches both (*Heather-DSU specification*, section *Power virus*).
- The unit's Liberty model is up to 43.7 ps optimistic in setup and 33.2 ps in hold at its
  inputs against flat timing, and 25.8 ps in setup at its AHB outputs (see Liberty model
  against flat timing).
- The slice's models take one clock-pin transition, 111 ps, for all four copies. Before the
  top's hold swaps, the top's timing on them read up to 8.6 ps more hold than flat timing at
  the slice input pins, for a reason not traced. The hold swaps keep 10 ps at the functional
  slice input pins in the top's timing, and flat timing (+3.2 ps at FF) is the check that this
  sufficed.
- The top's drop at each slice is one figure for all its pins (see Power and IR drop).
- The timing models and constraints were read back and timed on the current layouts, but
  no chip-level run has used them.
