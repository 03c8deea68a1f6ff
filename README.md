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

![The placed engine: sink and statistics macros, dS staging and input buffer on the west, eight tiles on the east](doc/images/abe_engine_placed.png)

## Status

The figures below come from the runs named in `runs/runs.rst`, at the
commits given there. The design is **not signed off**: no level has reached
SIGNOFF PASS yet, and the open items are listed in `signoff/pending` and
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns | tile +28.0 ps after routing; engine -56.1 ps at placement | tile-pass-1, engine-place-1 |
| Hold at SS and FF | no negative slack | tile +10.8 ps (FF) after routing; engine not routed | tile-pass-1 |
| Throughput, `ds_per_kcycle_over_lanes` | at least 8000 | 8000 | engine bench, workload run |
| Latency, beat in to dS out | at most 24 cycles | 19 cycles (10 + 9 lane stages) | engine bench |
| Tile utilization | 60% | 62.9% after routing | tile-pass-1 |
| Channels between tiles | at most 10 um | 5 um | engine-place-1 |
| Outline | about 6:1 | 579.5 x 115.3 um, 5.0:1 | engine-place-1 |
| SLVT share | at most 35% | 0% (no SLVT is used) | own check |
| Static IR drop | 1% tile, 2% engine | engine estimate 1.42% VDD, 1.22% VSS | engine-place-1 |
| Clock skew across the hierarchy | 100 ps | tile 6.7 ps; engine tree not built | tile-pass-1 |
| Tile cells | 24,000 planned | 12,181 placed, 11,232 logic | tile-pass-1 |
| Top cells | 16,000 planned | 40,783 placed | engine-place-1 |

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

- The engine testbench fails its start-up check under the sign-off
  command's Verilator build, so bench, coverage, mutants, gate simulation,
  power and drop are open on both levels.
- The engine has not been through the clock tree, routing or a whole
  sign-off run.
- The outline is 5.0:1 instead of about 6:1, because the tile is half its
  planned size.
