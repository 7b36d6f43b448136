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

The picture shows the routed top after its ECO (commit `3cdfa8c`) on M3 to M6,
the tiles as their abstracts.
The routed tile is in `runs/pictures/tile_final.png` (M4 to M6).

The specification is in `doc/` (reStructuredText): `plan.rst` (structure,
clocking, floorplan, budgets, power), `interface.rst` (ports, registers and
behaviour), `integration.rst` and `design_review.rst`.

## Status

The design is **not signed off**. The tile's figures come from commit
`c00024c` and the top's from `3cdfa8c`, both recorded in
`runs/top_closure.rst`. The build behind them began from an empty `build/`
on a new machine: `make tile-eco` and `make top-eco` rebuilt every stage
from committed files, but not as one `make signoff`.

- **mau_tile: SIGNOFF PASS** (27 checks), rebuilt from an empty `build/` with
  the same figures as before.
- **mau_top: SIGNOFF PASS** (29 checks) on the layout of `3cdfa8c`.
- The top closes setup on the match inputs only with the tiles' clocks set
  9 to 14 ps after the spine's at SS. The plan's 10 ps between each tile's
  mean clock and the spine's (finding 10) is missed at SS, TT and FF, and
  flat timing, whose port budgets count from the mean of all registers,
  reads setup at -24.2 ps on the same inputs.
- `make skew`, `make scan-sim` (both levels and the block), `make
  cell-share` and `make xcheck` pass on these layouts. `make flat-timing`
  and `make clock-supply` fail (see `signoff/pending`), so the design is not
  signed off.
- `make signoff` in one go from a fresh clone has not run to its end.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 1.06 G vectors/s | 1.0604 | bench workload, both sign-off runs |
| pipeline latency | at most 50 cycles | 41 | same |
| outline, tile / top | 5,905 / 69,782 um2 | 5,904.8 / 69,781 um2 | both sign-off runs |
| tile setup / hold, func | 0 ps or better | +2.7 / +4.1 ps | tile sign-off, `c00024c` |
| top setup / hold, func and shift | 0 ps or better | +3.2 ps at SS / +8.9 ps at FF | top sign-off, `3cdfa8c` |
| top clock pin slew at TT | at most 60 ps | 52.2 ps | top sign-off, `3cdfa8c` |
| top port skew | at most 47.15 ps | 37.2 ps | top sign-off, `3cdfa8c` |
| routing and DRC, top | no violation | none | top sign-off, `3cdfa8c` |
| static IR drop, top | 1.6% | 1.044% | top sign-off, `3cdfa8c` |
| static IR drop, tile | 0.8% | 0.355% | tile sign-off, `c00024c` |
| clock buffer supply | 1.0% bumps to tile pins, 0.6% in the tile, 1.6% in all, top's own 1.6% | 1.016%, 0.355%, 1.371%, 1.044% | `make clock-supply` on `3cdfa8c` |
| flat setup / hold | 0 ps or better | -24.2 ps at SS / +3.8 ps at FF | `make flat-timing` on `3cdfa8c` |
| tile clock offset from the spine | at most 10 ps | +9.0 to +14.0 ps at SS, -14.6 to +12.2 ps at FF | `make flat-timing` on `3cdfa8c` |
| skew across the block | at most 100 ps | 47.6 ps at SS, 65.8 ps at FF | `make skew` on `3cdfa8c` |
| power, power virus | | tile 17.66 mW, top 158.3 mW | both sign-off runs |

Known misses and weaknesses, beyond `signoff/pending`:

- In a trial of the tree stage, its reading of clock pin slew ran below a
  fresh session's on its result (41.4 against 51.7 ps). Part of the cause was
  found: a sibling driver fed from a padding buffer's net hung an 87 um wire
  on a BUFx2, and the leaf's input slew rose to 117 ps. Siblings now feed
  above the padding, and the stage reads again after its last padding. The
  rest of the difference was not traced.
- The bench's power-virus run (`make virus`, `make virus-report`) gives
  activity from the RTL only. It annotates 1.16% of the tile netlist's pins
  (its ports), since the netlist's register outputs keep no RTL names.
  Gate-level activity is not built.
- Commit `f1926e6` also carries an unfinished first version of the bench's
  power-virus test, which the next two commits complete.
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
| `make top-eco` | the top's clock trim and hold ECO on its finished database, which sign-off reads |
| `make virus`, `make virus-report` | the bench's power-virus run, its VCDs and a short activity report |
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
