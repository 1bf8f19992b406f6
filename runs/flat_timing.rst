Flat timing
===========

``make flat-timing`` times the fourth top pass with the four copies of the fifth slice pass
read as netlists with their own parasitics. It fails setup at the slow corner by 98.9 ps
(TNS -9,993 ps) in func and bist, and hold at the fast corner by 4.4 ps across the boundary of
u_slice1 and by 3.7 ps inside it. The slice's own sign-off reads -88.7 ps of setup (TNS
-578.1 ps on 30 endpoints) and +0.7 ps of hold, and the top's reads -53.5 ps (TNS -109.8 ps on
6 endpoints) with hold met. We compared the same endpoints in the flat run and in each
level's own timing to find out where the difference comes from.

Where the failing endpoints are
-------------------------------

The flat script now counts each failing endpoint once, by where its worst path starts and
ends (``make flat-timing`` with the reports described at the end, func mode):

.. list-table::
   :header-rows: 1

   * - Region
     - Setup, slow corner
     - Hold, fast corner
   * - top only
     - 305 endpoints, -7,494.8 ps
     - 0
   * - inside u_slice0
     - 32, -655.5 ps
     - 10, -15.6 ps
   * - inside u_slice1
     - 32, -676.4 ps
     - 11, -22.4 ps
   * - inside u_slice2
     - 28, -585.5 ps
     - 2, -0.8 ps
   * - inside u_slice3
     - 27, -580.0 ps
     - 2, -0.6 ps
   * - across u_slice1
     - 0
     - 47, -89.1 ps
   * - across u_slice0, u_slice2, u_slice3
     - 0
     - 0

Bist gives the same figures as func. No setup path across a slice boundary fails (the worst
reads +33.6 ps, into u_slice2), so the setup TNS does not come from the clock at the slice
pins. Three quarters of it is in the top only, where all but one of the 305 endpoints are fed
from input ports (l2_rsp_data 221, l2_rsp_valid 44, req_data 32). The rest is four copies of
the slice's own misses, 185 ps more than four times the slice's own TNS.

Setup at the top's input ports
------------------------------

The top's port budgets count from the register nearest the mean clock arrival (the
specification's Port budgets). The top's sign-off times the slices by their Liberty view and
so takes the mean over the top's own registers. The flat session sees the 44,484 flip-flops
of the four copies as well, and their clock arrives later than the top's:

.. code-block:: text

   flip-flop clock arrival top clk: mean 485.7 ps over 12912
   flip-flop clock arrival u_slice0 clk: mean 546.6 ps over 11121
   flip-flop clock arrival u_slice1 clk: mean 552.1 ps over 11121
   flip-flop clock arrival u_slice2 clk: mean 536.0 ps over 11121
   flip-flop clock arrival u_slice3 clk: mean 534.6 ps over 11121
   port budget reference clk: 529.6 ps

The reference register moves from u_table.bound_width[30] to a flop in u_slice2, and every
input budget at the slow corner starts 45.4 ps later. The worst path is the same as in the
top's sign-off (rsp_ready into the return window's output clock gate), 45.4 ps worse. The
top's sign-off (ns):

.. code-block:: text

   0.0175    0.0022    0.5240 ^ u_table.bound_width[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             0.3800    0.9040 v input external delay
                      -0.0535   slack (VIOLATED)

The flat run (ps):

.. code-block:: text

   17.7    1.5  569.4 ^ u_slice2/u_fill.g_slot[2].stored[99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          380.0  949.4 v input external delay
                 -98.9   slack (VIOLATED)

We read the flat design again with a copy of the top's constraints in which both references
name the pins that the top's sign-off chose, and nothing else changed. The top-only region
then reads 6 endpoints, -109.9 ps, worst -53.5 ps, which is the top's sign-off exactly, and
the whole flat run reads -93.8 ps with a TNS of -2,607.9 ps. Hold does not change.

Setup and hold inside a slice
-----------------------------

The slice's worst setup paths write bank 0 and bank 1 of the tile buffer. The fifth pass's tree
clocks the SRAMs ahead of the registers, so bank 0's clock pin is reached 84.8 ps before the
launching select register in the slice alone. Every copy keeps the data delay within
0.1 ps, and only the clock differs:

.. list-table:: take_read_depth[4] to bank 0 wd_in[158], slow corner (ps)
   :header-rows: 1

   * - Timed as
     - Launch clock
     - Capture clock
     - Pessimism removed
     - SRAM lead
     - Data
     - Slack
   * - slice alone
     - 345.1
     - 260.3
     - 0
     - 84.8
     - 866.9
     - -88.7
   * - u_slice0
     - 598.9
     - 482.9
     - 26.9
     - 89.1
     - 866.9
     - -92.9
   * - u_slice1
     - 604.8
     - 488.0
     - 26.9
     - 89.9
     - 866.9
     - -93.8
   * - u_slice2
     - 587.6
     - 473.0
     - 28.7
     - 85.9
     - 866.8
     - -89.7
   * - u_slice3
     - 586.0
     - 471.7
     - 28.7
     - 85.6
     - 866.9
     - -89.4

The hold miss inside is the same endpoint as the slice's own worst, u_response.fifo[996] from
push_tag[4], with a data delay of 55.5 ps in every copy. The capture clock leads the launch
clock, after pessimism removal, by 39.9 ps in the slice alone and by 43.5, 44.1, 41.1 and
40.9 ps in u_slice0 to u_slice3, which turns +0.7 ps into -3.0, -3.7, -0.5 and -0.4 ps.

Both paths run between the slice's two clock branches. Its clock pin drives two buffers,
delaybuf_10_clk for the registers and clkbuf_0_clk for the clock gates and SRAMs. In the slice
alone the pin is driven by the SDC's BUFx4 at the pin itself. In the flat design the trunk's
branch buffer drives 1.2 to 1.4 kOhm of top wire to two slices (21.4 fF on the net to u_slice0
and u_slice1, 14.7 fF to u_slice2 and u_slice3), then the slice's own stubs of 0.4 kOhm to
delaybuf_10_clk and 1.5 kOhm to clkbuf_0_clk, so the edge arrives slow:

.. code-block:: text

   clock at u_slice1: clktrunk_branch2/Y early 194.8 late 221.7 slew 31.4 ps
   clock at u_slice1: u_slice1/delaybuf_10_clk/A early 234.6 late 268.2 slew 143.7 ps
   clock at u_slice1: u_slice1/clkbuf_0_clk/A early 239.7 late 274.2 slew 159.7 ps
   clock at u_slice2: clktrunk_branch1/Y early 206.9 late 235.6 slew 39.9 ps
   clock at u_slice2: u_slice2/delaybuf_10_clk/A early 227.5 late 260.0 slew 83.5 ps

The slice alone sees 57 and 65 ps of slew there at the slow corner, and 32 and 45 ps at the
fast corner, where the flat run reads 129 to 160 ps in u_slice0 and u_slice1 and 74 to 98 ps in
u_slice2 and u_slice3. The branch buffer's output is the last pin that the two branches share,
so pessimism removal stops there. The 36 to 53 ps of wire behind it in u_slice0 and u_slice1 is
taken early on one branch and late on the other, and the first two buffers are slowed by the
edge. In u_slice1 this first stage adds 4.3 ps between the branches at the fast corner (3.9 ps
of it in the wire), nearly all of the hold shift, and 4.8 ps at the slow corner, out of the 5.1 ps
setup shift. The net to u_slice2 and u_slice3 carries less capacitance, and they lose about
1 ps.

Over the endpoints inside the copies that read under 20 ps of setup or 10 ps of hold in the
flat run, setup moves by up to -5.1 ps and hold by up to -7.2 ps against the slice's own
sign-off (u_slice1, head_depth[171] from +17.1 to +9.9 ps). Some paths that run the other way
between the branches gain up to 8 ps.

Hold across the boundary
------------------------

All 47 failing hold endpoints across a boundary are u_slice1's input registers, fed by the
crossbar's output registers. The worst, u_crossbar.out_depth[56] to u_queue.entry[856], reads
three ways at the fast corner:

.. list-table:: out_depth[56] to u_slice1 u_queue.entry[856], fast corner (ps)
   :header-rows: 1

   * - Timed as
     - Data at the slice pin
     - Slice clock
     - Slack
   * - slice alone, input 20 ps after its mean register
     - 198.0
     - 211.1 at entry[856]
     - +30.9
   * - top sign-off, slice by its Liberty view
     - 353.5
     - 195.5 at the pin, hold 135.1 from the view
     - +15.5
   * - flat
     - 353.5
     - 407.7 at entry[856]
     - -4.4

The slice's constraints put the data at its pin 13.1 ps before the capturing clock. In the
flat design it comes 54.2 ps before, 41.1 ps earlier. The top's registers that launch it are
clocked ahead of the slice's flops, by 48.9 to 66.4 ps on average at the slow corner and
37.9 to 53.8 ps at the fast corner, where the slice's minimum input delay assumes a top
register clocked at the slice's own mean (the specification's Clock tree balances them to
it). The slice's Liberty view does not show this either. Its hold constraints are scalar
values, and with the 128.8 ps edge that reaches u_slice1's pin the clock needs 212.2 ps from
the pin to entry[856], so the flat path asks for 155.2 ps after the pin's clock where the
view gives 135.1 ps. Over the 534 input endpoints of the copies that read under 10 ps in the
flat run, hold is 9.6 to 39.4 ps below the slice's own figure for the same endpoint.

What each level needs
---------------------

.. list-table::
   :header-rows: 1

   * - Level and check
     - Own sign-off
     - Flat
     - Needed for flat timing to pass
   * - slice, setup inside (slow)
     - -88.7 ps, 30 endpoints
     - -93.8 ps, 119 endpoints
     - its own 88.7 ps, then 5.1 ps of setup slack at the slow corner in its own sign-off
   * - slice, hold inside (fast)
     - +0.7 ps
     - -3.7 ps, 25 endpoints
     - 4.4 ps of hold slack at the fast corner in its own sign-off for today's failing
       endpoints, 7.2 ps to cover every shift seen
   * - slice and top, hold across (fast)
     - slice +30.9 ps, top +15.5 ps at out_depth[56]
     - -4.4 ps, 47 endpoints
     - 4.4 ps more delay on u_slice1's inputs today; constraints that match the flat clocks
       need a slice minimum input delay near -21 ps instead of +20 ps
   * - top, setup (slow)
     - -53.5 ps, 6 endpoints
     - -98.9 ps, 305 endpoints
     - nothing beyond its own 53.5 ps when the budgets count from the top's registers, or
       45.4 ps more on every input port path when they count from all of the unit's
   * - setup across
     - met
     - +33.6 ps
     - nothing

The shifts inside the slices and across their boundaries share one cause. The slices' clock
arrives behind a long top wire with a slow edge, which neither the slice's sign-off (a BUFx4
at its pin) nor its Liberty view (scalar constraints) sees. The top's registers then run
ahead of the slices' flops by more than the 34.0 ps that the top's clock check reads with
the slices' latency taken from their view. The top's setup misses have another cause, the
reference of its port budgets.

Weaknesses and what was not checked
-----------------------------------

- The flat run's port budgets count from a register of the whole unit, while the top's
  sign-off counts from the top's own. Which one the budgets mean is not settled in the
  specification, and the flat figure of -98.9 ps rests on the first. The script was left as
  it is, and it now reports both means. The flat run has counted from the top's own
  registers since 57c8c41 (see Clock gates in shift and the budgets' reference).
- Shift is timed on a quarter of the flip-flops. With the kit's sequential Liberty, whose
  clock gate arcs keep their ``when`` conditions, the shift sessions leave 44,088 of the
  57,601 flip-flops without a clock arrival and time only the rest, so shift's PASS is not a
  pass. The slice alone read the same way leaves 8,807 of its 11,125 registers unclocked in
  shift, and none with the sign-off's copy of that Liberty, which drops those conditions. The
  func and bist sessions clock every flip-flop. The script reports the count but does not yet
  fail on it. Since 57c8c41 it fails on it and reads sign-off's form of that Liberty.
- No copy is read without parasitics. Every loaded net is annotated, and all four copies read
  the slice's one SPEF, which fits because they are one layout (u_slice1 and u_slice3 are
  mirrored). Each session reads one Liberty corner and the kit's one RC set, as sign-off does.
  The slice alone read the same way in OpenSTA reproduces its sign-off (-88.7 ps, TNS
  -578.1 ps, hold +0.7 ps), so the reading adds nothing.
- The per-path comparisons were made in func only. The slice-alone and top-alone sessions
  and the copy of the top's constraints were scratch runs outside the repository.
- The slice flow from f2fe9c7 (no SRAM lead) was not timed flat, since it has not been
  routed.

How the figures were made
-------------------------

The region counts, the clock lines and the per-copy paths come from ``make flat-timing`` on
the fifth slice pass and the fourth top pass (summary unchanged from the earlier run,
runs/excerpts/flat_timing.txt). The slice alone and the top alone with the slice's Liberty
view were read in OpenSTA with the same netlists, parasitics, constraints and SRAM derates as
their sign-off, in scratch sessions that reported the same endpoints. The slice-alone figure
for every endpoint comes from the slice's whole sign-off run (fifth pass).

Reporting added to the script
-----------------------------

scripts/flat_timing.tcl only reported hold inside each copy, so a copy's own setup miss was
visible only in the whole-design list. It now also reports the worst setup endpoints and paths
inside each copy, the failing endpoints by region for setup and hold (checked against the
session's TNS), the clock's arrival and slew at each copy's pin net, the mean flip-flop clock
arrival of each level, and the port budget reference. The summary table is unchanged. A
session takes about 10 minutes instead of 6.

Clock gates in shift and the budgets' reference
-----------------------------------------------

Two faults of the flat run itself were taken out in 57c8c41, and the same final levels were
timed again.

The kit's sequential Liberty gives each clock gate three arcs from CLK to GCLK. One falling
arc is conditional on ``(ENA) + (!ENA * SE)``, one on ``(!ENA * !SE)``, and an unconditional
arc carries both edges. In shift, ``scan_en`` and ``test_mode`` are held at 1, so the first
condition is true, and OpenSTA then drops the unconditional arc, which is the only one that
passes a rising edge. Every flip-flop behind a clock gate lost its clock (44,088 of 57,601),
and the session timed the rest and passed. Sign-off's closing notes for ASAP7 describe this
trap (`signoff help closing`), and sign-off times those registers. It does so by reading a
copy of each sequential Liberty, kept in its output folder (build/signoff/NAME/liberty), in
which exactly that first condition is removed, once in each of the ten clock gate cells.
Every other condition stays, among them the second arc's, the internal power's and the
minimum pulse width's.

``make flat-timing`` now writes that copy for each flavour at its corners with
scripts/clock_gate_liberty.py, under the run's folder (``liberty/``, or ``FLAT_LIBERTY_DIR``).
Each copy opens with a comment saying that it is generated and from which file. The script
stops unless every clock gate loses exactly one condition, which it does on its own output
and on a Liberty file without clock gates. We compared the copies with all nine of
sign-off's (SS, TT and FF, three flavours), and they are the same line for line apart from
the header and blank lines. The flat script now fails when any flip-flop has no clock arrival,
or when it finds no flip-flop, and the summary gives the count. An empty ``FLAT_LIBERTY_DIR``
reads the kit's own files, and the shift sessions then fail:

.. code-block:: text

   sequential Liberty: the kit's
   flip-flops without a clock arrival: 44088 of 57601
   FAIL: 44088 of 57601 flip-flops without a clock arrival

With the generated copies every mode reads ``flip-flops without a clock arrival: 0 of 57601``.

The top's port budgets count from the register nearest the mean clock arrival, which the
constraints find with ``at_mean_arrival``. The unit's ports are registered in the top (the
integration notes, Ports and budgets), and the top's sign-off reads the slices as Liberty
views, so it takes the mean over the top's own registers. In the flat session the same search
also saw the 44,484 flip-flops of the four copies, whose clock arrives later, and every budget
of ``clk`` moved 45.4 ps later at the slow corner. None of the slices' registers sits at a
port of the unit, so they should not move its budgets. The flat script now gives the constraints'
reference search only the top's own registers, leaving out the SRAMs, as the top's sign-off
does with its macros. It does so in the session alone, so the constraints and what the top's
sign-off times are unchanged. The run picks the same reference pins as the top's sign-off at
both corners:

.. code-block:: text

   slow: port budget reference clk: u_table.bound_width[30]$_DFF_P_/CLK
   slow: port budget reference hclk: staging_meta_base[10]$_DFF_P_/CLK
   slow: port budget reference clk: mean 485.7 ps over the top's registers,
         529.6 ps over the unit's
   fast: port budget reference clk: u_l2_arbiter.l2_req_be[23]$_SDFF_PN1_/CLK
   fast: port budget reference hclk: staging_clear_depth[3]$_DFF_P_/CLK
   fast: port budget reference clk: mean 323.8 ps over the top's registers,
         358.7 ps over the unit's

The top-only region now reads 6 failing setup endpoints and -109.9 ps, against -109.8 ps on
6 endpoints in the top's sign-off. The report does not list the top-only endpoints one by one,
so their worst slack was not compared.

.. list-table:: make flat-timing before and after 57c8c41 (ps)
   :header-rows: 1

   * - Corner, mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Unclocked before
     - Unclocked after
     - Verdict after
   * - slow, func
     - -98.9 (TNS -9,993.0)
     - -93.8 (TNS -2,607.9)
     - +15.4
     - +15.4
     - 0
     - 0
     - FAIL
   * - slow, shift
     - +4,608.4
     - +4,331.7
     - +26.9
     - +15.4
     - 44,088
     - 0
     - PASS
   * - slow, bist
     - -98.9 (TNS -9,993.0)
     - -93.8 (TNS -2,607.9)
     - +15.4
     - +15.4
     - 0
     - 0
     - FAIL
   * - fast, func
     - +94.1
     - +130.7
     - -4.4 (TNS -129.0)
     - -4.4 (TNS -129.0)
     - 0
     - 0
     - FAIL
   * - fast, shift
     - +4,738.4
     - +4,577.7
     - +0.5
     - -4.4 (TNS -129.0)
     - 44,088
     - 0
     - FAIL
   * - fast, bist
     - +94.1
     - +130.7
     - -4.4 (TNS -129.0)
     - -4.4 (TNS -129.0)
     - 0
     - 0
     - FAIL

The setup that is left in func and bist is the top's own 6 endpoints and the copies' own
misses (-93.8 ps inside u_slice1, see Setup and hold inside a slice). Hold at the fast corner
is unchanged in func and bist. Shift at the fast corner, which passed before, now shows the
same 72 failing hold endpoints as func (47 across u_slice1's boundary and 25 inside the
copies), because every flip-flop is now clocked. The kit's scan flip-flop keeps an
unconditional hold check on D beside the two under ``!SE``, so shift checks D as func does.

Not checked: the first of the two commits (8380ede, Liberty and the clocking check without
the reference change) was not run alone, only with 57c8c41 on top. The "before" column comes
from the earlier run with the kit's Liberty and the whole unit's mean
(runs/excerpts/flat_timing.txt), and the "unclocked before" count at the fast corner from
this script with the kit's Liberty. Sessions ran one at a time with two threads, about 8
minutes each, since the machine's memory was short for two at once.

Fifth top pass on the sixth slice pass
--------------------------------------

``make flat-timing`` on fb438f2's scripts, with the top's fifth pass and four copies of the
slice's sixth pass (sign-off's clock gate Liberty, budgets from the top's registers):

.. code-block:: text

   corner mode   setup_wns  setup_tns  hold_wns  hold_tns  setup_across  hold_across  hold_inside
   slow   func       -81.1     -701.2      14.9       0.0          46.8         37.1         22.8
   slow   shift     4365.1        0.0      14.9       0.0        4365.1         37.1         22.8  PASS
   fast   func       104.7        0.0      -4.8     -16.6         441.3         -4.8         -4.1
   fast   shift     4598.3        0.0      -4.8     -16.6        4598.3         -4.8         -4.1
   (bist reads as func)

   fast func, by copy: hold across -4.8, 4.8, 11.6, 2.7 ps; hold inside -4.1, -3.9, -2.0, -0.7 ps
   slow func, by copy: setup inside -52.2 ps in each, as the slice alone

Setup fails on the top's own clock gate enables (-81.1 ps, as its sign-off) and inside each
copy on the slice's own -52.2 ps, which the flat run now reads without extra loss. Hold TNS
fell from -129.0 to -16.6 ps. The worst hold across a boundary is still at u_slice0's inputs
(-4.8 ps), and hold inside the copies reads -4.1 to -0.7 ps, against -0.8 ps for the slice
alone: the routed slice's ECO did not reach its 8 ps target (see Slice routing, sixth pass).

Sixth top pass on the seventh slice pass
----------------------------------------

``make flat-timing`` with the top's sixth pass and four copies of the slice's seventh pass
(scripts as of fb438f2):

.. code-block:: text

   corner mode   setup_wns  setup_tns  hold_wns  hold_tns  setup_across  hold_across  hold_inside
   slow   func       -90.1     -560.0      21.2       0.0         111.2         26.9         29.4
   slow   bist       -90.1     -560.0      21.2       0.0         111.2         26.9         29.4
   slow   shift     4392.3        0.0      21.2       0.0        4392.3         26.9         29.4  PASS
   fast   func       160.6        0.0      -3.8     -17.9         450.3         -1.6          0.3
   fast   bist       160.6        0.0      -3.8     -17.9         450.3         -1.6          0.3
   fast   shift     4608.0        0.0      -3.8     -17.9        4608.0         -1.6          0.3
   every flip-flop clocked in every session

Setup fails on the top's own return window path (-90.1 ps, as its sign-off; see Top
routing, sixth pass), and the copies add their own -35.0 ps. Hold at the fast corner fails
on the top's own -3.8 ps (the L2 arbiter's port_data to queue_data, as its sign-off), and
across a slice boundary on -1.6 ps at u_slice0's inputs (-4.8 ps on the previous passes).
Inside the copies hold now reads +0.3 ps, against -4.1 ps before: the routed slice ends at
+3.9 ps, and flat timing reads it about 3.6 ps worse inside the unit. The first four
sessions (slow func, shift and bist, fast func) read the top's final netlist and parasitics
before the top's final stage was run again to restore its supply connections (Top routing,
sixth pass), and the last two (fast shift and bist) read the new files; fast func and fast
bist read the same figures.

Repaired sixth top pass on the seventh slice pass
-------------------------------------------------

make flat-timing on the final netlists and parasitics of the repaired sixth top pass (Top
routing) and the seventh slice pass:

.. code-block:: text

   corner mode    setup_wns  setup_tns  hold_wns  setup_across  hold_across  hold_inside  verdict
   slow   func       -35.0     -218.8      20.2         117.6         26.5         29.4   FAIL
   slow   shift     4391.9        0.0      20.2        4391.9         26.5         29.4   PASS
   slow   bist       -35.0     -218.8      20.2         117.6         26.5         29.4   FAIL
   fast   func       162.2        0.0       0.3         445.3          3.0          0.3   PASS
   fast   shift     4610.1        0.0       0.3        4610.1          3.0          0.3   PASS
   fast   bist       162.2        0.0       0.3         445.3          3.0          0.3   PASS

Setup fails only inside the slices (-35.0 ps, the slices' own paths, as the slice's sign-off
reads). The top's own setup miss at sign-off (-24.0 ps into two clock gate enables from
req_valid) does not show here, as the flat run counts the port budgets from the top's own
registers. Hold passes in every mode and corner: +0.3 ps inside the copies and +3.0 ps
across the slice boundaries at FF, where the unrepaired pass read -3.8 ps at the top's own L2
arbiter.

Sixth top pass with the slice pin-edge keep-outs, seventh slice pass with its clock fix
---------------------------------------------------------------------------------------

make flat-timing on the final netlists and parasitics of the top after its clock slew and
edge fix stages (Top routing, slice pin-edge keep-outs and clock slew) and of the slice after
its clock fix (Slice routing, clock fix), top and slice flows of 515cdc2:

.. code-block:: text

   corner mode    setup_wns  setup_tns  hold_wns  setup_across  hold_across  hold_inside  verdict
   slow   func       -35.0     -208.4      11.5         117.7         26.5         29.4   FAIL
   slow   shift     4390.2        0.0      11.5        4390.2         26.5         29.4   PASS
   slow   bist       -35.0     -208.4      11.5         117.7         26.5         29.4   FAIL
   fast   func       164.8        0.0       2.9         445.4          2.9          4.0   PASS
   fast   shift     4608.6        0.0       2.9        4608.6          2.9          4.0   PASS
   fast   bist       164.8        0.0       2.9         445.4          2.9          4.0   PASS

Setup fails on the same paths as the levels' own sign-off runs: inside the slices at -35.0 ps
(bank 1's wd_in[228] in each copy) and -9.1 ps (lane 3's plane registers), and at the top's
two skid gate enables from req_valid, -21.0 and -9.9 ps. No path across a slice boundary
fails. Hold passes in every mode and corner. Inside the copies it now reads +4.0 ps at FF (was +0.3 ps): the slice alone reads
+7.6 ps, so flat timing reads it 3.6 ps worse, as before. Across the boundaries it reads
+2.9 ps (was +3.0 ps). Every flip-flop is clocked in shift.

Tenth top pass on the tenth slice pass
--------------------------------------

make flat-timing on the final netlists and parasitics of the tenth top pass, routed and
repaired with the top flow of b369e75 (Top routing, tenth top pass, routed and repaired), and
of the tenth slice pass after its second eco stage (Slice routing, tenth pass):

.. code-block:: text

   corner mode    setup_wns  setup_tns  hold_wns  hold_tns  setup_across  hold_across  hold_inside  verdict
   slow   func         0.2        0.0      16.0       0.0          52.7         35.3         16.0   PASS
   slow   shift     4411.7        0.0      16.0       0.0        4411.7         35.3         16.0   PASS
   slow   bist         0.2        0.0      16.0       0.0          52.7         35.3         16.0   PASS
   fast   func       170.8        0.0      -0.3      -0.5         449.6         -0.3          5.8   FAIL
   fast   shift     4610.0        0.0      -0.3      -0.5        4610.0         -0.3          5.8   FAIL
   fast   bist       170.8        0.0      -0.3      -0.5         449.6         -0.3          5.8   FAIL

Setup passes in every mode and corner. The worst path is the top's own, from ``req_data[333]``
to the crossbar's ``skid_layer_stride[5]`` (+0.2 ps; the top's final stage read +1.9 ps on it).
Inside the copies the slices' own paths pass.

Hold fails at FF by 0.3 ps on 2 endpoints across slice 0's boundary:

.. code-block:: text

   u_crossbar.out_depth[23]  clocked at 292.4 ps through the crossbar's payload gate clone
   -> u_crossbar._24346_ (INVx4, R) -> slice 0 req_depth[23] -> two hold buffers and the
   input buffer inside the slice -> u_queue.entry[1623] and entry[2423], clocked at 384.0 ps
   through the queue's entry gate; arrival 395.8 ps against 396.1 ps required

The top's flow reads hold of at least +5.1 ps at FF on every path, through the slice's
Liberty view, and its repair keeps no margin for the difference that flat timing shows. The
inverter is already of the slowest flavour, so the top's hold swaps could not have slowed it.
Inside the copies hold reads +5.8 ps at FF, where the slice alone reads +8.2 ps.

Tenth top pass with its hold swaps into the slices
--------------------------------------------------

The top's own timing of the tenth pass read 18.6 ps of hold at FF on the path that flat
timing failed by 0.3 ps (``out_depth[23]`` into slice 0's ``req_depth[23]``). Read side by
side, the two reports differ in the slice's clock:

.. code-block:: text

   fast corner, ps                               top on the view    flat
   clock at u_slice0/clk (top's wire included)        177.3         177.3
   transition at that pin                             106.0         106.0
   slice clock pin to u_queue.entry[1623]/CLK         -             206.7
   view: min_clock_tree_path                          152.5         -
   hold constraint at req_depth[23] from clk          137.8         -

The view was written with an ideal edge at the clock pin, and its arcs are scalar, so it
cannot follow the transition that the top's wire gives. A slice session on the same
database, with the clock pin's transition set to 106 ps, put the clock at that register at
206.9 ps, as flat timing has it, and a fast view written so moved every clock arc by 11.4 to
13.1 ps. The slow view moved by 21.6 to 23.3 ps. The top's wire gives u_slice0 and u_slice1
106 to 111 ps and u_slice2 and u_slice3 62 to 69 ps, so the slice's views now take 111 ps
(flow/slice/view_clock.tcl, 0a47e87).

With those views the top's timing of the unchanged layout read +7.5 ps on ``req_depth[23]``,
and -3.0 ps at the scan_in pins of slices 2 and 3, whose real transition is smaller than the
views assume. A flat session at FF in func then reported the worst hold path through each of
the 215 slice input pins that the top read under 25 ps. That session was a one-off copy of
the flat script with a loop over the pins added, not a make target. Against the top's timing
on the new views:

.. code-block:: text

   top minus flat, ps        u_slice0   u_slice1   u_slice2   u_slice3
   pins with a hold path         79         84         20         26
   largest (top reads more)     8.1        8.6        5.6        0.3

The other six pins (u_slice0's clock pin, and scan_in pins of slices 2 and 3, which the
functional mode holds at 0) have no hold path in func. Thirteen pins read 6 ps or more above
flat timing, twelve at u_slice0 and one at u_slice1, and none more than 8.6 ps. That remaining difference was not traced to its cause. The top's new
hold swap stage (Top routing, hold swaps into the slices) aims at 10 ps on the top's timing
at every slice input pin.

make flat-timing on the final netlist and parasitics of the tenth top pass after that stage
(top flow of 043f367), with the tenth slice pass:

.. code-block:: text

   corner mode    setup_wns  setup_tns  hold_wns  hold_tns  setup_across  hold_across  hold_inside  verdict
   slow   func         0.2        0.0      16.0       0.0          52.7         35.3         16.0   PASS
   slow   shift     4411.7        0.0      16.0       0.0        4411.7         35.3         16.0   PASS
   slow   bist         0.2        0.0      16.0       0.0          52.7         35.3         16.0   PASS
   fast   func       170.8        0.0       3.2       0.0         449.6          3.2          5.8   PASS
   fast   shift     4610.0        0.0       3.2       0.0        4610.0          3.2          5.8   PASS
   fast   bist       170.8        0.0       3.2       0.0         449.6          3.2          5.8   PASS

Flat timing passes in every mode and corner. Hold across the boundaries at FF reads +3.2 ps
at u_slice0 (``out_depth[150]`` into ``req_depth[150]`` and queue entry 550; the top read
11.0 ps there, and it took no swap), +8.6 ps at u_slice1, +7.5 ps at u_slice2 and +14.7 ps at
u_slice3. ``req_depth[23]``, whose crossbar register took the slower flavour, no longer
shows among the ten worst endpoints. Setup and hold inside the copies are as before, since
neither the slice nor its parasitics changed.
