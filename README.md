# Megaclite-MAU

Megaclite-MAU is one ingress pipeline of a low-latency switch: eight
speculative match-action stages in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C). Each stage applies three candidate tables to a 384-bit header
vector in parallel and commits only the actions whose gateway predicate and
table dependencies hold. The stage is one hardened tile, `mau_tile`, placed
eight times in the top level, `mau_top`, which retimes the header between
stages, holds the configuration port and collects errors. Configuration is
held in flip-flops under a SEC-DED code with a scrubber.

![routed top: eight tiles in two rows, the spine between them](runs/pictures/top_final.png)

The picture shows the routed top on M3 to M6, the tiles as their abstracts.
The routed tile is in `runs/pictures/tile_final.png` (M4 to M6).

The specification is in `doc/` (reStructuredText): `plan.rst` (structure,
clocking, floorplan, budgets, power), `interface.rst` (ports, registers and
behaviour), `integration.rst` and `design_review.rst`.

## Status

The design is **not signed off**. In the latest build, made by make from an
empty `build/` (`runs/clean_rebuild.rst`), the tile ends **SIGNOFF PASS**
(26 checks, scripts of commit `92d4057`, recorded at `69638e6`). The top of
that build was routed and finished (scripts of `e261fb8`) with 12 router
violations left, and was not run through sign-off before the session ended.
The top's sign-off figures below are therefore still those of its second
run (`runs/full_pass.rst`, scripts of `6c744ff`), which predates the spine's
M6 pairs, the shift-mode repair stage, the clock pin slew repair and the
tile views' `scan_out` arcs. The tile rows come from the clean build; the
rest from the runs named in `runs/full_pass.rst`, `runs/tile_eco.rst` and
`runs/tile_grid.rst`. RTL is that of `757a2fe`. Open items stand in
`signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1.06 G vectors/s | 1.0604 | bench workload in both sign-off runs, FIGURE throughput_gvps |
| pipeline latency | at most 50 cycles | 41 | same, FIGURE latency_cycles |
| stage latency | at most 5 cycles | 4 | specification and bench checks |
| tile cells | planned 26,000, ceiling 52,000 | 25,546 synthesized, 28,117 placed (22,684 logic) | tile sign-off run |
| top's own cells | planned 16,000, ceiling 32,000 | 8,927 synthesized, 15,432 placed | top sign-off run |
| tile setup, func, SS / TT / FF | 0 ps or better | +2.4 / +97.0 / +144.5 ps | tile sign-off run, clean build |
| tile hold, func, SS / TT / FF | 0 ps or better | +7.6 / +5.4 / +2.9 ps | tile sign-off run, clean build |
| top setup, func, SS / TT / FF | 0 ps or better | +25.6 / +107.6 / +148.6 ps (tile views) | top sign-off run |
| top hold, func, SS / TT / FF | 0 ps or better | +26.4 / +11.4 / -5.6 ps (tile views; 182 match inputs of u_stage6) | top sign-off run |
| top hold, shift, SS | 0 ps or better | -57.7 ps on 7 chain heads | top sign-off run |
| flat setup at SS | 0 ps or better | -31.8 ps (u_stage1 match inputs) | `make flat-timing` |
| tile input hold, flat, SS / TT / FF | 0 ps or better | +46.1 / +17.8 / -1.3 ps | `make flat-timing` |
| skew in a tile | at most 80 ps | 32.6 ps (flat), 32.6 ps (tile sign-off) | `make skew`, tile sign-off run |
| skew across the block | at most 100 ps | 99.7 ps at SS | `make skew` |
| tile clock offset from the spine | at most 10 ps | +28.2 to +57.1 ps at SS, -2.2 to +41.3 ps at FF | `make flat-timing` |
| slew | at most 320 ps | tile 314 ps at SS (pass); top 491 ps at SS on the scan inputs | tile clean build, top second run |
| clock pin slew at TT | at most 60 ps | tile 30.1 ps; top 71.8 ps on 8 pins | both sign-off runs |
| tile utilization | 52% at floorplan | 52.8% at floorplan, 62.8% routed | `make tile-check`, `make cell-share` |
| SLVT share | at most 32% per level | tile 3.9%, top 1.7% | `make cell-share` |
| power, power virus | | tile 17.66 mW, block 157.0 mW | both sign-off runs |
| static IR drop, tile | 0.8% | 0.355% (2.49 mV) | tile sign-off run, clean build |
| static IR drop, top | 1.6% | 2.72% (19.0 mV) on VSS, at the output bank | top sign-off run |
| clock buffer supply | 1.0% bumps to tile pins, 0.6% in the tile, 1.6% in all | 3.52%, 0.661%, 4.18%; top's own 4.98% | `make clock-supply` |
| global route overflow, top | none | none | `runs/full_pass.rst` |
| routing, DRC, LVS | no violation | 0 and pass at both levels | both sign-off runs |
| bench, coverage, mutants | every run; 90%; 26/30 and 14/20 | pass; tile 100% / 100%, top 98.9% / 98.0% lines / branches; 96.7% at both levels | both sign-off runs |
| gate-level simulation, equivalence, crossings | pass | pass at both levels | both sign-off runs |
| scan shift of the final netlists | every chain | 8 tile chains, 8 top chains | `make scan-sim` |

Closed in the clean build: the tile's slew at FF (ECO load split), and so
the tile's sign-off. Changed but not yet measured at the top: two M6 pairs
inside the spine for its drop, seven feed points a bump, a shift-mode
repair stage for the chain heads' hold and the scan inputs' slew, clock pin
slew repair at the tree, a double-width clock line, and `scan_out` arcs in
the tile views. Written but not yet run on a routed top: the top's clock
trim and hold ECO (`make top-eco`) for the tile clock offsets (finding 10).
Open: everything the top's rows below show, the top's 12 router violations
in the clean build, and the tile ECO router's 281 markers on the clock
tree's double spacing, which sign-off does not judge. `make signoff` has
still not run in one go; in the clean build its stages ran under make and
the tile's sign-off by hand with the same command.

Checks that the project writes (`checks/`) stand beside sign-off; each is
seen to fail on its case under `tests/cases/` (`make checks-cases
signoff-checks-cases check-cases top-check-cases`).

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
| `make tile-eco` | the tile's timing and electrical ECO on its routed database, with its GDS and the views that the top reads |
| `make top-eco` | the top's clock trim and hold ECO on its finished database (not yet part of sign-off) |
| `make signoff` | every level to GDS, then `signoff` and the own checks |
| `make xcheck` | four-state reset simulation in Icarus |
| `make flat-timing`, `make skew`, `make clock-supply`, `make cell-share` | the own checks across the hierarchy |
| `make scan-sim LEVEL=tile NETLIST=build/tile/3_place.odb` | a pattern through every scan chain |
| `make scan-sim-block TILE_NETLIST=build/tile/3_place.odb NETLIST=build/top/3_place.odb` | a pattern through all 72 chains of the block, tiles included |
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
