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

The top's fifth pass (top flow of 3202374) routed to no marker for the first time, with the
slew limit now seen by repair at every pin, and its clock check passes (566.2 ps insertion,
18.5 ps skew). Its setup reads -82.7 ps at the slow corner after the ECO, on clock gate
enables whose gates are clocked about 225 ps before the registers' mean. The flow from
abe6dca plans the gates' clock lead at placement, which read -1.7 ps at global routing on
the fourth pass's data, and repairs the routed top with buffers and a reroute; neither has
run through detailed routing. Its whole sign-off run ends at SIGNOFF FAIL on the slice's LEF
(the layout was placed on the fifth slice pass's views) and the slice's two DRC markers, with
setup and 180 slew pins open; IR passes at 1.697% and 1.769% on the new power virus.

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
| Top clock insertion / skew across slices | at most 600 ps / 100 ps | 566.2 / 18.5 ps (`make top-clock-check-final`, fifth top pass) | Top routing, fifth pass |
| Slice static IR drop | at most 0.4% at virus power | VDD 0.351%, VSS 0.316% (sign-off, seventh pass, power virus of badfe0c; sixth pass VSS 0.512%) | Slice routing, seventh pass |
| Slice power at the virus workload | | 42.2 mW (sign-off, seventh pass; SRAMs from Liberty only, an estimate) | Slice routing, seventh pass |
| Unit power at the virus workload | | 203.7 mW, each slice at 42.3 mW (sign-off, fifth top pass, power virus of badfe0c; estimate) | Top routing, fifth pass |
| Power virus | four slices expanding back to back, return path and L2 write-backs at full rate (at least 90% expansion and L2 port, write-backs the majority, responses within 10% of 50%) | expansion 92% (lowest slice), responses 46%, L2 port 28% with 19% write-backs (badfe0c) | bench, test=workload; specification, Power virus |
| SLVT share | at most 32% a level | final netlists: slice 8.1% (seventh pass), top 5.4% (fifth top pass) of all cells, fill and taps included | `scripts/vt_share.py` |
| Static IR drop, top share | at most 2.0% at virus power | VDD 1.697%, VSS 1.769% (sign-off, fifth top pass, power virus of badfe0c) | Top routing, fifth pass |
| Static IR drop of the unit, both levels added | at most 3% at 1.25 times virus power | worst points added: VDD 2.56%, VSS 2.85% (2.05% and 2.28% at virus power; estimate); the pin-by-pin unit map of `make handoff` has not been rebuilt on these passes | Top routing, fifth pass |
| Slice outline | 1.3:1 at 54% starting utilization | 128.448 x 166.320 um, 1.295:1, 54.2% | Slice placement |
| Unit outline, channels | channels at most 12 um | 336.906 x 339.120 um, channel 6.5 um, spine 80 um | Top routing |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 of 30 and 17 of 20, top 30 of 30 and 20 of 20; none of the slice's 4 survivors shows at the unit's ports, 3 of them proven by `make prove` | sign-off function run on 0b4a159 |
| Coverage | 90% of lines and branches | slice 99.6% / 99.3%, top 99.7% / 99.4% | sign-off function run on 0b4a159 |
| Memory BIST on the final netlists | every SRAM tested by its controller | pass in 5,129 cycles, all five controllers; a broken depth bank is found in every slice | `make gate-bist`, `make gate-bist-fault`, runs/netlist_simulations.rst |
| Bench, scan shift and reset check on the final netlists | | bench 12 of 12, all 21 unit chains, every control output known after reset (`scan_out` left out) | `make gate-bench unit-scan-check xcheck-netlist` |

Figures come from the runs recorded in `runs/`, whose table names the stage and reports
behind each. The slice's come from its sixth pass (RTL 13dcf5f, slice flow of b61e088), the
top's from its fifth pass (top flow of 3202374, RTL 30d03b3, placed and routed on the fifth
slice pass's views and finished on the sixth's), each with its whole sign-off run recorded
in runs/signoff.csv and in runs/excerpts/slice_signoff_pass6.txt and top_signoff_pass5.txt.
Power and IR use the power virus of badfe0c. The flow has changed since those passes
(88bb55c, f4e534c and the top's changes merged in abe6dca), so a rebuild gives other
figures. The hand-off's tables in doc/handoff_tables.rst and runs/handoff_tables.md and the
integration notes come from the fourth top pass and the fifth slice pass. Placed slack is on
placement parasitics.

## Open items and known weaknesses

- Slice setup misses by 52.2 ps at the slow corner on 17 endpoints (sixth pass). The worst
  paths run from the fill engine's writer_slot select into bank 1's write data and from the
  decompressor's slope register through lane 3's plane adder into its gated plane register,
  whose clock arrives about 80 ps before the launching register's. The ECO only swaps
  flavours there; the rerouting ECO that the top now has is not used in the slice.
- Slice hold misses by 0.8 ps at the fast corner on one scan hop, and the routed ECO does not
  reach the 8 ps that flat timing asks for inside a slice. One pin at SS and 20 at FF exceed
  the 320 ps slew limit by up to 3.8 ps (27 at SS on the fifth pass).
- The slice's sixth pass left 4 spacing markers between two of the decompressor's gated clock
  nets and the supply via stacks. Its route fix stopped with DRT-1231 on a scan enable pin;
  from f4e534c the stage destroys the named net's wires and starts again. A trial on the same
  database destroyed that net's wires and started again, and had not finished when this was
  written (see Slice routing, sixth pass).
- Slice VSS drops 0.512% at an upper clock tree buffer against the 0.4% share (VDD 0.350%).
  The short strap pairs at the upper tree put their ground strap beside a core VSS strap
  instead of midway, which also made 2 'M5 may not bend' DRC markers. 88bb55c fixes the
  placement; it has not been rebuilt.
- The top's fifth pass misses setup by 81.1 ps at the slow corner (sign-off; -82.7 ps in the flow) on clock gate enables from
  req_valid and rsp_ready (the crossbar clone's skid gates, the return window's output gate),
  whose gates are clocked about 225 ps before the registers' mean. The gate planning of
  3c1d4f7 (in the flow from abe6dca) read -1.7 ps at global routing on the fourth pass's data
  and has not been routed. Taking rsp_ready off the gate's enable would be an RTL change.
- The top's rerouting ECO (0a52e52, in the flow from abe6dca) has run its repair and global
  reroute on a copy of the fourth pass, but its detailed route has not run. A release run on
  the current flow therefore exercises it for the first time.
- Flat timing across the hierarchy fails on the fifth top pass and the sixth slice pass
  (`make flat-timing`): -81.1 ps of setup at the slow corner in func and bist, from the top's
  clock gate enables and the slices' own -52.2 ps, and -4.8 ps of hold at the fast corner in
  every mode (TNS -16.6 ps, from -129.0 ps), across u_slice0's inputs and up to -4.1 ps
  inside a copy. The run reads the clock gates' arcs as sign-off does and counts the port
  budgets from the top's own registers (see Flat timing).
- openroad exited with status 1 after writing a routed database on the third and fourth
  passes, and the chain went on from that database with make -o. The stages' standard output
  now goes to logs/STAGE.out, and every stage of the fifth and sixth passes exited 0. make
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
| `dsu_slice` whole sign-off | FAIL: routing (4 markers) and DRC (2 markers); open: setup, hold, slew, VSS IR | sixth slice pass |
| `dsu_top` whole sign-off | FAIL: macros (the fifth slice pass's LEF in the layout), DRC (the slice's 2 markers); open: setup, slew, levels; routing now passes | fifth top pass |
| Flat timing | fails (see Flat timing) | fifth top pass, sixth slice pass |
| Scan shift | slice: 4 chains, 11,121 flops; top: 5 chains, 13,117 flops; both PASS | sixth slice pass, fifth top pass |
| Clock checks | slice 342.7 / 57.3 ps, top 566.2 / 18.5 ps, both PASS | sixth slice pass, fifth top pass |
| Hand-off views, IR maps, power tables, netlist simulations | built and read back by `make handoff` and `make netlist-sims` on the fourth top pass and fifth slice pass, not yet on the current passes | fourth top pass, fifth slice pass |

Every open item stands in `signoff/pending` with its figure and cause, and the list above
and the open items below follow it. The flow at the current commit has changes that no pass
has run end to end (the top's gate planning and rerouting ECO, the slice's strap and route
fix corrections), so the release run is also their first full run.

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
