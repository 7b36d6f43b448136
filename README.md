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

The design is **not signed off**. The figures below come from the tile of
`c00024c` and the top of `3cdfa8c` (layouts), read again at `9ad0a7e` and
later, as `runs/top_closure.rst`, `runs/ir_eco_top.rst` and
`runs/virus_activity.rst` record. `make signoff` in one go from a fresh
clone has not run to its end.

- **mau_tile: SIGNOFF PASS** (27 checks) at `9ad0a7e`, with power read over
  the power virus's traffic window (21.2 mW, drop 0.435%).
- **mau_top: SIGNOFF PASS** (29 checks) on the layout of `3cdfa8c`, at the
  earlier power reading. Its power and drop read again over the window:
  189.4 mW, 1.219%, within 1.6%. The top's sign-off reads the tiles through
  views without derates, which read the match inputs about 14 ps better
  than the layout has them.
- `make flat-timing` fails one of six sessions: setup -11.0 ps at SS on the
  match inputs of every tile (the 613 + 27 ps budget leaves nothing for the
  derate on the top's clock paths). Every tile clock offset lies in the
  plan's window.
- `make clock-supply` fails on the closed layout at the virus power (1.654%
  summed at the tiles' clock cells against 1.6%) and passes on the top's
  repair ECO (`make top-ir-eco`, 1.317%), which was signed off against the
  closed tile with every check but `record` passing.
- The tile's repair ECO (`make tile-ir-eco`) ran, but its sign-off had not
  ended when this landed. Release 1.0 has not been made.
- `make handoff` writes both blocks' views; the tile's Liberty views carry
  the derates, the top's do not (`doc/integration.rst`).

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
| static IR drop, top | 1.6% | 1.219% (1.123% after repair) | `signoff --only power,ir`, `9ad0a7e` |
| static IR drop, tile | 0.8% | 0.435% | tile sign-off, `9ad0a7e` |
| clock buffer supply | 1.0% bumps to tile pins, 0.6% in the tile, 1.6% in all, top's own 1.6% | 1.219%, 0.435%, 1.654%, 1.118%; after the top's repair 0.882%, 0.435%, 1.317%, 1.123% | `make clock-supply`, `dbcc1eb` |
| flat setup / hold | 0 ps or better | -11.0 ps at SS / +3.8 ps at FF | `make flat-timing`, `cea1070` |
| tile clock offset from the spine | 0 to +20 ps at SS, ±20 ps at TT and FF | +9.0 to +14.0 ps at SS, -14.6 to +12.2 ps at FF | `make flat-timing`, `cea1070` |
| skew across the block | at most 100 ps | 47.6 ps at SS, 65.8 ps at FF | `make skew` on `3cdfa8c` |
| power, power virus | | tile 21.2 mW, top 189.4 mW | traffic window, `9ad0a7e` |

Known misses and weaknesses, beyond `signoff/pending`:

- In a trial of the tree stage, its reading of clock pin slew ran below a
  fresh session's on its result (41.4 against 51.7 ps). Part of the cause was
  found: a sibling driver fed from a padding buffer's net hung an 87 um wire
  on a BUFx2, and the leaf's input slew rose to 117 ps. Siblings now feed
  above the padding, and the stage reads again after its last padding. The
  rest of the difference was not traced.
- A trial with derated tile views in the top's own flow (branch
  `derated-views`, not merged) read setup -23.1 ps at SS after the top's
  final stage, and its ECO stopped on 4 router markers.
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
| `make virus`, `make virus-activity` | the bench's power-virus run, its RTL VCDs, and its gate-level SAIF of both netlists with its check |
| `make top-ir-eco`, `make tile-ir-eco` | the hot-spot repair ECO on a copy of each closed database, with `make *-ir-eco-signoff` and the maps |
| `make handoff` | the hand-off views of both blocks, with their check |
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
