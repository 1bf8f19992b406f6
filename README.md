# Heather-DSU

Heather-DSU is the depth-stencil storage access unit of a GPU shader core. It serves shader
storage-image loads and stores to a compressed depth-stencil surface (D32F depth, 8-bit
stencil, 8x8-pixel tiles), one 8-pixel tile row per cycle, and returns responses in request
order. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `dsu_top`, around four
copies of one hardened slice, `dsu_slice`, with 18 SRAMs in all.

![Routed unit, tenth top pass on the tenth slice pass (slice RTL 87f4870, top RTL ee21d8e; top flow of b369e75): the four slice copies with their cells in grey and their SRAMs outlined, the spine's cells coloured by module, and the two hier-Z SRAMs at its upper end](runs/unit_routed.png)

**Both levels reach SIGNOFF PASS** in their whole sign-off runs on the current RTL, and flat
timing of the unit passes in every mode and corner. The unit is not released: the release run
from a clean checkout has not been made, and the power-virus run misses its L2 port figures
(listed in `signoff/pending`).

Both levels are routed to GDS on the current RTL. The slice's tenth pass (RTL 87f4870) was
laid out by the slice flow of 71be5a4 with the eco stage of 820e883, on the outline frozen
with the RTL. The top's tenth pass (top RTL ee21d8e) was placed on that slice's views with the
top flow of 570b378. It was then routed and repaired on the slice's final views with the top
flow of b369e75. Last, the slice's views were written again at the transition that the top
gives the slice's clock pin (0a47e87), and the top's hold swap stage, which swaps cell
flavours on hold paths into the slices without changing a wire, ran with the abstract, final
and GDS stages (top flow of 043f367). Each level's whole sign-off run was made on these
layouts (runs/excerpts/slice_signoff_pass10_bench.txt, runs/excerpts/top_signoff_pass10_swaps.txt).

The release run that the hand-off calls for (`make signoff` from a clean checkout) has not
been made on this RTL (see Release 1.0). The figures below therefore come from the passes
named in each row, each built stage by stage in a build folder of its own.

- Slice, whole sign-off: **SIGNOFF PASS**, 28 checks, with the current bench. Setup
  +10.2 ps at the slow corner, hold +8.2 ps at FF, IR VDD 0.349% and VSS 0.338%, slew
  312.7 ps worst (at FF), clock slew 30.3 ps, the die goal, mutants and coverage (Slice
  routing, whole sign-off of the tenth pass on the current bench).
- Top, whole sign-off: **SIGNOFF PASS**, 29 checks. Setup +0.2 ps at the slow corner
  (`req_data[333]` into the crossbar's `skid_layer_stride[5]`), hold +5.1 ps at FF, IR VDD
  1.70% and VSS 1.77% against 2%, power 202.5 mW on the workload of c59da9c, slew 293.8 ps
  worst, clock slew 33.3 ps, routing, DRC and LVS, the levels check on the slice's run, mutants
  29 of 30 and 20 of 20 (Top routing, hold swaps into the slices).
- Flat timing of the unit, with the four slices read as netlists (`make flat-timing`): PASS
  in every mode and corner, setup +0.2 ps at SS, hold +3.2 ps at FF across slice 0's boundary
  (Flat timing, tenth top pass with its hold swaps into the slices).
- Own checks on the final layouts:
  - clocks: slice 306.3 ps insertion with 48.0 ps skew; top 562.3 ps insertion with 7.5 ps of
    skew across the slices;
  - scan shift through each level's chains;
  - SLVT share: slice 6.6%, top 5.1%.

The hand-off (`make handoff`: views, stand-alone SDC, IR maps and power tables) was built on
these layouts, and every view, constraint file and GDS read back in a fresh session (READBACK
PASS at both levels). doc/handoff_tables.rst, doc/port_timing.rst, runs/handoff_tables.md and
the IR maps in runs/ come from that run (`make handoff-docs`). On the final netlists, `make
netlist-sims` passes: memory BIST in 5,129 cycles, the broken-bank BIST failing as it must, the
bench (12 of 12), the shift through the unit's 21 chains (61,779 flops) and the four-state
reset check.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load latency, resident tile | at most 11 cycles | 9 cycles | bench, test=resident |
| Resident loads and full-row stores | one per cycle per slice | 100% | bench, test=resident |
| Partial-mask stores | one every second cycle | met (the run fails on a slower rate) | bench, test=resident |
| Slice cells | about 27,000 (estimate) | 48,850 synthesized at LANES = 4 (13dcf5f); 54,637 (87f4870) | Sizing of the slice, Slice placement |
| Top cells of its own | about 16,000 (estimate) | 39,775 synthesized (ee21d8e); 50,930 placed and routed, repair and clock cells included (tenth top pass) | Top placement, Top routing |
| Slice placed WNS, slow corner, after setup repair | no worse than -47 ps (5% of 943 ps) | -4.1 ps (13dcf5f) | Slice routing |
| Top placed WNS, slow corner, own logic | no worse than -47 ps | +17.5 ps after setup repair (second top pass; -30.7 ps in the first) | Top routing, second pass |
| Slice routed timing, every mode and corner | setup and hold slack at least 0 | setup +10.2 ps at SS, hold +8.2 ps at FF, met in every mode and corner (sign-off, tenth pass, RTL 87f4870) | Slice routing, tenth pass |
| Top routed timing, every mode and corner | setup and hold slack at least 0 | setup +0.2 ps at SS, hold +5.1 ps at FF, met in every mode and corner (sign-off, tenth top pass with its hold swaps, through the slice's Liberty view); flat timing with the slices as netlists: setup +0.2 ps at SS, hold +3.2 ps at FF, met in every mode and corner | Top routing, hold swaps into the slices; Flat timing |
| Slice clock insertion / skew | at most 350 ps / 80 ps | 306.3 / 48.0 ps (`make slice-clock-check-final`, tenth pass); clock slew 30.3 ps at TT against 60 ps (sign-off) | Slice routing, tenth pass |
| Top clock insertion / skew across slices | at most 600 ps / 100 ps | 562.3 / 7.5 ps (`make top-clock-check-final`, tenth top pass with its hold swaps, slice latency from the views of 0a47e87) | Top routing, hold swaps into the slices |
| Slice static IR drop | at most 0.4% at virus power | VDD 0.349%, VSS 0.338% (sign-off, tenth pass, power virus of 87f4870) | Slice routing, tenth pass |
| Slice power at the virus workload |  | 42.3 mW (sign-off, tenth pass; SRAMs from Liberty only, an estimate) | Slice routing, tenth pass |
| Unit power at the virus workload | | 202.5 mW (sign-off, tenth top pass, workload of c59da9c; SRAMs from Liberty only, an estimate) | Top routing, tenth top pass, routed and repaired |
| L2 port with missing loads | one slice up to half the port, two or more fill it | one slice 49.4%, two 98.5%, four 99.4%; write-backs 18.6%, 36.9% and 70.3% (ee21d8e; 24.9% and 49.7% with loads before) | bench, test=resident; runs/register_and_l2_rate.rst |
| Power virus | four slices expanding back to back, return path and L2 write-backs at full rate (at least 90% expansion and L2 port, write-backs the majority, responses within 10% of 50%) | expansion 93% (lowest slice), responses 46%, L2 port 29% with 19% write-backs (c59da9c; the bench fails the run below 92% and 46%) | bench, test=workload; specification, Power virus |
| SLVT share | at most 32% a level | final netlists: slice 6.6% (tenth pass), top 5.1% (tenth top pass) of all cells, fill and taps included | `make vt-share-final` (`scripts/vt_share.py`) |
| Static IR drop, top share | at most 2.0% at virus power | VDD 1.70%, VSS 1.77% (sign-off, tenth top pass, workload of c59da9c) | Top routing, tenth top pass, routed and repaired |
| Static IR drop of the unit, both levels added | at most 3% at 1.25 times virus power | VDD 2.557%, VSS 2.639% (2.046% and 2.111% at virus power; tenth passes, the top's with its hold swaps) | `make handoff`, runs/handoff_tables.md, unit IR maps runs/unit_ir_vdd.png and unit_ir_vss.png |
| Slice outline | 1.3:1 at 54% starting utilization | 128.448 x 166.320 um, 1.295:1, 54.2% at RTL freeze; kept since, where the RTL of 87f4870 starts at 57.4% (tenth slice pass) | Slice placement; Slice routing, tenth pass |
| Unit outline, channels | channels at most 12 um | 336.906 x 339.120 um, channel 6.5 um, spine 80 um | Top routing |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 of 30 and 17 of 20, top 29 of 30 and 20 of 20 (survivor 11, argued below); of the slice's 4 survivors, 3 are proven by `make prove` and the write-back engine's flush flag shows at no unit port but is not proven (runs/mutant_draws.rst) | slice: sign-off, tenth pass (bench of 043f367); top: sign-off, tenth top pass with its hold swaps (bench of 043f367) |
| Coverage | 90% of lines and branches | slice 99.6% / 99.3%, top 99.7% / 99.4% | `make ci` on b1a5be5 |
| Memory BIST on the final netlists | every SRAM tested by its controller | pass in 5,129 cycles, all five controllers; with broken depth banks test=bist_run fails with bist_fail 01111 (every slice), as it must (tenth passes) | `make gate-bist`, `make gate-bist-fault`, runs/netlist_simulations.rst |
| Bench, scan shift and reset check on the final netlists | | bench 12 of 12, all 21 unit chains (61,779 flops), every control output known after reset (`scan_out` left out); tenth passes | `make gate-bench unit-scan-check xcheck-netlist` |

Figures come from the runs recorded in `runs/`, whose table names the stage and reports
behind each.

- Slice rows (timing, clock, IR, power, SLVT): its tenth pass (RTL 87f4870, slice flow of
  71be5a4 with the eco stage of 820e883). Its whole sign-off run on the current bench is in
  runs/signoff.csv and runs/excerpts/slice_signoff_pass10_bench.txt.
- Top rows: its tenth pass (top RTL ee21d8e). It was placed with the top flow of 570b378,
  routed and repaired with that of b369e75 on the tenth slice pass's views, and given its
  hold swaps with that of 043f367 on the same pass's views written at the clock pin's
  transition (0a47e87). Its whole sign-off run is in runs/signoff.csv and
  runs/excerpts/top_signoff_pass10_swaps.txt.
- Power and IR: both levels use the workload of their RTL (c59da9c and later).
- Flat timing: the same two layouts (runs/flat_timing.rst).
- The unit IR sum and the hand-off's tables (doc/handoff_tables.rst, doc/port_timing.rst,
  runs/handoff_tables.md, the IR maps in runs/): `make handoff` on the same two layouts and
  both sign-off runs, with the hand-off scripts of 3dd25fc (runs/handoff.rst, current passes).

Placed slack is on placement parasitics.

## Open items and known weaknesses

- The slice's Liberty views are scalar and assume one transition at the slice's clock pin,
  111 ps, the largest that the top's wire gives (u_slice0; u_slice1 108 ps, u_slice2 and
  u_slice3 62 to 69 ps). For slices 2 and 3 the views therefore put the slice's clock a few
  ps later than it is, which the top reads as less hold into those slices and less setup out
  of them. Written with an ideal edge, as before 0a47e87, the views read 18.6 ps of hold
  where flat timing read -0.3 ps.
- On the new views the top's timing still read up to 8.6 ps more hold than flat timing at
  the 215 slice input pins compared, thirteen of them by 6 ps or more, all at u_slice0 and
  u_slice1. That difference was not traced to its cause. The top's hold swap stage aims at
  10 ps at every slice input pin for it, a figure taken from this one layout, and flat timing
  (+3.2 ps) is the check that it sufficed. The comparison of pins was a one-off session, not
  a make target (Flat timing, tenth top pass with its hold swaps into the slices).
- The slice's clock fix takes the clock tree's non-default rules (double spacing) off every
  net before it routes. The tree's wires keep the spacing they were routed with, but a later
  stage that routes the layout again no longer holds them to it.
- The top's clock slew stage chooses a place for a clock buffer on placement estimates. On the
  tenth top pass it moved `wire22652`, whose two leaf loads read 300.6 and 300.9 ps at their
  inputs, 19.9 um towards them (20% of the way). The loads' arrivals moved by -8.5 to +5.0 ps
  in its estimate. The routed result was not compared with the estimate; the insertion is
  562.3 ps and hold passes.
- The slice of the current RTL passes its own sign-off with +10.2 ps of setup and +8.2 ps of
  hold (tenth pass), and the flow reads setup a few ps better than sign-off does: the first eco
  stage of that pass, aimed at 0 ps, left +2.1 ps in the flow and -5.6 ps at sign-off on three
  input port paths. The eco stage now aims at 10 ps, which covers that gap on this layout only.
- The slice flow set the outline from each synthesis until 71be5a4, so the eighth pass of
  b3c764f grew to 131.328 x 170.640 um and failed the die goal, and the unit with it. The
  outline is now kept as frozen, and the RTL of 87f4870 starts at 57.4% in it, where the
  requirements' 54% held for the synthesis at RTL freeze (specification, Slice outline).
- Synthesis gives each module a single tie cell for all its constants. The eighth pass had one
  tie net across the slice with 14 pins over the slew limit; placement now gives each load a
  tie cell of its own (71be5a4), and the ninth pass passes slew.
- In the ninth pass the slice eco stage's closing line read -1,110.4 ps of setup after its
  last round had read -45.1 ps, which the final stage's extraction confirms. That closing
  figure was not traced; in both eco runs of the tenth pass the closing line agrees with the
  final stage.
- The slice pin-edge keep-outs are in the top's global routing from 515cdc2. The first pass
  with them from global routing on, in the release run of 28d1d1d, overflowed on 552 edges
  and stopped, and the cause was not traced (runs/release.rst). Every top pass since, the
  routed tenth among them, had no overflow (1.69 M of demand against 1.89 M in that release
  run). The fewer port registers of ee21d8e and the newer slice views are the differences left
  (Top routing, ninth top pass).
- The top's eco round's route can stop with DRT-1231 (a pin without an access point). On the
  tenth top pass the route restarted in the same session, and the round's marker pass after
  it, both ended on the same 693 markers. The same nets routed in a session of their own
  reached no marker. The make file now runs that fix after every round. Why the same session
  kept the markers was not traced.
- The top runs one eco round by default, since each round's route takes about an hour. A
  second round on the tenth pass would have started from -2.1 ps of setup, and was stopped.
  The flavour swaps after the round took the setup to +0.2 ps in the flow, the final stage
  read +1.9 ps and sign-off +0.2 ps.
- The top flow's port-fed clock gate step plans every gate 50 ps further ahead for the derates,
  a figure measured on the ninth top pass's tree, and moved only the return window's output
  gate in both passes that ran it. The crossbar's skid_pitch paths read -29.5 ps at the clock
  tree stage before repair on the ninth slice pass's views; their cause (a request travelling
  down to the descriptor table and back up to the skid registers) is not mended.
- openroad exited with status 1 after writing a routed database on the third and fourth
  passes, and the chain went on from that database with make -o. The cause was not found.
  Since then the stages' standard output goes to logs/STAGE.out, and every stage that ran to
  its end has exited 0 (stages stopped by hand are named in their records). make deletes the
  result of a stage that fails (.DELETE_ON_ERROR), so a later make runs it again rather than
  building on it.
- Four mutants of the slice's draw survive in the function sign-off of `make ci` on b1a5be5.
  Three are proven by `make prove` to change no output of the slice: the tracker's state bit
  after a write-back with no pending key, the reducer's last flag and the metadata word reload.
  The proof takes the slice from reset with the scan and BIST pins low and at most eight
  requests queued, and leaves every other input free. Sign-off's own search stops undecided on
  them, so they still count as survivors there. The fourth holds the write-back engine's flush
  flag at 0 (caught in the draws on 8cdd9fd and ea1b916, left in this one). The slice then
  sends range updates for a flush's write-backs, which the top drops while a flush is in
  flight, so no unit port shows it and no test sees it. This is read from the RTL and not
  proven.
- The top's draws on b1a5be5 and in the tenth top pass's sign-off have one survivor, slice 3's
  reducer `range_valid` held at 1. It only sets the write-back engine's `range_known` earlier,
  and a range is never offered before `range_known` is set, which `make prove` proves. This is
  an argument from that proof, not a proof of the mutant (runs/mutant_draws.rst).
- Both levels are far above the cell estimates (see Sizing of the slice and Top placement).
- The power-virus run (test=workload, c59da9c) keeps every slice's decompressor evaluating 93%
  of its window and the return path busy 46% of it, against 50% derived. The L2 port carries
  only 29%, 19% of it write-backs, against 90% with write-backs in the majority. A clear-value
  read takes an arbiter pick without a beat, and a write-back holds its slice's miss sequencer
  for about 50 cycles and costs about 45 cycles of expansion, so no request mix carries both on
  the frozen RTL (specification, Power virus). In a scratch copy of the RTL before ee21d8e six
  RTL changes reached 92%, 91%, 74% and 46% together, two of them architecture changes (the
  write-back taken off the miss sequencer, four-entry arbiter queues), with a margin of one or
  two points. They were not taken, and no synthesis, timing or IR was run on them
  (runs/virus.rst). The miss stands in signoff/pending under virus_check.
- One slice writes back at 18.6% of the L2 port (two slices 36.9%, four 70.3%), where its
  missing loads reach 49.4%. The write-back engine reads one row at a time and the miss
  sequencer handles one victim at a time, which ee21d8e left as they were.
- The bench's sweep of a core reset over the end of a commit cannot tell a commit lost just
  before the reset shows in STATUS from one that finished, so it checks only the resets that
  STATUS shows together with busy. The checks that each new case of ee21d8e actually ran (the
  sweep crossing the commit's end, the reset showing in STATUS, busy clearing in time, ten
  write-back beats for each evicting store, the back-to-back read's ERROR) were each seen to
  fail on a bad input in a scratch copy of the bench (runs/register_and_l2_rate.rst, Guard
  checks seen to fail). The cases' own checks failed on the RTL before that commit.
- The specification's hier-Z cache section says a range update goes to an invalid way of its
  set first. The RTL writes the way that one alternating bit names for all sets, even over a
  valid way while the other is invalid. Losing a range that way is like a dropped update, so
  no answer is wrong, but the document and the RTL differ; this was read from the RTL and not
  changed.
- Range queries hit rarely in random traffic, so range checks rest mostly on the directed
  sweep of the range run.
- The Murphi models are cut to the smallest colliding size (see the specification's
  verification section for what they leave out); the pipeline model checked 3 tracker entries
  with a queue of 2, not the full 16 and 8.
- The constraints source sign-off's own `sdc.tcl` for the clock reference of the port
  budgets. The hand-off writes each mode's SDC with that reference measured on the final
  layout, so an integrator's copy stands alone. Its reference is the register nearest the
  mean at all three corners at once among those that no clock gate feeds, and read back it
  gives the top's worst setup at SS as +4.7 ps, 4.5 ps better than sign-off's +0.2 ps
  (runs/handoff.rst, current passes).
- The unit's Liberty model is optimistic at its inputs against flat timing, by up to 43.7 ps
  of setup at SS (shader inputs; BIST 34.9, L2 34.3 ps), and by 21.7 ps of hold at FF
  (shader inputs) and 33.2 ps at SS (BIST inputs). At its outputs it is up to 17.8 ps
  pessimistic in setup, except the AHB outputs, where it is 25.8 ps optimistic at SS
  (doc/port_timing.rst, `make handoff` on the current passes). The unit's model is written
  with an ideal edge at its clock pin, as the slice's were before 0a47e87, but whether that
  is the cause has not been traced.
- In mode shift, OpenSTA leaves the registers behind clock gates untimed, so the hand-off
  SDC read back in OpenROAD shows 10.1 ps of slice hold at FF where sign-off shows 8.2 ps,
  and 7.3 ps of top hold where sign-off shows 5.1 ps.
- The unit's IR figure adds each slice's own drop to one figure of the top's drop for all of
  that slice's pins, so the spread of the top's drop along a slice's pins is left out.

## Release 1.0

Release 1.0 has not been made. The release run, one `make signoff` from a clean checkout with
an empty `build/`, has not been made on the current RTL, so `signoff run --release` was not
run either. A whole run needs about 7 h.

The last release run, on 28d1d1d, built the slice in 1 h 47 min and then stopped in the top's
global routing, which overflowed on 552 edges (GRT-0116). That run was the first with the
slice pin-edge keep-outs in place from global routing, and the cause was not traced
(runs/release.rst). Its layouts are superseded by the tenth passes. A clean rebuild of 0b9e425
before it reproduced the seventh slice pass's final figures exactly, so the slice flow repeats
from a clean checkout.

The layouts of the current RTL, each built stage by stage:

| Item | State | Pass |
|---|---|---|
| `dsu_slice` whole sign-off | PASS, 28 checks (setup +10.2 ps at SS, hold +8.2 ps at FF, IR 0.349%, slew 312.7 ps, die 21,363 um2) | tenth slice pass (RTL 87f4870), bench of 043f367 |
| `dsu_top` whole sign-off | PASS, 29 checks (setup +0.2 ps at SS, hold +5.1 ps at FF, IR 1.77%, power 202.5 mW, slew 293.8 ps, routing, DRC, LVS, levels) | tenth top pass with its hold swaps (top RTL ee21d8e, top flows of b369e75 and 043f367) |
| Flat timing | PASS in every mode and corner (setup +0.2 ps at SS, hold +3.2 ps at FF) | both tenth passes, the top's with its hold swaps |
| Scan shift | slice: 4 chains, 12,466 flops; top: 5 chains, 11,915 flops; both shifted through their final netlists | both tenth passes, the top's with its hold swaps |
| Clock checks | slice 306.3 / 48.0 ps, PASS; top 562.3 / 7.5 ps, PASS | both tenth passes, the top's with its hold swaps |
| SLVT share | slice 6.6%, top 5.1% (limit 32%) | both tenth passes, the top's with its hold swaps |
| Netlist simulations | BIST (5,129 cycles), broken-bank BIST (fails as it must), bench (12 of 12), unit scan shift (21 chains) and reset check pass (runs/netlist_simulations.rst) | both tenth passes, the top's with its hold swaps |
| Hand-off views, IR maps, power tables | built, every view read back (READBACK PASS); unit IR 2.557% / 2.639% at 1.25 times virus power | both tenth passes, the top's with its hold swaps (043f367) |

Every open item stands in `signoff/pending` with its figure and cause, and the list above and
the open items follow it. The top's tenth pass ran the stages of b369e75 from its
global-routed database, with two exceptions. The route fix after its eco round and the
flavour swaps were run by hand, with the commands that the make file of b369e75 gives. A
second eco round, under the earlier default of three rounds, was started and stopped. Its
hold swaps and the stages after them ran from the make file of 043f367, on the tenth slice
pass's final database with its views written again by the slice flow of 0a47e87. The
slice's rerouting repair is outside the chain.

## RTL freeze

The RTL was frozen at 13dcf5f (slice RTL; the top RTL then last changed in 30d03b3). After the
freeze an RTL change needs a reason from a report, a review finding or a failing test. These
have been made:

- the response FIFO's reservation (11158f4, a failing bench count);
- the skid gate enables (185a958, the top's sign-off report);
- the register block's reset and commit faults with the slice's L2 request rate (ee21d8e,
  bench cases that failed before it);
- the fill engine's slot choices taken off the slice's critical paths without changing its
  cycles (ea1b916, b3c764f, the slice's route reports);
- the fill engine's registered writer data, and a plane beat that starts whenever the
  decompressor is free (c59da9c, the slice's sign-off report and the power-virus run, which
  fails below 92% expansion and 46% responses);
- the input queue head's full-row flag (87f4870, the slice's sign-off report).

One
change was tried since, in 0f69271, from the slice's fourth-pass sign-off report (a copy of
each partial-store merge select for every 8 write-data bits). It made the slice's global
route 79 ps worse and was taken back (see Slice routing). The
measured outlines are 128.448 x 166.320 um for the slice (21,363 um2) and 336.906 x
339.120 um for the unit (114,252 um2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers and BIST, `slice/`, `top/`, `models/` SRAM models |
| `formal/` | the slice's induction proof and its formal models of the clock gate and SRAMs |
| `tb/` | self-checking top-level testbench and the four-state reset check |
| `model/` | Python reference model and the generator of `tests/cases/plane_vectors.hex` |
| `murphi/` | message and pipeline models of the tile protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan shift, clock tree, reset X check) |
| `runs/` | run table, run records, report excerpts and the layout picture |

## Tools

The build runs on the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.
`make model` also needs `rumur` (`apt-get install rumur`), and `make prove` SymbiYosys with
Yices. Python tests use pytest, and the IR maps matplotlib, which
`scripts/install_tools.sh` installs.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing check: function sign-off (lock, design, bench, mutants, coverage) at both levels, the slice flow through placement, early sign-off of both levels, the power-virus check, the floorplan check, the reset X check and the slice proof |
| `make bench` | the bench's twelve runs on the RTL in Verilator |
| `make virus-check` | the power-virus figures of the last `make bench` against their targets |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | four-state reset check in Icarus |
| `make prove` | induction proof over the slice for three mutants of its draw, and its failing runs on three broken copies |
| `make slice-gds slice-views`, `make top-grt` | a level's flow up to that stage, under `build/` |
| `make signoff` | both levels to GDS, sign-off of each, flat timing, scan shift and clock checks, and on both final netlists the four-state reset check and the SLVT share (`make xcheck-netlist vt-share-final`) |
| `make flat-timing` | the top with the four slices as netlists in OpenSTA, each mode and corner |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains, bump map, IR maps and power tables under `build/handoff/`, each view read back |
| `make handoff-docs` | the hand-off's IR maps and tables copied into `runs/` and `doc/` |
| `make netlist-sims` | on the final netlists: memory BIST, the same with a broken depth bank (must fail), the bench, a shift through the unit's 21 chains and the four-state reset check |

`.ci/run` installs what is missing and calls `make ci`.
