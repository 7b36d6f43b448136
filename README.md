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

The design is **not signed off**. Both levels are at full size. The tile has
been through routing, GDS and a whole `signoff` run; the top is placed, its
clock tree is built and it routes globally with no overflow, but it has no
GDS and no whole sign-off run yet. RTL and flow figures come from commit
`757a2fe` (RTL) and the commits named in `runs/runs.rst` (flow); each row
names the command or run behind it.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1.06 G vectors/s | 1.0604 | `make sim TEST=workload`, FIGURE throughput_gvps |
| pipeline latency | at most 50 cycles | 41 | same run, FIGURE latency_cycles |
| stage latency | at most 5 cycles | 4 | specification and bench checks |
| tile cells | planned 26,000, ceiling 52,000 | 25,546 synthesized, 22,684 logic cells | tile sign-off run, `runs/tile_first_pass.rst` |
| top's own cells | planned 16,000, ceiling 32,000 | 8,935 synthesized, 12,828 placed | `make top` |
| tile setup, func, SS / TT / FF | 0 ps or better | -19.7 / +91.0 / +144.4 ps (-16.0 ps at SS in the second pass) | tile sign-off run, `runs/tile_first_pass.rst` |
| tile hold, func, SS / TT / FF | 0 ps or better | +22.1 / +14.2 / +4.7 ps | tile sign-off run |
| tile shift mode | 0 ps or better | setup +5.4 ns, hold +4.7 ps | tile sign-off run |
| top setup at SS | 0 ps or better | -14.9 ps after global route | `runs/top_first_route.rst` |
| top hold at SS / FF | 0 ps or better | +25.1 / +9.8 ps after global route | same |
| skew in a tile | at most 80 ps | 24.7 ps | tile sign-off run (clock_skew_ns) |
| skew across the block | at most 100 ps | 119.9 ps at SS after global route | `runs/top_first_route.rst` |
| tile clock offset from the spine | at most 10 ps | -29.3 ps at SS, -17.1 ps at FF | same |
| tile utilization | 52% at floorplan | 52.9% at floorplan, 62.4% routed | `make tile`, tile sign-off run |
| SLVT share | at most 32% per level | tile 3.6%, top 1.1% | `make cell-share` |
| static IR drop, tile | 0.8% at the measured power | 2.04% at 17.2 mW | tile sign-off run |
| static IR drop, top | 1.6% at the measured power | not measured | |
| clock buffer supply | 1.6% over both levels | not measured | needs the top's drop map |
| bench, coverage, mutants | every run; 90%; 26/30 and 14/20 | 11 of 11; 100% lines and branches; tile 29/30 and 19/20, top 29/30 and 20/20 | tile sign-off run, `signoff run ... --only mutants` |
| gate-level simulation, equivalence, DRC, LVS, crossings | pass | pass on the tile | tile sign-off run |

Open items stand in `signoff/pending`. `make top-back` currently stops in
the top's route stage: the tile delay trim after global routing inserts
buffers with `insert_buffer`, which crashes OpenROAD (signal 8 in
`dpl::Opendp::pointOffMacro`). The top's figures after global routing come
from the run before that trim was added.

## Building

The tools are the installed ones: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, GNU make, Python 3.11
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and can be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants at both levels, the tile through placement with its floorplan checks, early sign-off at both levels |
| `make sim`, `make sim TEST=workload` | the testbench on the RTL with Verilator |
| `make sim-tables` | the bench at 3, 4 and 5 tables |
| `make tile`, `make top` | each level through detailed placement |
| `make tile-back`, `make top-back` | each level through the clock tree, routing, GDS and views |
| `make signoff` | every level to GDS, then `signoff` and the own checks |
| `make xcheck` | four-state reset simulation in Icarus |
| `make flat-timing`, `make skew`, `make clock-supply`, `make cell-share` | the own checks across the hierarchy |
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
