# Heather-DSU

Heather-DSU is the depth-stencil storage access unit of a GPU shader core. It serves shader
storage-image loads and stores to a compressed depth-stencil surface (D32F depth, 8-bit
stencil, 8x8-pixel tiles), one 8-pixel tile row per cycle, and returns responses in request
order. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `dsu_top`, around four
copies of one hardened slice, `dsu_slice`, with 18 SRAMs in all.

![Placed unit (RTL 30d03b3, flow 664cd2b): four slices around the 80 um spine, the two hier-Z SRAMs at its upper end](runs/unit_placed.png)

The design is **not signed off**. The RTL, bench and Murphi models are complete. The slice has
been routed to GDS twice and had a whole sign-off run each time; the second pass (RTL 95335b7)
ended at SIGNOFF FAIL with setup at -821 ps on the paths from one depth bank's read data to the
other bank's write data. From 838f0d4 each bank's partial-store merge takes its own read data,
and the third pass on that RTL routed with no marker and reads -104.1 ps of setup and +2.9 ps
of hold on extracted parasitics (-821.4 ps and -4.2 ps in the second). The repair stage on the
routed database then took hold to +8.8 ps but setup to -166.2 ps in the final database, whose
GDS and views exist. Sign-off's slack and electrical checks on it confirm -166.2 ps at the slow
corner, hold met at every corner and 254 pins over the slew limit; its whole sign-off run has
not been made. The top was placed and globally routed on the floorplan that puts the upper slices on
a 10.8 um grid, and its detailed route then converged past those slices' edges to about 175
markers, which stayed at the spine's left corners where the port pins had crowded. The pins
now stand three tracks apart and the L2 arbiter's address path is shallower, and on those
changes the top reads -83.7 ps after global routing, at the slices' chain ends. It has not
been routed on them yet, so no top GDS or sign-off exists yet.
The RTL is not frozen. Every open item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load latency, resident tile | at most 11 cycles | 9 cycles | bench, test=resident |
| Resident loads and full-row stores | one per cycle per slice | 100% | bench, test=resident |
| Partial-mask stores | one every second cycle | met (the run fails on a slower rate) | bench, test=resident |
| Slice cells | about 27,000 (estimate) | 48,997 synthesized at LANES = 4 | Sizing of the slice, Slice placement |
| Top cells of its own | about 16,000 (estimate) | 42,678 synthesized | Top placement |
| Slice placed WNS, slow corner, after setup repair | no worse than -47 ps (5% of 943 ps) | +9.5 ps (fa329c0); -23.9 ps (95335b7); -23.0 ps (838f0d4) | Slice routing |
| Top placed WNS, slow corner, own logic | no worse than -47 ps | -30.7 ps after setup repair (one slice input), on the second pass's slice views (RTL 30d03b3, 10.8 um floorplan) | Top routing |
| Slice routed timing, every mode and corner | setup and hold slack at least 0 | fa329c0: setup -537 ps (bist, SS), hold -0.5 ps (FF); 95335b7: setup -821 ps (SS), hold -4.2 ps (FF); 838f0d4: setup -104.1 ps, hold +2.9 ps routed; after the repair stage sign-off's slack check reads setup -166.2 ps (SS) and -12.2 ps (TT), hold met at every corner | Slice routing, sign-off |
| Slice clock insertion / skew | at most 350 ps / 80 ps | 342.4 / 65.7 ps routed (95335b7); 324.5 / 59.1 ps (838f0d4) (`make slice-clock-check-final`) | Slice routing |
| Top clock insertion / skew across slices | at most 600 ps / 100 ps | 627.5 / 27.4 ps before routing (`make top-clock-check`, 10.8 um floorplan); fails on insertion | Top routing |
| Slice static IR drop | at most 0.4% at virus power | fa329c0: 0.57% (VDD), 0.52% (VSS); 95335b7: 0.45%, 0.44% | Slice routing, sign-off |
| Slice power at the virus workload | | 37.0 mW (SRAMs from Liberty only) | Slice routing, sign-off |
| SLVT share | at most 32% a level | slice 3.9%, top 2.3% (placed) | `scripts/vt_share.py` |
| Static IR drop, top share | at most 2.0% at virus power | 2.19% (VDD), 1.79% (VSS) at an assumed 2.0 W/mm2 on the placed 10.8 um floorplan; not the virus figure | Early IR drop at the top |
| Slice outline | 1.3:1 at 54% starting utilization | 128.4 x 166.3 um, 1.295:1, 54.2% | Slice placement |
| Unit outline, channels | channels at most 12 um | 336.9 x 339.1 um, channel 6.5 um, spine 80 um | Top routing |
| Mutants caught | 26 of 30, and 14 of 20 in control | pass at both levels | `make ci` |
| Coverage | 90% of lines and branches | top 99.6% / 99.2%, slice 99.3% / 99.0% | signoff coverage |

Figures come from the runs recorded in `runs/`, whose table names the stage and reports
behind each. The slice's first routed and sign-off figures come from RTL fa329c0 and the slice
flow of d45f9d0, its second pass from RTL 95335b7 and the flow of aee3d70, with the whole
sign-off run recorded in runs/signoff.csv (`signoff run signoff/dsu_slice.toml`), and its third
pass from RTL 838f0d4 and the flow of 818221a. Placed slack is on placement parasitics. The
top's figures come from the flow of 2a973b7 on the RTL before 30d03b3 and the second pass's
slice views, and are estimates until the top is routed.

## Open items and known weaknesses

- Slice timing: the routed slice of 95335b7 missed setup by up to 821 ps at the slow corner,
  on the paths from one depth bank's read data through the partial-store merge to the other
  bank's write data, whose nets ran four to five times their length at the SRAM column's pin
  edge, and 640 pins exceeded the 320 ps slew limit. From 838f0d4 each bank's merge takes its
  own read data; the third pass reads -96.7 ps after global routing, on the fill data into
  bank 1, and -104.1 ps routed (no marker left). The stages after the route (repair on the
  routed database by flow/slice/eco.tcl, then the route fix) have not completed a run: on a
  copy of the second pass the repair took setup from -821.4 to -452.7 ps and hold from -4.2
  to +10.0 ps. On the third pass it took them to -52.1 ps and +10.1 ps, and its detailed route
  then stopped twice with DRT-1231 on one flop's D pin, the second time despite the retry
  written for it (8fe78eb), which never ran. From a55a81b the ECO's route is a stage of its
  own that make runs again with the pin's net taken up. Its second try stopped 35 minutes in
  on another pin (a reducer flop's SE pin); its third, with both nets taken up, routed clean,
  but its session exited with status 1 after writing the database, and the chain went on
  from it by hand (make -o). From b128dbe the last try routes every net again. The final
  database reads -166.2 ps of setup (worst path: the decompressor's row_valid select into
  bank 1's write data, with bank 1 clocked 83 ps ahead) and +8.8 ps of hold, so the repair
  stage lost setup on the nets it rerouted.
- Slice hold missed by 4.2 ps at the fast corner on ten response registers in the second
  pass, and those registers were clocked up to 56 ps from the port registers' mean (47 ps
  allowed). In the third pass hold passes at every corner, and so does port skew, with the
  leaves balanced to 30 ps; the clock check fails only on one flop's clock slew at TT
  (60.6 ps against 60 ps).
- Slice IR drop reads 0.45% on VDD against the slice's 0.4% share at the stencil array (0.57%
  before the M5 straps over the SRAMs), and nearly as much (0.44% on VDD) at clock buffers
  beside the metadata SRAM's keep-out, where the rails run 3.3 um to the first M5 strap. M5
  straps every 1.344 um over the stencil array took that spot to 0.30% in a solve of the grid
  alone at the same SRAM powers; the change is not in the flow yet, and the second spot needs
  its own.
- The routed slice of 95335b7 keeps one M2 short that detailed routing left, so routing and
  lvs fail on it; the third pass routed without markers but has no GDS or sign-off yet. The
  route-fix stage has not completed a run.
- The top is not routed. On the 10.8 um floorplan detailed routing stalled at about 175
  markers at the spine's left corners, where the port pins crowded; the pins now stand three
  tracks apart (664cd2b), and a route-fix stage follows the route (61bddc1), neither run yet.
  No GDS, final netlist or sign-off run exists for the top, and flat timing
  (`make flat-timing`) has run only against the top's clock-tree netlist of an earlier
  floorplan.
- The top's tree reads 627.5 ps of insertion before routing against 600 ps, because the second
  pass's slice view reads up to 381 ps inside the slice (350 ps planned).
- The top's worst paths after global routing were the L2 arbiter's address additions
  (-87.3 ps); 30d03b3 compresses them ahead of the index registers (741.6 ps deep without
  wires, from 867.8 ps), and they have left the worst endpoints at global routing. The
  crossbar's payload clock gate enable reads -58.3 ps there, and hold repair left -9.5 ps.
- The slices' scan outputs miss the test ports' half-period budget at the top in the
  functional and BIST modes: scan_out[7] read -83.7 ps after global routing (RTL 30d03b3).
  The chain ends come straight from the slices, whose scan_out clock-to-output is about
  666 ps at the slow corner.
- The early IR run reads 2.19% on VDD against the top's 2.0% share at an assumed 2.0 W/mm2,
  worst at the upper right slice's supply pins. The earlier 7.79% hot spot came from the
  run's load, which counted the timer's own power on top of the set power (see Early IR drop
  at the top).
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
- The RTL is not frozen: neither level has a routed layout on the current RTL.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level under `build/handoff/` |

`.ci/run` installs what is missing and calls `make ci`.
