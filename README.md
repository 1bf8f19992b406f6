# Heather-DSU

Heather-DSU is the depth-stencil storage access unit of a GPU shader core. It serves shader
storage-image loads and stores to a compressed depth-stencil surface (D32F depth, 8-bit
stencil, 8x8-pixel tiles), one 8-pixel tile row per cycle, and returns responses in request
order. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `dsu_top`, around four
copies of one hardened slice, `dsu_slice`, with 18 SRAMs in all.

![Routed unit, fourth top pass (RTL 13dcf5f, top flow of 43eef16 on the fifth slice pass): four slices around the 80 um spine, the two hier-Z SRAMs at its upper end](runs/unit_routed.png)

The design is **not signed off**. Both levels are routed to GDS on the frozen RTL (13dcf5f),
and each miss is listed in `signoff/pending`. The slice's fifth pass (slice flow of 1bccbe1)
ends at SIGNOFF OPEN: setup misses by 88.7 ps at the slow corner on 30 endpoints, 27 pins miss
the slew limit at the slow corner only (431 in the fourth pass), one clock's slew misses its
limit, and VSS drops 0.526% against 0.4%. Every other check passes, among them hold, DRC,
LVS, equivalence and the bench on gates. The top's fourth pass runs the top flow of 43eef16
on the fifth slice pass's views, and its whole sign-off run also ends at SIGNOFF OPEN, with
every miss listed. What stays open at the top is two routing markers at the
hier-Z SRAMs' read data pins, setup -53.5 ps at the slow corner on 6 endpoints (mostly clock
gate enables, the worst from rsp_ready), and 365 pins over the slew limit. Hold, DRC, LVS
and the clock checks pass, and the top reads 1.47% of IR drop on VDD and 1.53% on VSS
against the 2.0% share (see Top routing, Fourth top pass). Both levels' own scan shift and
clock checks pass. Flat timing fails, with -93.8 ps of setup and -4.4 ps of hold
(`make flat-timing` on 57c8c41).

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
| Slice routed timing, every mode and corner | setup and hold slack at least 0 | setup -88.7 ps at SS on 30 endpoints, TT and FF met; hold met at every corner (sign-off, fifth pass) | Slice routing, fifth pass |
| Top routed timing, every mode and corner | setup and hold slack at least 0 | setup -53.5 ps at SS on 6 endpoints, TT and FF met; hold met at every corner (sign-off, fourth top pass) | Top routing, fourth pass |
| Slice clock insertion / skew | at most 350 ps / 80 ps | 325.4 / 59.1 ps (`make slice-clock-check-final`, fifth pass) | Slice routing |
| Top clock insertion / skew across slices | at most 600 ps / 100 ps | 577.3 / 8.4 ps (`make top-clock-check-final`, fourth top pass, fifth slice pass's view) | Top routing, fourth pass |
| Slice static IR drop | at most 0.4% at virus power | VDD 0.392%, VSS 0.526% (sign-off, fifth pass) | Slice routing, fifth pass |
| Slice power at the virus workload | | 36.7 mW (SRAMs from Liberty only) | sign-off, fifth pass |
| SLVT share | at most 32% a level | final netlists: slice 9.2%, top 5.4% of all cells, fill and taps included (fifth slice pass, fourth top pass) | `scripts/vt_share.py` |
| Static IR drop, top share | at most 2.0% at virus power | VDD 1.47%, VSS 1.53% (sign-off, fourth top pass) | Top routing, fourth pass |
| Slice outline | 1.3:1 at 54% starting utilization | 128.448 x 166.320 um, 1.295:1, 54.2% | Slice placement |
| Unit outline, channels | channels at most 12 um | 336.906 x 339.120 um, channel 6.5 um, spine 80 um | Top routing |
| Mutants caught | 26 of 30, and 14 of 20 in control | pass at both levels; 4 survivors in the slice's draw, none observable at the unit's ports by reasoning and probes; 2 in the top's draw (top_bist fail_seen[0], the miss sequencer's meta_done match) | `make ci` on 7bd2716 |
| Coverage | 90% of lines and branches | slice 99.3% / 99.1% (fifth pass), top 99.6% / 99.2% | sign-off coverage |

Figures come from the runs recorded in `runs/`, whose table names the stage and reports
behind each. The slice's final figures come from its fifth pass: RTL 13dcf5f, the slice flow
of 1bccbe1, and the whole sign-off run recorded in runs/signoff.csv and
runs/excerpts/slice_signoff_pass5.txt. From f2fe9c7 the slice's clock tree clocks the SRAMs
with the registers instead of 40 ps ahead of them, which has been measured to global routing
only (-23.6 ps against -45.9 ps, see Slice routing), so a rebuild gives other slice figures. The top's come from RTL 30d03b3 (the top RTL
did not change since) and its fourth pass: the top flow of 43eef16 on the fifth slice pass's
views and GDS, with the whole sign-off run recorded in runs/signoff.csv and
runs/excerpts/top_signoff_pass4.txt. Placed slack is on placement parasitics.

## Open items and known weaknesses

- Slice setup misses by 88.7 ps at the slow corner on 30 endpoints, from the partial-store
  merge's select registers (take_read_depth) to bank 0's write data. Bank 0's clock pin is
  reached about 85 ps before the launching register's, because the tree clocks the SRAMs
  ahead of the registers, while the banks' own read paths keep more than 170 ps of slack.
  The flow from f2fe9c7 removes that lead, which is measured to global routing only. A copy
  of each select per byte (0f69271) made global routing worse and was taken back.
- 27 slice pins exceed the 320 ps slew limit at the slow corner (worst 333.6 ps), in the
  tile buffer's write-data multiplexers. TT and FF pass.
- Slice VSS drops 0.526% at a clock tree buffer against the 0.4% share; VDD passes at 0.392%
  since the M5 pairs beside the metadata and stencil arrays. Three flops behind the
  decompressor's output clock gate see 85.58 ps of clock slew at TT (60 ps allowed).
- The top's fourth pass routed to two markers, M4 spacings at the hier-Z SRAMs' read data
  pins (mem_rdata[0] and [128]) against their obstructions, which every pass has left. Its
  route fix stage was stopped in its first iteration for time, so the routed database went
  on unchanged.
- The top's routed timing misses setup at the slow corner by 53.5 ps on 6 endpoints. The
  worst is the return window's output clock gate enable from rsp_ready, where the gate's
  clock pin is reached about 194 ps before the registers' mean. Three clock gate enables of
  the crossbar's clone follow (-25.6 to -7.7 ps). 365 pins miss the slew limit at SS (worst
  454 ps at a placement repair buffer). The repair stage can only swap flavours, because
  the router could not take up changed nets (DRT-1231). Hold passes.
- Flat timing across the hierarchy fails with -93.8 ps of setup at the slow corner in func and
  bist and -4.4 ps of hold at the fast corner in all three modes (`make flat-timing` on
  57c8c41, fourth top pass). The top's own part is 6 endpoints for -109.9 ps, as in its
  sign-off, now that the flat run counts the port budgets from the top's own registers. The
  rest is the slices' own setup miss, made up to 5.1 ps worse by the slow clock edge at the
  slice pins, which also costs up to 7.2 ps of hold inside the slices and up to 39.4 ps of
  hold at their inputs against the slice's own sign-off (see Flat timing). The run reads the
  sequential Liberty with the clock gates' open arcs unconditional, as sign-off does, so all
  57,601 flip-flops are clocked in every mode. Shift at the fast corner therefore fails on
  func's hold endpoints, where the kit's Liberty had left 44,088 flip-flops unclocked and the
  mode passing.
- openroad has exited with status 1 after writing a routed database, with no error in the
  log. Such a database was used (make -o), and the stages' standard output is kept in
  logs/STAGE.out to find the cause.
- Two mutants of the top's draw survive (`make ci` on 7bd2716). top_bist's fail_seen[0]
  stuck at 0 shows only on an aborted BIST run, a case that the specification leaves open.
  The miss sequencer's meta_done match stuck at 0 looks equivalent, which has not been
  proven. The write-back engine's flush flag inverted, a third survivor on 0fdcc39, is now
  caught by test=range, which holds rsp_ready low while dirty victims are written back. The
  hier-Z cache's victim update and the descriptor table's slot_meta_base bit, survivors of
  an earlier draw, have tests too (test=range and test=commit).
- Four mutants of the slice's draw survive: each was shown, by reasoning and by probes in a
  scratch copy of the bench, to change nothing at the unit's ports (the metadata word reload, a tracker state bit
  after a write-back, the reducer's last flag and the flush write-back flag, whose range
  updates the top drops during a flush). For the tracker bit, a bounded model check of the
  slice in a scratch copy was stopped at depth 25 without a counterexample, which is too
  shallow to prove it, since a dirty victim needs all 16 entries taken first.
- Both levels are far above the cell estimates (see Sizing of the slice and Top placement).
- The power-virus run reaches about 27% of the L2 port and 0.16 responses a cycle: the slices
  fill plane tiles about one every 12 cycles across the unit, below the full rate that the
  requirements describe.
- Range queries hit rarely in random traffic, so range checks rest mostly on the directed
  sweep of the range run.
- The Murphi models are cut to the smallest colliding size (see the specification's
  verification section for what they leave out); the pipeline model checked 3 tracker entries
  with a queue of 2, not the full 16 and 8.
- The constraints source sign-off's own `sdc.tcl`, which an integrator without that tool lacks.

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
`make model` also needs `rumur` (`apt-get install rumur`). Python tests use pytest, which
`scripts/install_tools.sh` installs.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing check: function sign-off (lock, design, bench, mutants) at both levels, the slice flow through placement, early sign-off of both levels, the floorplan check and the reset X check |
| `make bench` | the bench's twelve runs on the RTL in Verilator |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | four-state reset check in Icarus |
| `make slice-gds slice-views`, `make top-grt` | a level's flow up to that stage, under `build/` |
| `make signoff` | both levels to GDS, sign-off of each, flat timing, scan shift and clock checks |
| `make flat-timing` | the top with the four slices as netlists in OpenSTA, each mode and corner |
| `make ir-map-dsu_slice`, `make ir-map-dsu_top` | IR drop maps in `runs/` from a level's whole sign-off run |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level under `build/handoff/` |

`.ci/run` installs what is missing and calls `make ci`.
