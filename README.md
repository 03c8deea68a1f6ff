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
(`abe_engine`) with fourteen SRAM macros, in an outline of 631.4 x 105.3 um
(6.0:1).

![Floorplan of the routed engine in run release-1, wires and fill left out: the row-statistics and sink macros in the west strip, the input buffer's four columns of two macros, the four staging macros, the east strip, and the eight tiles over their spine](doc/images/abe_engine_floorplan.png)

## Status

Release 1.1. Both levels are signed off in one run: `make signoff` from a
clean checkout of commit c912539 with `build/` empty (run release-2) gave
SIGNOFF PASS at `abe_tile` and at `abe_engine`, and the project's own checks
passed on that layout. Release 1.1 shortens the clock tree of release 1.0
(run release-1, commit cfca897) and cuts hold repair from 6,200 to 1,973
cells, with no change of function, ports, pins or outline
(`runs/clock_recovery.rst`). `signoff/pending` is empty. Figures that rest
on the SRAMs' typical-only views (power, drop, macro timing) are estimates.
`doc/release.rst` lists both releases, their views and what stays open, and
`runs/runs.rst` gives the commit of every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns | tile +36.4 ps; engine +56.3 ps | release-2 |
| Hold at SS and FF | no negative slack | tile +9.8 (FF) ps; engine +6.6 (FF) ps | release-2 |
| Flat timing, top stall and broadcast registers to every tile register | met at SS with OCV | +149.3 ps setup worst (tile 7); hold +168.5 ps at SS, +55.7 ps at FF | own check, release-2 |
| Clock skew across the hierarchy | 100 ps | 46.2 ps SS, 33.6 TT, 30.8 FF over 16,118 flip-flops | own check, release-2 |
| Mean core-clock arrival, top registers | 450 ps budgeted in the plan | 437.8 ps SS, 269.2 ps FF (624 and 380 in release 1.0) | release-2 |
| Hold cells at the top | at most 3,000 in release 1.1 | 1,973 (6,200 in release 1.0) | own check, release-2 |
| Throughput, `ds_per_kcycle_over_lanes` | at least 8000 | 8000 | engine bench, workload run |
| Latency, beat in to dS out | at most 24 cycles | 19 cycles (10 + 9 lane stages), 20 after a yielded read | engine bench |
| Tile utilization | 60%, held to 5 points by the floorplan check | 62.5% at placement, 64.0% routed with taps, met | release-2 |
| Channels between tiles | at most 10 um | 5 um | release-2 |
| Outline | about 6:1 | 631.4 x 105.3 um, 6.0:1, 66,483 um2 (at most 66,900) | release-2 |
| Tile outline | at most 2,750 um2 | 33.7 x 79.9 um, 2,693 um2 | release-2 |
| SLVT share | at most 35% | 0% (no SLVT cell is used) | own check, release-2 |
| Static IR drop | 1% tile, 2% engine | tile 0.11%; engine 0.66% (estimate) | release-2 |
| Power | below release 1.0's 169.4 mW | engine 169.2 mW (estimate) | release-2 |
| Tile cells | 24,000 planned | 11,237 synthesized, 12,191 placed | release-2 |
| Top cells | 16,000 planned | 22,428 synthesized, 34,276 placed, 4,764.4 um2 (5,056.3 in release 1.0) | release-2 |

The two results beside closure:

- Credit withdrawal (`runs/credit_withdrawal.rst`): the engine bench's
  credit run withdraws credit at random cycles (388 and 461 withdrawals,
  66 and 96 stall episodes for seeds 2 and 3) and gets bit-exact dS with no
  beat lost or repeated, on the RTL and on the final netlists of both levels
  of run release-2. Two planted faults, a beat dropped and a beat repeated at a
  stall, make it fail.
- Flat timing (`runs/flat_timing.rst`): from the stall and broadcast
  registers to the 1,552 tile registers they reach, setup at SS +149.3
  ps worst, hold +168.5 ps at SS and +55.7 ps at FF (run release-2).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It checks that the tools are installed, compares the locked limits, runs the
model's typed cases, runs the testbenches and mutants of both levels on the
RTL through the sign-off command, runs the credit-withdrawal run with its
planted faults, takes the tile through placement with its checks and proves
that netlist equal to the RTL, and judges the constraints of both levels
before routing. It takes about 7 minutes.

`make signoff` builds every level from the RTL to GDS, runs the sign-off
command on each with its figures recorded in `runs/signoff.csv`, builds and
loads the hand-off views, and runs the project's own checks on the final
layout (flat timing, skew across the hierarchy, SLVT share, four-state, scan
shift, tile utilization and channels, and the credit run on the final
netlists), and ends with the clock insertion by segment, the hold cells
and the clock networks' power. Run release-2 took 23 minutes on a machine
of 15 cores, with the thread counts that the flow fixes (8 for the tile's
stages, 4 for each engine stage and own check). `make views` builds the
hand-off views of both levels alone; `doc/integration.rst` lists them.

## What the project needs

- The sign-off command `signoff`, which judges every level; only SIGNOFF
  PASS is signed off.
- The synthesis, place-and-route, simulation and equivalence tools, the open
  tools and the ASAP7 kit. Which tool runs each step, and its version, is in
  `tools/README.rst`. Nothing outside `tools/` names them.
- A Python with the klayout module as `PYTHON_EXE` (default `python3`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, with `top.rst`), interface, integration notes, design review, release |
| `rtl/`, `sram/` | RTL, one module per file; simulation models of the macros |
| `model/`, `tests/` | bit-exact reference model and its typed cases; bad inputs of the own checks |
| `tb/` | self-checking engine testbench, tile testbench, unit tests |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and their make includes |
| `scripts/` | own checks: flat timing, skew, SLVT share, four-state, scan shift, floorplan; the pin list |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and records |
| `tools/` | tool layer |

## Open items

- Hold at FF in the engine passes sign-off by 6.6 ps, below the flow's own
  10 ps margin: the flow times both corners with one reference register for
  the port budgets and balances the clock chain at SS only
  (`doc/design_review.rst`, rows K4 and K5).
- The top's clock network takes 0.2 mW more than in release 1.0.
- The top supports `LANES` = 2 only; the tile supports 1 and 2.
- No typical timing view of the engine is written.
- The staging figures of the credit run (stall episodes, occupancy) are
  measured on the RTL only; the netlists keep no probe point.
- The tile bench and the unit benches still draw from one random generator,
  so their seeds do not replay across simulators. The testbench is locked
  for this release, so this stays a known weakness.
- The picture above is of run release-1; the floorplan it shows is
  unchanged in release 1.1.
