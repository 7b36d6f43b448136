# Megaclite-MAU

Megaclite-MAU is one ingress pipeline of a low-latency switch: eight
speculative match-action stages in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C). Each stage applies three candidate tables to a 384-bit header
vector in parallel and commits only the actions whose gateway predicate and
table dependencies hold. The stage is one hardened tile, `mau_tile`, placed
eight times in the top level, `mau_top`, which retimes the header between
stages, holds the configuration port and collects errors. Configuration is
held in flip-flops under a SEC-DED code with a scrubber.

![placed tile](runs/pictures/tile_place.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (structure,
clocking, floorplan, budgets, power), `interface.rst` (ports, registers and
behaviour), `integration.rst` and `design_review.rst`.

## Status

The design is **not signed off**. Both levels are placed at full size; the
tile is being taken through the clock tree and routing. Figures below come
from commit `757a2fe` for the RTL and flow unless another run is named, and
each names the command that made it.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1.06 G vectors/s | 1.0604 | `make sim TEST=workload` (FIGURE throughput_gvps) |
| pipeline latency | at most 50 cycles | 41 | same run (FIGURE latency_cycles) |
| stage latency | at most 5 cycles | 4 | same run, per stage |
| tile cells | planned 26,000, ceiling 52,000 | 24,122 placed (25,542 synthesized) | `make tile`, `runs/sizing.rst` |
| top's own cells | planned 16,000, ceiling 32,000 | 12,828 placed | `make top` |
| tile setup at SS, placed | WNS no worse than -47 ps | -8.6 ps | `make tile`, `build/tile/reports/3_place_summary.txt` |
| top setup at SS, placed | WNS no worse than -47 ps | +83.4 ps | `make top`, placed against the tile's placed views |
| tile utilization | 52% at floorplan | 52.9% | `make tile` |
| SLVT share | at most 32% per level | tile 3.2%, top 1.1% | placed netlists |
| bench | every run passes | 11 of 11 | `make sim`, `signoff run ... --only lock,design,bench` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (top) | `signoff run signoff/mau_top.toml --only mutants` |
| setup and hold, both modes, SS and FF, routed | 0 ps or better | not measured yet | |
| skew | 80 ps in a tile, 100 ps across | not measured yet | |
| static IR drop | 0.8% tile, 1.6% top, at the measured power | not measured yet | |
| clock buffer supply | 1.6% at the measured power | not measured yet | |

Open items stand in `signoff/pending`.

## Building

The tools are the installed ones: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, GNU make, Python 3.11
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and can be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench and mutants at both levels, the tile through placement with its floorplan checks, early sign-off at both levels |
| `make sim`, `make sim TEST=workload` | the testbench on the RTL with Verilator |
| `make sim-tables` | the bench at 3, 4 and 5 tables |
| `make tile`, `make top` | each level through detailed placement |
| `make xcheck` | four-state reset simulation in Icarus |
| `make scan-sim LEVEL=tile NETLIST=build/tile/3_place.odb` | a pattern through every scan chain |
| `make check-cases`, `make top-check-cases`, `make checks-cases` | each own check on an input that must fail |

`.ci/run` installs what these use and runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the clock gate's simulation model |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, pins, scan, placement and later stages, by level |
| `checks/` | the project's own checks that sign-off does not make |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the sources and bench of each level, for sign-off |
| `runs/` | the table of runs and the records of runs that decided something |
| `tests/cases/` | inputs that each own check must reject |
