# Sanidine-MC

Sanidine-MC is the affine and subblock motion compensation unit (`affine_mc`) of an 8K H.266
television decoder, Main 10 and 4:2:0. It takes coded-unit commands from the motion-vector
stage, derives a vector for each 4x4 luma subblock, fetches reference samples through a
16-tile cache filled by 256-bit AXI4 reads, interpolates with the 6-tap luma and 4-tap chroma
filters, refines luma with PROF, averages bi-prediction with BCW weights and delivers 4x4
blocks to reconstruction. The decoder carries two units, one per pipeline. The unit is one flat
level on ASAP7 at 1.0 GHz with nine `fakeregfile_128x64` macros.

![Routed design](runs/route.png)

The picture is the GDS of eco-3, the signed-off frozen design (`runs/README.rst`), drawn by
`scripts/gds_image.py`: wires and straps on M3 to M7 of the top cell, with M2 and the M8/M9
mesh left out. The macro row lies along the north edge. `runs/eco_kit.png` is the same view of
the kit-update ECO.

## Targets and results

The table gives the figures of release 1.0, whose layouts have the narrower core. Since commit
7537ed4 the flow widens the core inside the same die, so that the cells start at 53% (Status),
and the design is being closed again on that floorplan. Its layout is not signed off yet, and
only the starting utilization in the table comes from it.

The frozen design's figures come from the whole `make signoff` of eco-3 (commit a67227b, RTL of
commit 0f87251): `signoff run --record` (SIGNOFF PASS) and the own checks. The kit-update ECO's
figures come from `make signoff-eco` of kit-1, run beside it on the same commit; its only
failing check was `record`, for want of a row, and a whole `signoff run --record` of
`affine_mc_eco` on commit 3d6ac5f then gave SIGNOFF PASS. Both were built stage by stage. A
rebuild of both levels from a clean checkout of commit 993157f (clean-1 and clean-2,
`runs/clean_rebuild.rst`) gave the same figures wherever they were compared: setup and hold at
every corner and mode, clock slew, power, the ECO's changed instances and banned count, the
SLVT share, the chains, the reset check and the idle ratios; sign-off's `record` check found
its 22 main figures of each level within 2% of `runs/signoff.csv`. The release runs of both
configurations on that rebuild (section Release 1.0) gave the same sign-off figures again; a
first release run of `affine_mc_eco` failed its `rtl` check once, and a second passed.

| Target (specification) | Limit | Frozen design (eco-3) | Kit-update ECO (kit-1) | Status |
|---|---|---|---|---|
| Throughput on hits, all-hit uni and bi workload | at most 6.0 cycles per subblock-direction | 5.0 | same RTL | met |
| Uni hit latency, command to first beat | at most 28 cycles | 26 | same RTL | met |
| Miss streaming at 128 cycles of fabric latency | at most 8 cycles per subblock-direction | 7.375 (stream), 7.156 (128x128 bi unit) | same RTL | met |
| Every beat against the reference model | all runs | 12 runs, 0 mismatches | same RTL | met |
| Line and branch coverage | at least 90% | 100% of lines, 99.885% of branches | same RTL | met, checked in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | same RTL | met; three survivors, see below |
| Synthesized cells | sign-off ceiling 153,000 (estimate 51,000) | 148,370 (133,530 without buffers and ties) | 152,137 in the frozen layout netlist, which stands for synthesis (134,068 without buffers and ties) | met; 2.9 times the estimate |
| Outline | die at most 40,670 um2, 1.6:1 | die 253.584 x 160.380 um (40,670 um2), core 1.597:1 | kept: 40,670 um2 | met |
| Starting utilization | 53% | 54.85% of the frozen core | | open in the signed-off layouts; met by the flow since the core was widened: 53.18% in place-10, whose layout is not yet signed off |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | no failing endpoint | +27.0 ps (func), +7,061 ps (shift) | +24.8 ps (func), +7,043 ps (shift) | met |
| Hold at every corner | no failing endpoint | +14.7 / +6.2 / +1.25 ps at SS / TT / FF (func); +16.4 / +6.3 / +1.18 ps (shift) | +17.6 / +8.9 / +3.1 ps (func); +19.3 / +9.0 / +3.1 ps (shift) | met |
| Setup reserve for the kit update | at least 20 ps at SS | +27.0 ps | used: +24.8 ps left | met |
| Registers on port paths | within 50 ps of the mean clock arrival | 39.4 ps at SS | 41.8 ps at SS | met |
| Clock pin slew | at most 60 ps at TT | 30.3 ps | 31.5 ps | met |
| SLVT share | at most 25% of cells | 450 of 152,137 cells (0.30%) | 545 of 152,263 cells (0.36%) | met |
| Electrical (slew, capacitance) | Liberty and SDC limits | 0 pins over; worst slew 283 ps against 320 | 0 pins over; worst slew 294 ps | met |
| Routing | no overflow, no router marker | 0 opens, 0 violations, 0 shorts | 0 opens, 0 violations, 0 shorts | met |
| Scan shift through 16 chains | every chain shifts | 16 chains of 1,264 to 1,265 flops, all 20,233 scan flops | 16 chains, all 20,233 scan flops | met |
| Four-state reset | no control output unknown after reset | 10 of 10 known | 10 of 10 known | met |
| Static IR drop | at most 2.5% per rail | 2.28% (VDD), 2.22% (VSS) | 2.28% (VDD), 2.22% (VSS) | met |
| Power at SS under the workload | sign-off | 71.8 mW | 72.1 mW | met |
| Idle power | at most 15% of cell power under the workload, at SS | 4.8% (2.885 mW idle over 60.479 mW busy, standard cells) | 4.7% (2.895 mW over 60.957 mW) | met |
| LVS, DRC, equivalence, crossings, grid, macros, placement, gate-level simulation, SDC | sign-off | PASS (gatesim 24 of 24) | PASS (gatesim 24 of 24) | met |
| Final netlist against the RTL | sign-off `rtl` | PASS, no register listed as retimed; 20,277 of 20,355 registers proved, the rest on random runs | PASS; 20,275 of 20,355 registers proved | met |
| Banned cells (kit update) | none | 126 AOI221x1 (the ECO's input) | 0 of 152,272 instances | met in the ECO |
| Ports, pins, pin order, outline kept by the ECO | sign-off `[frozen]` | | 0 changes to ports, pins, pin order and outline | met |

## Status

The specification, the port and register document, the design review table with its reviews
and the integration notes are in `doc/`. Every unit is written at full size, and the
self-checking top-level bench (twelve runs, written from the specification independently of
the RTL) matches every output beat with the reference model. The Murphi models of the tile
protocol pass, and eleven deliberately broken variants each fail (`make model`, outside CI).

Closed, for release 1.0 (commit 993157f):

- The frozen design `affine_mc` is signed off: eco-3 gives SIGNOFF PASS (28 checks pass, the
  rest not applicable) and passes the own checks. eco-3 is route-3 with eco-2's Vt swaps and a
  routed ECO (`runs/eco_routed.rst`): 55 hold buffers on inputs that were short of hold at FF
  or SS (among them the six `scan_in` ports that eco-2 missed by up to 13.6 ps), a twin of the
  BUFx10 that drove 97 loads in `u_prof`, and a buffer on a scan connection over the slew
  limit at SS. The routed ECO edits at FF and then at SS, one corner a session, and routes the
  113 changed nets with one sweep for the nets without wires and the router's repair
  iterations (31 minutes, 46.9 GB at 14 threads).
- The kit update is taken by ECO (kit-1, `eco/README.rst`) on eco-3's database: 126 AOI221x1
  became an AO22 and a NOR2 each, 784 nets were routed again, and 94 cells moved to SLVT under
  the new capacitance. `affine_mc_eco` gives SIGNOFF PASS (29 checks pass, the rest not
  applicable; `signoff run --record` on commit 3d6ac5f) and passes the own checks, with no
  banned cell left. The frozen check finds no change to ports, pins, pin order or outline, and
  counts 126 cells added, 217 resized, 126 moved and 1,462 nets routed again. The ECO's
  hand-off views are built (`make eco-views`).
- Both levels rebuild from a clean checkout of commit 993157f and sign off there
  (`runs/clean_rebuild.rst`): clean-1 gives SIGNOFF PASS for `affine_mc`
  (`runs/clean1_signoff.txt`) and clean-2 SIGNOFF PASS for `affine_mc_eco`
  (`runs/clean2_signoff.txt`), each with every own check passing and with eco-3's and kit-1's
  figures; the stages repeat exactly at their pinned thread counts.

Open and weak points:

- The layout of the current floorplan (wider core, since commit 7537ed4) is not closed.
  route-4 is routed and filled with no router violation, and its Vt swaps are listed (+26.9 ps
  at SS after them, `runs/core_widening.rst`); the routed ECO, the sign-off of both levels and
  their own checks are still to run on it.
- The `rtl` check of sign-off failed once on the ECO's database (release-2, section Release
  1.0) and passed in three other runs on the same database and configuration; the cause of
  that one failure is not known.

- Starting utilization: the signed-off layouts of release 1.0 start at 54.85% of their core
  against 53%, because the queues of 48 and 12 that meet the miss-streaming goal grew the
  cells after the outline was frozen. The flow now keeps the frozen die and widens the core
  into the die's margin (0.432 um to the west and east edges, 0.81 um to the north and south
  ones; specification, Outline), which gives 53.18%, and the row is gone from
  `signoff/pending`. The chroma macros keep their place in the strap pattern and an M8 strap
  pair runs over the macro row, for the static drop (design review, finding 28). The whole
  design is being closed again on that floorplan (place-10 and later runs in
  `runs/README.rst`); until it signs off, the signed-off design is release 1.0's.
- The last misses were mended on the routed database, not at their causes: the flow repairs
  hold after the tree at FF alone, and its last design-rule repair comes before the global
  route's setup repair. A full rerun of the flow reproduces route-3 and then relies on the
  routed ECO. Hold at FF is thin (+1.2 ps).
- `make signoff` of both levels takes about ten hours on this machine kind (the detailed route
  alone 3 h 14 min), longer than a working session here. The rebuild from a clean checkout
  therefore ran in two parts on one build folder (`runs/clean_rebuild.rst`): clean-1's `make
  signoff` built and signed off the frozen design and was stopped with its session during the
  frozen level's own checks, which were then run beside it on the same database; clean-2's
  `make signoff-eco` then built and signed off the ECO level with its own checks. No single,
  uninterrupted `make signoff` of both levels has been run.
- Hold repair after the tree inserted 6,441 buffers; 4,554 serve scan inputs, because the
  chain order inside a tree is fixed before the tree and follows place, not leaf.
- Detailed routing of the whole design takes 1 h 40 min and 45 GB; the routed ECO needs about
  47 GB at 14 threads, the whole machine.
- Three mutants survive: two change nothing at the ports (a decode of an unreachable window
  offset in `luma_align`, and `csr.ack` without its core reset). The third, in the stage-free
  term of `luma_interp`, acts only when the interpolator's output row is held with its vertical
  stage empty and the next row ready. No run reaches that state, and `bipred_avg` is proved to
  refuse only row 0 of a uni subblock or row 1 of a list-1 subblock; the rest of the
  unreachability argument is not proved.
- Bench: the race that the reset fix removes cannot be shown in simulation and rests on the
  structure that sign-off's crossings check reads. The bench does not read the tiles' pin
  counts, which the specification bounds at 62 of 63 (design review, finding 16).
  `test=lone_cu` holds the pace after a stall to its read bound of 5n - 3 cycles, with no
  margin.
- The size is 2.9 times the estimate; leaf clock gates on the large register groups are not in
  the RTL.
- Icarus rejects several units, so the four-state reset check runs on the netlist.
- The design is one level, so flat timing across a hierarchy does not apply.

## Release 1.0

Release 1.0 is the design of commit 993157f (RTL, constraints, flow, ECO scripts and sign-off
configurations; later commits change only documents and run records). Its figures come from
the databases that clean-1 and clean-2 built from a clean checkout of that commit, and from
runs of `signoff run --release` against those databases, each into its own folder:

| Run | Configuration and command | Result |
|---|---|---|
| release-1 (commit 8b62a78) | `signoff run signoff/affine_mc.toml --release -j 6 --out build/signoff/release-affine_mc` | SIGNOFF PASS: 29 checks pass, lock among them; frozen, antenna, rebuilt, levels and faults not applicable (`runs/release_affine_mc.txt`) |
| release-2 (commit 8b62a78) | `signoff run signoff/affine_mc_eco.toml --release -j 4 --out build/signoff/release-affine_mc_eco` | SIGNOFF FAIL: 29 checks pass, `rtl` fails (`runs/release_affine_mc_eco_1.txt`) |
| release-3 (commit 55715e3) | the same command with `-j 14`, alone on the machine | SIGNOFF PASS: 30 checks pass, lock among them; antenna, rebuilt, levels and faults not applicable (`runs/release_affine_mc_eco.txt`) |

Both configurations pass the release bars (release-1 and release-3), with the figures of the
target table: setup +27.0 ps and +24.8 ps at SS, hold at FF +1.25 ps and +3.1 ps, power 71.8 mW
and 72.1 mW.

release-2 ran beside clean-2's sign-off and release-1. Its `rtl` check read the RTL a second
time, optimised, found 98 registers of `luma_interp` (the filters' `fraction` bits) without a
partner in the netlist, and reported every difference as coming through them. The same check
on the same database and configuration passed in clean-2's sign-off (20,261 of 20,355
registers proved), in release-3 (20,275 proved) and in release-1; none of them made the
optimised read. Why release-2 took that read was not found: the check's folder keeps its read
scripts and ABC's lines, not its choice of steps. Nothing was changed between release-2 and
release-3. The failure stays listed among the weak points.

Closed: every sign-off check of both configurations at the release bars, and the own checks of
both levels (floorplan and scan targets, SLVT share, scan shift, four-state reset, idle power
ratio, and for the ECO the banned cells and the changed instances), run in clean-1 and clean-2.

Open: the starting utilization of release 1.0's layouts, 54.85% against 53%, which the own
floorplan check listed in `signoff/pending` under the project's own key
`floorplan_utilization` and which sign-off does not judge; the weak points listed under
Status. Later commits widen the core to meet 53% (Status), which needs the layout closed
again, so release 1.0 keeps its figures.

## RTL freeze

The RTL was frozen at commit 21745ce with the outline that it fixes: a die of 253.584 x 160.380
um around a core of 249.264 x 156.060 um (1.597:1, 53.0% at the floorplan). After the freeze an
RTL change needs a reason from a report, a review finding or a failing test. One change has
been made since: commit 0f87251 deepens the luma and chroma queues from 32 and 8 entries to 48
and 12, because the miss-streaming goal failed (8.53 and 8.49 against 8), with a fresh reading
of the change in the design review (finding 16). The bench changes since the freeze add checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file; `affine_mc.sv` is the top |
| `tb/` | self-checking top-level bench, reference model, frame-buffer model, macro model |
| `model/` | Murphi models of the tile allocation, pin and fill protocol (`make model`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | run-time macro view, own sign-off checks, clock report, layout pictures |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification with floorplan and clocking, ports and registers, integration notes, design review |
| `runs/` | run table, run records, pictures and report excerpts |
| `eco/` | the kit-update ECO: the script that derives the update from the installed platform, the edits, the make rules and their notes |
| `tests/` | inputs that the project's own checks are tried on (`tests/cases/`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it counts as signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`, and Debian's `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks: `signoff run signoff/affine_mc.toml --only lock,design,bench,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `route`, `eco`, `eco-route`, `final`, `gds` | the flow stages, each saving a database under `build/flow/` (the Vt ECO saves lists of swaps; the routed ECO, `flow/eco_route.mk`, applies them to the routed database, edits at FF and then SS, and routes the changed nets); a stage reruns when the content of its inputs changes; OpenROAD runs with `THREADS` (8) threads, the detailed route with `ROUTE_THREADS` (14) and the routed ECO's detailed route with `ECO_ROUTE_THREADS` (14), each alone on the machine (about 47 GB) |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC |
| `make signoff` | both levels in turn: the frozen design (`make signoff-frozen`: the whole `signoff run` of `affine_mc` and then the project's own checks) and the kit-update ECO (`make signoff-eco`); it fails if either does |
| `make signoff-eco` | the kit-update ECO alone (`affine_mc_eco`), with two more own checks: no banned cell, and the changed instances from sign-off's frozen check |
| `signoff run signoff/NAME.toml --release -j N --out build/signoff/release-NAME` | the release bars on a level that `make signoff` has built, NAME `affine_mc` or `affine_mc_eco`, each into its own folder (section Release 1.0) |
| `make clock-report-STAGE` | clock latency and skew of a stage's database at each corner |
| `make model` | the protocol models (outside CI) |
| `make kit-update` | the kit update derived from the installed platform into `build/kit_update/`: banned cells, scaled layer RC and extraction rules (`eco/README.rst`) |
| `make check-banned BANNED_NETLIST=...` | fails if a netlist uses a banned cell |
| `make eco-kit`, `make eco-kit-gds`, `make eco-views` | the kit-update ECO on the frozen database into `build/flow_eco/`, its GDS and its hand-off views |
