# Sanidine-MC

Sanidine-MC is the affine and subblock motion compensation unit (`affine_mc`) of an 8K H.266
television decoder, Main 10 and 4:2:0. It takes coded-unit commands from the motion-vector
stage, derives a vector for each 4x4 luma subblock, fetches reference samples through a
16-tile cache filled by 256-bit AXI4 reads, interpolates with the 6-tap luma and 4-tap chroma
filters, refines luma with PROF, averages bi-prediction with BCW weights and delivers 4x4
blocks to reconstruction. The decoder carries two units, one per pipeline. The unit is one flat
level on ASAP7 at 1.0 GHz with nine `fakeregfile_128x64` macros.

![Placed design](runs/place.png)

The picture shows the placed design of run place-4 (`runs/README.rst`), with the six luma
macros in three facing pairs and the three chroma macros along the north edge.

## Targets and results

Figures come from commit 9ebb7a5: the bench from
`signoff run signoff/affine_mc.toml --only lock,design,bench`, the flow from `make place`
(run place-4 in `runs/README.rst`). Placement is the furthest stage run so far, so every
target that needs a clock tree, routing or extracted parasitics is not measured yet.

| Target (specification) | Limit | Measured | Status |
|---|---|---|---|
| Throughput on hits, all-hit uni and bi workload | at most 6.0 cycles per subblock-direction | 5.001 (`test=workload`) | met |
| Uni hit latency, command to first beat | at most 28 cycles | 25 (`test=workload`) | met |
| Miss streaming at 128-cycle fabric latency | at most 8 cycles per subblock-direction | 16.2 (`test=miss_stream`) | open, bound by the fabric's 32 outstanding bursts; see below |
| Every beat against the reference model | all runs | 11 runs, 0 mismatches | met |
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | 0.0 ps, no failing endpoint at placement, ideal clock | met at placement; not routed |
| SLVT share | at most 25% of cells | 11 of 138,954 cells | met at placement |
| Starting utilization | 53% | 53.0% | met |
| Outline | 1.6:1 rectangle | 249.3 x 155.5 um (1.60:1) core | met |
| Cell count | estimate 51,000; sign-off ceiling 153,000 | 142,171 synthesized | over the estimate; the specification's size is corrected |
| Hold at FF, clock skew, slew | sign-off | not run | open |
| Static IR drop | at most 2.5% per rail | not run | open |
| Idle power | at most 15% of cell power under the workload | not run | open |
| Routing, DRC, LVS, antennas | sign-off | not run | open |
| Kit-update ECO | banned cells removed, sign-off | not started | open |


## Status

The specification, the port and register document, the design review table and the
integration notes are in `doc/`. Every unit is written at full size, and the self-checking
top-level bench (eleven runs, written from the specification independently of the RTL)
matches every output beat with the reference model. The Murphi models of the
tile protocol pass, and nine deliberately broken variants each fail (`make model`, outside
CI). The design is placed on its designed floorplan and meets setup at the slow corner
before the clock tree.

The design is not signed off. These items are open:

- `test=miss_stream` fails and stands in `signoff/pending`. The run's reads alone need 15.3
  cycles per subblock-direction at one burst per 4 cycles, so the limit of 8 needs a larger
  cache or more outstanding reads, which is an architecture change.
- The size is 2.8 times the estimate. Leaf clock gates on the large register groups are the
  next step; the specification's Size section gives the breakdown.
- The `edges` run builds its 4 KB-split case at x = 18 tc + 4, which is not a multiple of 4
  for odd tile columns. The sign-off seed does not draw such a column, but other seeds do and
  then fail; the bench must place that case on a legal position.
- Mutants and coverage are not in CI yet. A merged line and branch coverage build of the
  bench gave 85.9% of lines and 94.2% of branches before the last RTL changes.
- The flow is closed through placement. The clock tree has had one trial run (below);
  routing, GDS, the hand-off views, `make signoff`, the full `signoff run`, the scan shift simulation, the four-state reset simulation, the idle power
  ratio and the kit-update ECO are not run. Icarus rejects several units (loop indices into
  multi-dimensional packed arrays, and an elaboration crash on `ref_fill`), so the four-state
  simulation will need either those forms rewritten or a netlist run.
- A first clock-tree run (cts-1, on an earlier placement) ended at -5.7 ps of setup and
  -466 ps of hold at the fast corner, with insertion delays from 219 to 790 ps. The tree is
  not yet balanced across the unit clock gates (`runs/cts_first.rst`).
- The design is one level, so flat timing across a hierarchy does not apply.


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file; `affine_mc.sv` is the top |
| `tb/` | self-checking top-level bench, reference model, frame-buffer model, macro model |
| `model/` | Murphi models of the tile allocation, pin and fill protocol (`make model`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | run-time macro view, layout picture, floorplan and scan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it counts as signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, and Debian's `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks: `signoff run signoff/affine_mc.toml --only lock,design,bench`, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database under `build/flow/` |
| `make model` | the protocol models (outside CI) |
