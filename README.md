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

The design is **not signed off**. Figures below come from commit `775b9a2`
and are recorded in `runs/top_closure.rst`; the tile and the top were
each run through `signoff run ... --record` on that layout.

- **mau_tile: SIGNOFF PASS** (27 checks). Its ECO stage now ends with no
  router marker and fails on any (the clock's double spacing holds from M4
  up; the ECO reroutes marked nets).
- **mau_top: SIGNOFF FAIL**, 24 checks passed. Routing, DRC, IR drop (both
  rails), electrical, constrained and levels pass on their items. The
  run's verdict lists routing, ir and electrical as failed only because
  their pending rows from the earlier build matched nothing; the rows are
  removed. Open: `slack` (setup -14.0 ps at SS into
  u_stage6's match inputs; hold -23.0 ps at FF on u_hop0.out_valid) and
  `clocks` (port skew 115.6 ps at u_hop0.out_valid; one clock pin at 82 ps
  at TT). Both come from the top ECO stage, which added a leaf buffer ahead
  of each slow register clock pin and trimmed the clock line by sizing. The
  router then rerouted every net of the resized cells, so the extracted
  clock moved away from the trim.
- `make flat-timing`, `make skew` and `make clock-supply` fail (see
  `signoff/pending`). `make signoff` in one go from a fresh clone has not
  run to its end: a clone at `037398e` (scripts `775b9a2`), with `build/`
  linked to an empty folder, rebuilt the tile to a clean route
  bit-for-bit equal to this checkout's (synthesis to `5_2_route.odb`). It
  was stopped in the tile's ECO stage, since it could not end within the
  session.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1.06 G vectors/s | 1.0604 | bench workload, both sign-off runs |
| pipeline latency | at most 50 cycles | 41 | same |
| outline, tile / top | 5,905 / 69,782 um2 | 5,904.8 / 69,781 um2 | both sign-off runs |
| tile setup / hold, func | 0 ps or better | +2.7 / +4.1 ps | tile sign-off, `775b9a2` |
| top setup, func, SS | 0 ps or better | -14.0 ps, 365 endpoints (u_stage6 match inputs) | top sign-off, `775b9a2` |
| top hold, func and shift, FF | 0 ps or better | -23.0 ps, 5 endpoints (u_hop0.out_valid) | top sign-off, `775b9a2` |
| top hold in shift, chain heads | 0 ps or better | met (was -51.1 ps) | top sign-off, `775b9a2` |
| top slew | at most 320 ps | met (was 418 ps on the scan inputs) | top sign-off, `775b9a2` |
| top clock pin slew at TT | at most 60 ps | 82.0 ps on one pin | top sign-off, `775b9a2` |
| top port skew | at most 47.15 ps | 115.6 ps at SS on one register | top sign-off, `775b9a2` |
| routing and DRC, top | no violation | none (was 12 router markers and 48 DRC errors) | top sign-off, `775b9a2` |
| static IR drop, top | 1.6% | VDD 1.007%, VSS 1.015% (was 1.92% on VSS) | top sign-off, `775b9a2` |
| static IR drop, tile | 0.8% | 0.355% | tile sign-off, `775b9a2` |
| clock buffer supply | 1.0% bumps to tile pins, 0.6% in the tile, 1.6% in all, top's own 1.6% | 1.015%, 0.355%, 1.370%, 0.850% | `make clock-supply` |
| flat setup / hold | 0 ps or better | -41.5 ps at SS / -23.0 ps at FF | `make flat-timing` |
| tile clock offset from the spine | at most 10 ps | -7.9 to +44.1 ps at SS, -2.5 to +17.8 ps at FF | `make flat-timing` |
| skew across the block | at most 100 ps | 141.6 ps at SS | `make skew` |
| power, power virus | | tile 17.66 mW | tile sign-off run |

Known misses and weaknesses, beyond `signoff/pending`:

- The top ECO's clock trim assumes that a resized cell keeps its wires, but
  the stage reroutes every net of a changed cell. Its leaf buffers were
  timed without parasitics on their input nets. Both made the clock worse
  on the extracted layout, as the table shows.
- The top layout measured here ran its shift stage with the scripts of
  `ff3fb85` (`test_mode` freed, which did not clock the gated registers);
  the committed stage (`037398e`) has not run on a routed top. The ECO's
  shift pass, which times shift the committed way, closed the chain heads.
- Flat timing gives a tile's port nets only one level's parasitics: 1,818
  drivers inside the tiles read as unannotated.
- Mutant 19 of the top (`rtl/mau_err_collect.sv:37`, the saturation
  compare of `single_count[1]` reading counter 3) survives. Killing it
  needs 65,535 single errors on one stage, which no short bench reaches.
  The mutants check passes with it as a survivor.
- The top ECO's slew procedure duplicates part of the tile's, which was left
  alone so as not to change the tile's ECO stage.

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
