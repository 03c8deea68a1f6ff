# Pediment-ABE

Pediment-ABE is the softmax-backward engine for attention with a learned
sink that sits beside each matrix core of the training accelerator. It takes
score and dP beats (16 FP32 key columns each) from the matrix core,
recomputes P = 2^(S - L) with a table-and-interpolation exp2, forms
dS = P (dP - D) rounded once to BF16, and returns 16 dS per beat on a
credit link in arrival order. Once per flagged row it adds the head's sink
term -2^(s - L) D into an FP32 partial held in an SRAM that software reads
over APB. Results are bit-exact against the reference model in `model/`.

The engine is hardened on ASAP7 at 1.111 ns (0.9 GHz, SS, 0.63 V, 100 C) as
eight placements of one tile (`abe_tile`, two lanes) and a top level
(`abe_engine`) with fourteen SRAM macros.

![The routed engine, flow of commit e707ffb: statistics and sink macros, dS staging and input buffer on the west, the eight tiles on the east](doc/images/abe_engine_routed.png)

## Status

Both levels are signed off. The tile (`abe_tile`) ended SIGNOFF PASS at
commit 082dfdb (run tile-signoff-3), and the engine (`abe_engine`), built
around that tile, ended SIGNOFF PASS at commit 7d2da0b (run
engine-signoff-3). The project's own checks (flat timing, skew across the
hierarchy, SLVT share, four-state and scan shift) pass on that layout.
`signoff/pending` is empty. RTL freeze is declared at commit 8298312 (see
`doc/plan.rst`, RTL freeze). Figures that rest on the SRAMs' typical-only
views (power, drop, macro timing) are estimates. `runs/runs.rst` gives the
commit of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns | tile +30.0 ps; engine +17.4 ps | tile-signoff-3, engine-signoff-3 |
| Hold at SS and FF | no negative slack | tile +9.2 ps; engine +13.7 ps (FF) | tile-signoff-3, engine-signoff-3 |
| Flat timing, top stall and broadcast registers to every tile register | met at SS with OCV | +128.0 ps worst (tile 7) | own check on engine-signoff-3's layout |
| Clock skew across the hierarchy | 100 ps | 41.2 ps SS, 29.7 TT, 24.0 FF over 16,115 flip-flops | own check on engine-signoff-3's layout |
| Throughput, `ds_per_kcycle_over_lanes` | at least 8000 | 8000 | engine bench, workload run |
| Latency, beat in to dS out | at most 24 cycles | 19 cycles (10 + 9 lane stages), 20 after a yielded read | engine bench |
| Tile utilization | 60% | 63.4% routed, taps included | tile-signoff-3 |
| Channels between tiles | at most 10 um | 5 um | engine-signoff-3 |
| Outline | about 6:1 | 579.5 x 115.3 um, 5.0:1 | engine-signoff-3 |
| SLVT share | at most 35% | 0% (no SLVT cell is used) | own check |
| Static IR drop | 1% tile, 2% engine | tile 0.13%; engine 0.76% (estimate) | tile-signoff-3, engine-signoff-3 |
| Power | | engine 166.6 mW (estimate) | engine-signoff-3 |
| Tile cells | 24,000 planned | 11,237 synthesized, 12,189 placed | tile-signoff-3 |
| Top cells | 16,000 planned | 22,320 synthesized, 38,141 placed | engine-signoff-3 |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It compares the locked limits, runs the model's typed cases, runs the
engine testbench and mutants on the RTL through the sign-off command, takes
the tile through global placement with its checks, proves that netlist
equal to the RTL, and judges the constraints of both levels before routing.

`make tile-signoff` takes the tile from RTL to GDS and runs its whole
sign-off. The engine's stages are `make engine-place` and the targets in
`flow/engine.mk`. The project's own checks are in `scripts/checks.mk`.

## What the project needs

- The sign-off command `signoff`, which judges every level; only SIGNOFF
  PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools, the open
  tools and the ASAP7 kit. Which tool runs each step, and its version, is in
  `tools/README.rst`. Nothing outside `tools/` names them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, with `top.rst`), interface, design review |
| `rtl/`, `sram/` | RTL, one module per file; simulation models of the macros |
| `model/`, `tests/` | bit-exact reference model and its typed cases |
| `tb/` | self-checking engine testbench, unit tests, pending misses |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and their make includes |
| `scripts/` | own checks: flat timing, skew, SLVT share, four-state, scan shift, floorplan |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and records |
| `tools/` | tool layer |

## Open items

- The outline is 5.0:1 instead of about 6:1, because the tile is half its
  planned size.
- The top supports `LANES` = 2 only; the tile supports 1 and 2.
- The core scan outputs meet their 445 ps budget only on extracted wires;
  on global routes they miss by up to 60 ps, and the flow's global-route
  floor is set to let them through.
- 8,766 hold buffers sit mostly on the score inputs.
- `scripts/flat_design.tcl` uses a linking option that only the layout tool
  in `tools/` has.
