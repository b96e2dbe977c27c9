# Sanidine-MC

Sanidine-MC is the affine and subblock motion compensation unit (`affine_mc`) of an 8K H.266
television decoder, Main 10 and 4:2:0. It takes coded-unit commands from the motion-vector
stage, derives a vector for each 4x4 luma subblock, fetches reference samples through a
16-tile cache filled by 256-bit AXI4 reads, interpolates with the 6-tap luma and 4-tap chroma
filters, refines luma with PROF, averages bi-prediction with BCW weights and delivers 4x4
blocks to reconstruction. The decoder carries two units, one per pipeline. The unit is one flat
level on ASAP7 at 1.0 GHz with nine `fakeregfile_128x64` macros.

![Routed design](runs/route.png)

The picture is the GDS of eco-8, the signed-off frozen design of the current RTL (`runs/README.rst`),
drawn by `scripts/gds_image.py` (`make pictures`): wires and straps on M3 to M7 of the top
cell, with M2 and the M8/M9 mesh left out. The macro row lies along the north edge.
`runs/eco_kit.png` is the same view of the kit-update ECO kit-5.

## Targets and results

The figures are those of the current RTL (commit 0713725) and the flow of commit faa122f.
`make signoff SIGNOFF_FLAGS=--record` built the frozen design eco-8 from route-7's saved stages
(synthesis to detailed route on commit 0713725) and the kit-update ECO kit-5 on it, and signed
off both levels side by side (`runs/register_file_reset.rst`). Both give SIGNOFF PASS
(`runs/eco8_signoff.txt`, `runs/kit5_signoff.txt`), and the own checks of both levels pass.

| Target (specification) | Limit | Frozen design (eco-8) | Kit-update ECO (kit-5) | Status |
|---|---|---|---|---|
| Throughput on hits, all-hit uni and bi workload | at most 6.0 cycles per subblock-direction | 5.0 | same RTL | met |
| Uni hit latency, command to first beat | at most 28 cycles | 26 | same RTL | met |
| Miss streaming at 128 cycles of fabric latency | at most 8 cycles per subblock-direction | 7.375 (stream), 7.156 (128x128 bi unit) | same RTL | met |
| Every beat against the reference model | all runs | 12 runs, 0 mismatches | same RTL | met |
| Line and branch coverage | at least 90% | 100% of lines, 99.886% of branches | same RTL | met, checked in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | same RTL | met; three survivors, see below |
| Synthesized cells | sign-off ceiling 153,000 (estimate 51,000) | 148,423 (133,534 without buffers and ties) | 152,544 in the frozen layout netlist, which stands for synthesis (134,171 without buffers and ties) | met; 2.9 times the estimate |
| Outline | die at most 40,670 um2, 1.6:1 | die 253.584 x 160.380 um (40,670 um2), core 252.720 x 158.760 um (1.592:1) | kept | met |
| Starting utilization | 53% | 53.22% of the core | same floorplan | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | no failing endpoint | +25.0 ps (func), +5,485 ps (shift) | +25.0 ps (func), +5,477 ps (shift) | met |
| Hold at every corner | no failing endpoint | +5.7 / +6.6 / +3.3 ps at SS / TT / FF (func); +6.8 / +6.9 / +3.3 ps (shift) | +9.5 / +9.0 / +3.8 ps (func); +8.4 / +8.4 / +3.8 ps (shift) | met |
| Setup reserve for the kit update | at least 20 ps at SS | +25.0 ps | used: +25.0 ps left after 180 setup swaps | met |
| Registers on port paths | within 50 ps of the mean clock arrival | 39.8 ps at SS, 32.4 ps at TT, 28.3 ps at FF | 35.6 ps at SS | met |
| Clock pin slew | at most 60 ps at TT | 31.8 ps | 32.8 ps | met |
| SLVT share | at most 25% of cells | 493 of 152,544 cells (0.32%) | 679 of 152,712 cells (0.44%) | met |
| Electrical (slew, capacitance) | Liberty and SDC limits | 0 pins over; worst slew 301 ps against 320 | 0 pins over; worst slew 307 ps against 320 | met |
| Routing | no overflow, no router marker | 0 opens, 0 violations, 0 shorts | 0 opens, 0 violations, 0 shorts | met |
| Scan shift through 16 chains | every chain shifts | 16 chains of 1,264 to 1,265 flops, all 20,234 scan flops | 16 chains, all 20,234 scan flops | met |
| Four-state reset | no control output unknown after reset | 10 of 10 known | 10 of 10 known | met |
| Static IR drop | at most 2.5% per rail | 1.43% (VDD), 1.42% (VSS) | 1.43% (VDD), 1.42% (VSS) | met |
| Power at SS under the workload | sign-off | 72.12 mW | 72.49 mW | met |
| Idle power | at most 15% of cell power under the workload, at SS | 4.8% (2.900 mW idle over 60.930 mW busy, standard cells) | 4.8% (2.918 mW over 61.437 mW) | met |
| LVS, DRC, equivalence, crossings, grid, macros, placement, gate-level simulation, SDC | sign-off | PASS (gatesim 24 of 24) | PASS (gatesim 24 of 24) | met |
| Final netlist against the RTL | sign-off `rtl` | PASS; 20,265 of 20,356 registers proved, the rest on random runs | PASS; 20,261 of 20,356 registers proved | met |
| Banned cells (kit update) | none | 168 AOI221x1 (the ECO's input) | 0 of 152,721 instances | met in the ECO |
| Ports, pins, pin order, outline kept by the ECO | sign-off `[frozen]` | | 0 changes to ports, pins, pin order and outline | met |

## Status

The specification, the port and register document, the design review table with its reviews
and the integration notes are in `doc/`. Every unit is written at full size, and the
self-checking top-level bench (twelve runs, written from the specification independently of
the RTL) matches every output beat with the reference model. The Murphi models of the tile
protocol pass, and eleven deliberately broken variants each fail (`make model`, outside CI).

Current RTL (commit 0713725), runs route-7, eco-7, kit-4, eco-8 and kit-5
(`runs/register_file_reset.rst`):

- Both levels were built from synthesis with an empty build folder, with `make route` on
  commit 0713725 and then `make signoff SIGNOFF_FLAGS=--record`, which went on from the saved
  stages. The flow, constraints and floorplan are those of eco-5 and eco-6, with three
  additions. The routed ECO now puts hold buffers in front of register and macro inputs that
  its Vt swaps cannot slow (13 at six chroma macro read addresses, worst hold at FF +3.3 ps).
  The Vt ECO at SS swaps the clock cells of late port registers to SLVT. `make signoff` runs
  the two sign-offs side by side.
- eco-7 and kit-4 (commit 9e9ba12, before the port-register swaps): `affine_mc_eco` gave
  SIGNOFF PASS, and `affine_mc` gave SIGNOFF FAIL on port skew at SS, 51.8 ps against 50. The
  tree had put the nine free-running registers of the top (`units_in_flight`, the core reset
  synchronizer and `core_reset_stages[1]`) behind a chain of LVT delay buffers.
- eco-8 and kit-5 (flow of commit faa122f, from route-7's saved stages in a second checkout):
  seven of those buffers took SLVT, and the latest port register lies 39.8 ps after the mean.
  `affine_mc` gives SIGNOFF PASS with 28 checks and `affine_mc_eco` SIGNOFF PASS with 29 (the
  rest not applicable), and every own check of both levels passes, with no banned cell left.
  The frozen check finds no change to ports, pins, pin order or outline, and counts 168 cells
  added, 343 resized, 168 moved and 1,783 nets routed again. `signoff/pending` lists only
  `ci_time`.
- The bench's csr_resets run offers 24 AXI4-Lite transfers around a core reset; it fails on
  the RTL of commit 33862a2 (three transfers taken on edge 3 with the register file in reset) and
  passes on the current one. `signoff run --only lock,design,bench,coverage,mutants` passes
  on commit 3f96a7c, with 28 of 30 and 19 of 20 mutants caught.
- CI with mutants took 1,907 s on its own machine, over the aim of about 20 minutes; it stands
  in `signoff/pending` as `ci_time`.

Closed on the RTL of commit 0f87251 and the wider core (commits b5b267a to 02df41f; runs route-5, eco-5, kit-2, kit-3,
release-4, release-5, views-1 and clean-3 in `runs/README.rst`, records in
`runs/core_widening.rst` and `runs/clean_rebuild.rst`):

- The frozen design `affine_mc` is signed off: eco-5 gives SIGNOFF PASS (28 checks pass, the
  rest not applicable) and passes the own checks (floorplan and scan targets, SLVT share,
  scan shift through all 16 chains, four-state reset, idle power ratio). The core is widened
  inside the frozen die, to 53.18% at the start, and `signoff/pending` was empty for it. Every routed
  session of the flow reads the SPEF before the constraints, so the port budgets count from
  the register that sign-off picks (design review, finding 30); the flow's last timing of
  eco-5 equals sign-off's (+25.3 ps setup and +9.3 ps hold at SS). The routed ECO adds 240
  hold buffers on input ports and routes the 481 changed nets in 24 minutes.
- The kit update is taken by ECO on eco-5's database (kit-3, commit 8b07fd9,
  `eco/README.rst`): 126 AOI221x1 became an AO22 and a NOR2 each, 779 nets were routed again (26 minutes at 14 threads), 56 cells moved to
  SLVT for setup under the new capacitance, and the new slew guard moved one buffer to SLVT.
  `affine_mc_eco` gives SIGNOFF PASS (29 checks pass, the rest not applicable; `make
  signoff-eco SIGNOFF_FLAGS=--record`, `runs/kit3_signoff.txt`) and passes the own checks,
  with no banned cell left. The frozen check finds no change to ports, pins, pin order or
  outline, and counts 126 cells added, 182 resized, 126 moved and 1,509 nets routed again.
  kit-2, the same ECO without the slew guard, failed sign-off's `electrical` check: six loads
  of one buffer's net at 320.7 ps against 320 (`runs/core_widening.rst`).
- One `make signoff` from a clean checkout (clean-3, commit 02df41f, `runs/clean_rebuild.rst`)
  built both levels from an empty build folder and signed them off in 4 h 36 min: SIGNOFF PASS
  for `affine_mc` (28 checks) and for `affine_mc_eco` (29 checks), and every own check of both
  levels passed. Every OpenROAD stage's log equals that of route-5, eco-5 and kit-3 once times
  are left out, and the frozen `final.odb` is eco-5's byte for byte. The sign-off figures are
  those in the table. The `lock` check has nothing to compare in a clone outside the project's
  folder; release-4 and release-5 ran it in the checkout.
- Release bars on the wider core: release-4, `signoff run signoff/affine_mc.toml --release -j 7
  --out build/signoff/release-affine_mc` on eco-5 (commit c0ef9ba), gives SIGNOFF PASS with 29
  checks, lock and record among them (`runs/release4_affine_mc.txt`). release-5, the same for
  `affine_mc_eco` on kit-3, ran beside it and gives SIGNOFF PASS with 30 checks, lock, frozen and record
  among them (`runs/release5_affine_mc_eco.txt`).
- The hand-off views of both levels are rebuilt on the wider core (views-1 on commit 02df41f:
  `make views` and `make eco-views`, each Liberty view in a session with one corner loaded;
  `runs/README.rst`, section Hand-off views). No top level reads them here.
- route-5 rebuilt the flow from synthesis on a new machine and repeated route-4 exactly
  through the global route; the detailed route, now pinned at 14 threads, gave route-4's
  router violations at every iteration in 38 minutes.

Open and weak points:

- The hand-off views of eco-8 and kit-5 were not written, and the release bars were not run on
  them.

- Hold at FF is thin in eco-8 and kit-5: +3.3 and +3.8 ps in both modes. The closure edits aim
  at 5 ps on input ports and at 3 ps, the Vt ECO's margin, at register and macro inputs.
- The `rtl` check of sign-off failed once on release 1.0's ECO database (release-2, section
  Release 1.0) and passed in every other run on that database and on eco-5, kit-3, eco-7, kit-4, eco-8 and kit-5 (clean-3 among them); the cause of that
  one failure is not known.
- The stages before routing still read the constraints before any parasitics; the routed
  sessions choose the port reference again.
- The detailed route and the routed ECO each need about 47 GB at 14 threads, the whole
  machine; the swap was not touched, with about 1 GB of memory left at the peak.
- Hold repair after the tree inserted 5,767 buffers in the functional mode (route-5). On the
  narrower core 4,554 of 6,441 served scan inputs, because the chain order inside a tree is
  fixed before the tree and follows place, not leaf; route-5's share was not counted.
- Three mutants survive: two change nothing at the ports (a decode of an unreachable window
  offset in `luma_align`, and `csr.ack` without its core reset). The third, in the stage-free
  term of `luma_interp`, acts only when the interpolator's output row is held with its vertical
  stage empty and the next row ready. No run reaches that state, and `bipred_avg` is proved to
  refuse only row 0 of a uni subblock or row 1 of a list-1 subblock; the rest of the
  unreachability argument is not proved.
- Bench: the race that the reset fix removes cannot be shown in simulation and rests on the
  structure that sign-off's crossings check reads. The bench's standing check on AXI4-Lite
  handshakes during a core reset allows one up to the third `clk_csr` edge, and only the 24
  core-reset offers of the csr_resets run hold the tighter bound. Those offers start at most
  four cycles after the fall of `rst_n`, hold the reset for nine cycles, change `rst_n` well
  clear of a clock edge and use only `ID` and `PITCH` with full strobes, with the answer
  channels always ready. The bench sees only the ports, so it cannot read the edge on which
  the register file enters a core reset: it takes edge 4 from the specification, and judges a
  transfer taken later by its SLVERR being raised on the handshake edge itself. A design that
  reset the register file on edge 5, or raised that SLVERR a cycle late, would pass it. A
  write is judged by its address handshake, which the front end takes together with the
  data. The bench does not read the tiles' pin counts, which the specification bounds at 62
  of 63 (design review, finding 16).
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

Both configurations pass the release bars (release-1 and release-3), with the figures of eco-3
and kit-1 on the narrower core: setup +27.0 ps and +24.8 ps at SS, hold at FF +1.25 ps and
+3.1 ps, power 71.8 mW and 72.1 mW.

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
Status. Later commits widen the core to meet 53%, and eco-5 and kit-3 close both levels on it
(Status); release 1.0 keeps its own figures.

## RTL freeze

The RTL was frozen at commit 21745ce with the outline that it fixes: a die of 253.584 x 160.380
um around a core of 249.264 x 156.060 um (1.597:1, 53.0% at the floorplan). After the freeze an
RTL change needs a reason from a report, a review finding or a failing test. Three changes
have been made since. Commit 0f87251 deepens the luma and chroma queues from 32 and 8 entries
to 48 and 12, because the miss-streaming goal failed (8.53 and 8.49 against 8), with a fresh
reading of the change in the design review (finding 16). Commit 33862a2 makes the AXI4-Lite
front end read the core reset one flop early, because a transfer offered as a core reset began
was taken one edge after the register file had entered reset and answered SLVERR
(`runs/front_end_reset.rst`). Commit 0713725 puts the register file into a core reset one
`clk` edge after the other registers, because a ready raised on edge 1 was still taken on
edge 3, the register file's first edge in reset (`runs/register_file_reset.rst`). The bench
changes since the freeze add checks.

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
| `make test` | the CI checks: `signoff run signoff/affine_mc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `route`, `eco`, `eco-route`, `final`, `gds` | the flow stages, each saving a database under `build/flow/` (the Vt ECO saves lists of swaps; the routed ECO, `flow/eco_route.mk`, applies them to the routed database, edits at FF and then SS, and routes the changed nets); a stage reruns when the content of its inputs changes; OpenROAD runs with `THREADS` (8) threads, the detailed route with `ROUTE_THREADS` (14) and the routed ECO's detailed route with `ECO_ROUTE_THREADS` (14), each alone on the machine (about 47 GB) |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC |
| `make signoff` | both levels: it builds the frozen design and the kit-update ECO on it, then runs their sign-offs side by side at 7 jobs each (`make signoff-frozen`: the whole `signoff run` of `affine_mc` and then the project's own checks; `make signoff-eco` the same for `affine_mc_eco`), with make's output in `build/signoff/make_frozen.log` and `make_eco.log`; it fails if either does |
| `make signoff-eco` | the kit-update ECO alone (`affine_mc_eco`), with two more own checks: no banned cell, and the changed instances from sign-off's frozen check |
| `signoff run signoff/NAME.toml --release -j N --out build/signoff/release-NAME` | the release bars on a level that `make signoff` has built, NAME `affine_mc` or `affine_mc_eco`, each into its own folder (section Release 1.0) |
| `make clock-report-STAGE` | clock latency and skew of a stage's database at each corner |
| `make model` | the protocol models (outside CI) |
| `make kit-update` | the kit update derived from the installed platform into `build/kit_update/`: banned cells, scaled layer RC and extraction rules (`eco/README.rst`) |
| `make check-banned BANNED_NETLIST=...` | fails if a netlist uses a banned cell |
| `make eco-kit`, `make eco-kit-gds`, `make eco-views` | the kit-update ECO on the frozen database into `build/flow_eco/`, its GDS and its hand-off views |
