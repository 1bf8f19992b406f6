# Heather-DSU

Heather-DSU is the depth-stencil storage access unit of a GPU shader core. It serves shader
storage-image loads and stores to a compressed depth-stencil surface (D32F depth, 8-bit
stencil, 8x8-pixel tiles), one 8-pixel tile row per cycle, and returns responses in request
order. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `dsu_top`, around four
copies of one hardened slice, `dsu_slice`, with 18 SRAMs in all.

![Routed unit, sixth top pass on the seventh slice pass (RTL 13dcf5f, top flow of 805f1e4, slice flow of ce077f9): the four slice copies with their cells in grey and their SRAMs outlined, the spine's cells coloured by module, and the two hier-Z SRAMs at its upper end](runs/unit_routed.png)

The design is **not signed off**. Both levels are routed to GDS on the frozen RTL (13dcf5f),
and each miss is listed in `signoff/pending`. The release run that the hand-off calls for
(`make signoff` from a clean checkout) has not been made, so the figures below come from the
passes named in each row, built stage by stage in one build folder (see Release 1.0).

The slice's seventh pass (slice flow of ce077f9) corrects the sixth pass's short ground
straps at the upper clock tree and routes to no marker. Its whole sign-off run passes
routing, DRC and IR (VDD 0.351%, VSS 0.316% against 0.4%), and hold at every corner; setup
misses by 35.0 ps at the slow corner (sixth pass: -52.2 ps), 3 pins exceed the slew limit at
the slow corner, and 3 register clock pins read 60.5 ps of clock slew at the typical corner
against 60 ps. The run ended at SIGNOFF FAIL because three pending rows that this pass
cleared (routing, IR, DRC) still stood, and on that clock slew, which had no row; the rows
were then brought to this pass, and the run was not repeated. A repair that sizes cells and
adds hold buffers on the routed slice, then routes the changed nets again, read +10.1 ps of
setup before its route, but that route had not converged after five iterations and was
stopped; it stays out of the chain (make slice-eco-reroute).

The top's sixth pass (top flow of 805f1e4) plans each clock gate's clock ahead of its
registers at placement, which took global routing from -47.8 to -4.6 ps, and takes the
seventh slice pass's abstract into its layout before the final stage. Its detailed route
left 6 M6 shorts at two slices' pin edges, and for time neither its route fix nor its
rerouting ECO ran, so the final layout is unrepaired after routing: setup -90.1 ps at the
slow corner inside the return window, hold -3.8 ps at the fast corner, and a clock insertion
of 602.9 ps against 600 ps. Its whole sign-off run ends at SIGNOFF FAIL on macros (a pending row the pass cleared), routing (the 6 shorts and one M4 spacing between VDD and a net at 184.1, 324.3 um) and LVS (the shorts' 2 nets); DRC (that M4 spacing), slack, electrical and levels are open. IR passes at 1.70% / 1.77% on the power virus, at 203.5 mW, and the clocks, grid, gate-level simulation and mutant checks pass.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load latency, resident tile | at most 11 cycles | 9 cycles | bench, test=resident |
| Resident loads and full-row stores | one per cycle per slice | 100% | bench, test=resident |
| Partial-mask stores | one every second cycle | met (the run fails on a slower rate) | bench, test=resident |
| Slice cells | about 27,000 (estimate) | 48,850 synthesized at LANES = 4 (13dcf5f) | Sizing of the slice, Slice placement |
| Top cells of its own | about 16,000 (estimate) | 42,235 synthesized (30d03b3) | Top placement, Top routing |
| Slice placed WNS, slow corner, after setup repair | no worse than -47 ps (5% of 943 ps) | -4.1 ps (13dcf5f) | Slice routing |
| Top placed WNS, slow corner, own logic | no worse than -47 ps | +17.5 ps after setup repair (second top pass; -30.7 ps in the first) | Top routing, second pass |
| Slice routed timing, every mode and corner | setup and hold slack at least 0 | setup -35.0 ps at SS on 24 endpoints (sixth pass -52.2 ps on 17); hold met at every corner, +3.9 ps at FF (sign-off, seventh pass) | Slice routing, seventh pass |
| Top routed timing, every mode and corner | setup and hold slack at least 0 | setup -81.1 ps at SS on 14 endpoints, all clock gate enables (fourth pass -53.5 ps); hold met at every corner (sign-off, fifth top pass) | Top routing, fifth pass |
| Slice clock insertion / skew | at most 350 ps / 80 ps | 333.3 / 67.7 ps (`make slice-clock-check-final`, seventh pass); clock slew 60.5 ps at TT on 3 register clock pins against 60 ps (sign-off) | Slice routing, seventh pass |
| Top clock insertion / skew across slices | at most 600 ps / 100 ps | 602.9 / 13.5 ps, insertion over by 2.9 ps (`make top-clock-check-final`, sixth top pass; fifth pass 566.2 / 18.5 ps) | Top routing, sixth pass |
| Slice static IR drop | at most 0.4% at virus power | VDD 0.351%, VSS 0.316% (sign-off, seventh pass, power virus of badfe0c; sixth pass VSS 0.512%) | Slice routing, seventh pass |
| Slice power at the virus workload | | 42.2 mW (sign-off, seventh pass; SRAMs from Liberty only, an estimate) | Slice routing, seventh pass |
| Unit power at the virus workload | | 203.7 mW, each slice at 42.3 mW (sign-off, fifth top pass, power virus of badfe0c; estimate) | Top routing, fifth pass |
| Power virus | four slices expanding back to back, return path and L2 write-backs at full rate (at least 90% expansion and L2 port, write-backs the majority, responses within 10% of 50%) | expansion 92% (lowest slice), responses 46%, L2 port 28% with 19% write-backs (badfe0c) | bench, test=workload; specification, Power virus |
| SLVT share | at most 32% a level | final netlists: slice 8.1% (seventh pass), top 4.3% (sixth top pass) of all cells, fill and taps included | `scripts/vt_share.py` |
| Static IR drop, top share | at most 2.0% at virus power | VDD 1.70%, VSS 1.77% (sign-off, sixth top pass, power virus of badfe0c) | Top routing, sixth pass |
| Static IR drop of the unit, both levels added | at most 3% at 1.25 times virus power | worst points added: VDD 2.56%, VSS 2.85% (2.05% and 2.28% at virus power; estimate); the pin-by-pin unit map of `make handoff` has not been rebuilt on these passes | Top routing, fifth pass |
| Slice outline | 1.3:1 at 54% starting utilization | 128.448 x 166.320 um, 1.295:1, 54.2% | Slice placement |
| Unit outline, channels | channels at most 12 um | 336.906 x 339.120 um, channel 6.5 um, spine 80 um | Top routing |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 of 30 and 17 of 20, top 30 of 30 and 20 of 20; none of the slice's 4 survivors shows at the unit's ports, 3 of them proven by `make prove` | sign-off function run on 0b4a159 |
| Coverage | 90% of lines and branches | slice 99.6% / 99.3%, top 99.7% / 99.4% | sign-off function run on 0b4a159 |
| Memory BIST on the final netlists | every SRAM tested by its controller | pass in 5,129 cycles, all five controllers; a broken depth bank is found in every slice | `make gate-bist`, `make gate-bist-fault`, runs/netlist_simulations.rst |
| Bench, scan shift and reset check on the final netlists | | bench 12 of 12, all 21 unit chains, every control output known after reset (`scan_out` left out) | `make gate-bench unit-scan-check xcheck-netlist` |

Figures come from the runs recorded in `runs/`, whose table names the stage and reports
behind each. The slice's come from its seventh pass (RTL 13dcf5f, slice flow of ce077f9),
the top's from its sixth pass (top flow of 805f1e4, RTL 30d03b3, placed and routed on the
sixth slice pass's views and finished on the seventh's, without its route fix and ECO),
each with its whole sign-off run recorded in runs/signoff.csv and in
runs/excerpts/slice_signoff_pass7.txt and top_signoff_pass6.txt. Power and IR use the
power virus of badfe0c. The hand-off's tables in doc/handoff_tables.rst and
runs/handoff_tables.md and the integration notes come from the fourth top pass and the fifth
slice pass, and have not been rebuilt. Placed slack is on placement parasitics.

## Open items and known weaknesses

- Slice setup misses by 35.0 ps at the slow corner on 24 endpoints (seventh pass, sign-off).
  The worst path runs from the fill engine's writer_slot select into bank 1's write data, the
  others into lane 3's gated plane registers. The routed layout read -93.5 ps, and the
  routed-database repair only swaps flavours. The repair that sizes cells and adds hold
  buffers, then routes the changed nets again (make slice-eco-reroute), read +10.1 ps before
  its route, but its route still had 3,546 markers in its fifth iteration, about ten minutes
  an iteration, and was stopped; it is not in the chain (Slice routing, seventh pass).
- Slice hold passes at every corner, but at +3.9 ps at FF it is under the 8 ps that flat
  timing asks inside a slice. Three pins exceed the 320 ps slew limit at SS (349.7 ps worst)
  and three register clock pins of the decompressor read 60.5 ps of clock slew at TT against
  60 ps; the sixth pass had neither clock slew miss.
- The slice's whole sign-off run of the seventh pass ended at SIGNOFF FAIL on three pending
  rows that the pass had cleared (routing, IR, DRC) and on the clock slew above. The rows now
  describe the seventh pass; the run was not repeated with them.
- The top's sixth pass reads -90.1 ps of setup at the slow corner and -3.8 ps of hold at the
  fast corner in the flow, with no repair after routing: its route fix and the rerouting ECO
  were not run, for time (Top routing, sixth pass). The worst path runs inside the return
  window into rsp_data, whose registers are clocked about 97 ps before the launching
  head_select register, through placement repair buffers with 32 to 37 loads and a 1x
  inverter on a long wire. The planned gate lead took the crossbar clone's skid gate enables
  from -82.8 ps (fifth pass) to -27.6 ps.
- The top's sixth pass keeps 6 routing markers, M6 shorts at the right edge of u_slice0 and
  u_slice2 beside the slices' M6 pins; the route fix that would route those nets again was
  stopped in its first iteration.
- The top's clock insertion reads 602.9 ps against 600 ps (`make top-clock-check-final`,
  sixth pass; 588.8 ps at the tree stage), at the latest of the top's own registers. The
  slices' pins are balanced to 13.5 ps.
- The top's rerouting ECO has still not run its detailed route on a top pass. The slice's
  form of it showed that such a route works over the whole design, at about the cost of a
  detailed route an iteration.
- Flat timing across the hierarchy fails on the sixth top pass and the seventh slice pass
  (`make flat-timing`): -90.1 ps of setup at the slow corner in func and bist, the top's own
  return window path, and -3.8 ps of hold at the fast corner in every mode, the top's own L2
  arbiter hold (TNS -17.9 ps). Across u_slice0's inputs hold reads -1.6 ps (-4.8 ps on the
  previous passes), inside the copies +0.3 ps (-4.1 ps). The run reads the clock gates' arcs
  as sign-off does and counts the port budgets from the top's own registers (see Flat
  timing).
- openroad exited with status 1 after writing a routed database on the third and fourth
  passes, and the chain went on from that database with make -o. The stages' standard output
  now goes to logs/STAGE.out, and every stage of the slice's fifth to seventh passes and the
  top's fifth and sixth that ran to its end exited 0 (stages stopped by hand are named in
  their records). make
  deletes the result of a stage that fails (.DELETE_ON_ERROR), so a later make runs it again
  rather than building on it. The cause of the old exits was not found.
- Four mutants of the slice's draw survive in the function sign-off on 0b4a159
  (`signoff run signoff/dsu_slice.toml --only lock,design,bench,mutants,coverage`), as before.
  Three are proven by `make prove` to change no output of the slice: the tracker's state bit
  after a write-back with no pending key, the reducer's last flag and the metadata word reload.
  The proof takes the slice from reset with the scan and BIST pins low and at most eight
  requests queued, and leaves every other input free. Sign-off's own search stops undecided on
  them, so they still count as survivors there. The fourth holds the write-back engine's flush
  flag at 0. The slice then sends range updates for a flush's write-backs, which the top drops
  while a flush is in flight, so no unit port shows it and no test sees it. This is read from
  the RTL and not proven.
- The top's draw has no survivor on 0b4a159. top_bist's fail_seen[0] stuck at 0 is caught by
  the aborted BIST runs of test=bist, whose outcome the interface now specifies, and the miss
  sequencer's meta_done match stuck at 0 by test=flush, which checks that a flush writing back
  one tile takes as long from the first tracker entry as from the last.
- Both levels are far above the cell estimates (see Sizing of the slice and Top placement).
- The power-virus run (test=workload) keeps every slice's decompressor evaluating 92% of its
  window and the return path busy 46% of it, against 50% derived. The L2 port carries only 28%,
  19% of it write-backs, against 90% with write-backs in the majority. A clear-value read takes
  an arbiter pick without a beat, and a write-back holds its slice's miss sequencer for about
  50 cycles and costs about 45 cycles of expansion, so no request mix carries both on the frozen
  RTL (specification, Power virus). The miss stands in signoff/pending under virus_check.
- Range queries hit rarely in random traffic, so range checks rest mostly on the directed
  sweep of the range run.
- The Murphi models are cut to the smallest colliding size (see the specification's
  verification section for what they leave out); the pipeline model checked 3 tracker entries
  with a queue of 2, not the full 16 and 8.
- The constraints source sign-off's own `sdc.tcl` for the clock reference of the port
  budgets. The hand-off writes each mode's SDC with that reference measured on the final
  layout, so an integrator's copy stands alone. Its reference at the top is taken at all
  three corners at once and reads the top's worst setup at SS 5.8 ps better than sign-off
  (-47.7 against -53.5 ps, runs/handoff.rst).
- The unit's Liberty model is up to 39.5 ps optimistic in setup and 22.0 ps in hold at its
  inputs against flat timing, and up to 18.3 ps pessimistic at its outputs (integration
  notes, Liberty model against flat timing). The cause has not been traced.
- In mode shift, OpenSTA leaves the registers behind clock gates untimed, so the hand-off
  SDC read back in OpenROAD shows 6.3 ps of slice hold at FF where sign-off shows 0.7 ps.
- The unit's IR figure adds each slice's own drop to one figure of the top's drop for all of
  that slice's pins, so the spread of the top's drop along a slice's pins is left out.

## Release 1.0

Release 1.0 has not been made. Neither level reaches SIGNOFF PASS, and the release run, one
`make signoff` from a clean checkout with an empty `build/`, has not been run, so
`signoff run --release` was not run either. What stands today:

| Item | State | Pass |
|---|---|---|
| `dsu_slice` whole sign-off | FAIL on three pending rows that the pass had cleared (routing, IR, DRC, rows since brought up to date) and on clock slew (60.5 ps at TT on 3 pins); open: setup, slew; routing, DRC, IR and hold pass | seventh slice pass |
| `dsu_top` whole sign-off | FAIL: macros (stale row), routing (6 M6 shorts, 1 M4 spacing), LVS (2 shorts); open: DRC (1 M4 spacing), setup -90.1 ps, hold -3.8 ps, slew, levels; IR 1.70% / 1.77% passes | sixth top pass |
| Flat timing | fails: setup -90.1 ps at SS (the top's own), hold -3.8 ps at FF (the top's own; -1.6 ps across a slice boundary, +0.3 ps inside the copies); slow shift passes (see Flat timing) | sixth top pass, seventh slice pass |
| Scan shift | slice: 4 chains, 11,121 flops; top: 5 chains, 13,117 flops; both PASS | seventh slice pass, sixth top pass |
| Clock checks | slice 333.3 / 67.7 ps, PASS; top 602.9 / 13.5 ps, FAIL on insertion | seventh slice pass, sixth top pass |
| Hand-off views, IR maps, power tables | built and read back by `make handoff` on the fourth top pass and fifth slice pass, not on the current passes | fourth top pass, fifth slice pass |
| Netlist simulations | BIST, bench (12 of 12), unit scan shift (21 chains) and reset check pass; the broken-bank BIST run (gate-bist-fault) fails its check (runs/netlist_simulations.rst) | sixth top pass, seventh slice pass |

Every open item stands in `signoff/pending` with its figure and cause, and the list above
and the open items below follow it. The flow at the current commit has parts that no pass
has run end to end: the top's route fix and rerouting ECO (stopped or skipped for time on
the sixth top pass), and the slice's rerouting repair, which is outside the chain. A release
run would be their first full run.

## RTL freeze

The RTL is frozen at 13dcf5f (slice RTL; the top RTL last changed in 30d03b3). After the
freeze an RTL change needs a reason from a report, a review finding or a failing test. One
change was tried since, in 0f69271, from the slice's fourth-pass sign-off report (a copy of
each partial-store merge select for every 8 write-data bits). It made the slice's global
route 79 ps worse and was taken back, so the RTL stands at 13dcf5f (see Slice routing). The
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
| `make signoff` | both levels to GDS, sign-off of each, flat timing, scan shift and clock checks |
| `make flat-timing` | the top with the four slices as netlists in OpenSTA, each mode and corner |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC, scan chains, bump map, IR maps and power tables under `build/handoff/`, each view read back |
| `make handoff-docs` | the hand-off's IR maps and tables copied into `runs/` and `doc/` |
| `make netlist-sims` | on the final netlists: memory BIST, the same with a broken depth bank (must fail), the bench, a shift through the unit's 21 chains and the four-state reset check |

`.ci/run` installs what is missing and calls `make ci`.
