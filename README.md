# Megaclite-MAU

Megaclite-MAU is one ingress pipeline of a low-latency switch: eight
speculative match-action stages in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C). Each stage applies three candidate tables to a 384-bit header
vector in parallel and commits only the actions whose gateway predicate and
table dependencies hold. The stage is one hardened tile, `mau_tile`, placed
eight times in the top level, `mau_top`, which retimes the header between
stages, holds the configuration port and collects errors. Configuration is
held in flip-flops under a SEC-DED code with a scrubber.

![mau_top after the supply repair: eight tiles in two rows, the spine between them](runs/pictures/top_repaired.png)

The top (438.0 x 159.3 um) places the tiles in two rows of four, the even
stages mirrored in the north row, with the spine's pipeline registers,
clock tree and configuration logic between the rows. Headers enter on the
west edge and leave on the east edge, and each tile's match interface
(`mi_sN_*`, `mo_sN_*`) leaves by the nearest north or south edge. The
picture marks the 14 M7 straps that the supply repair added over the tiles'
supply pins.

![mau_tile units](runs/pictures/tile_units.png)

In the tile (97.6 x 60.5 um) the three tables' ALU slots fill the south and
east, the header banks and the configuration store the north-west, and the
commit network lies under the header outputs in the north-east. Each
table's gateway logic lies partly among the header banks that it reads and
partly at the south edge beside the match interface. About 70% of the
cells have no hierarchical name after synthesis, and the picture gives each
of them the unit of the registers that it feeds.

The specification is in `doc/` (reStructuredText): `plan.rst` (structure,
clocking, floorplan, budgets, power), `interface.rst` (ports, registers and
behaviour), `integration.rst` (the hand-off views and how to use them) and
`design_review.rst`.

## Status

**Release 1.1** is the design, flow and databases of `bcd283f`, as built by
one `make -j 4 signoff` from a fresh clone of that commit with an empty
`build/` (2 h 58 min, `runs/signoff_bcd283f.rst`). Every figure in this
README comes from that run unless it names another. The commits after
`bcd283f` change only documents, run records, `runs/signoff.csv`, the
pictures and `signoff/pending`.

The design is **not signed off**: 16 of the run's 18 steps passed, and two
failed.

- `mau_top`, the closed top, failed sign-off's `clocks` check on a stale
  row of `signoff/pending`: the row listed the port skew of the previous
  build, and nothing failed under it (port skew 31.3 ps against 47.15 ps).
  Its `ir` check stayed open: the closed top drops **1.804%** on VDD at
  `u_stage1`'s pins against the top's 1.6%. The row was removed
  (`690a37c`), and the closed top's sign-off was run again on the run's
  databases with it (below).
- `make clock-supply` failed: from the bumps to the tile pins the repaired
  top drops **1.407%** against the 1.0% split, and with the tile's own
  0.284% the clock buffers in the tiles see **1.625%** against 1.6%.

Both stand in `signoff/pending`. The repaired databases, which are the
deliverables, pass sign-off at both levels:

| configuration | database | verdict |
|---|---|---|
| `signoff/mau_tile.toml` | closed tile, `build/tile/7_eco` | **SIGNOFF PASS**, 27 checks with `--record` |
| `signoff/mau_top.toml` | closed top, `build/top/7_eco` | **SIGNOFF FAIL**, 27 checks passed, `clocks` failed on the stale row, `ir` open (1.804%) |
| `signoff/mau_tile_ir_eco.toml` | tile after its supply repair, `build/eco/tile/8_ir` | **SIGNOFF PASS**, 28 checks with `--record`, then 29 with `--release` |
| `signoff/mau_top_ir_eco.toml` | top after its supply repair, `build/eco/top/8_ir`, with the repaired tile | **SIGNOFF PASS**, 30 checks with `--record`, then 31 with `--release` |

Run again on the release run's databases with the rows of `690a37c`
(`signoff run signoff/mau_top.toml`, without `--record`, in the release
run's folder), the closed top reads **SIGNOFF OPEN**: 29 checks passed,
`ir` open (1.804%), `clocks` passed.

The own checks on the two repaired databases, in the same run:

| check | result |
|---|---|
| `make clock-supply` | **FAIL**: 0.284% in the tile (0.6%), **1.407%** bumps to tile pins (1.0%), **1.625%** summed (1.6%), 1.313% at the top's own clock cells (1.6%) |
| `make flat-timing` | PASS in all 6 sessions: func setup +7.3 ps at SS, hold +0.4 ps at FF (the match inputs) |
| `make skew` | PASS: block 47.1 ps at SS, 44.4 ps at TT, 47.5 ps at FF, against 100 ps |
| `make cell-share` | PASS at both levels |
| `make scan-sim` | PASS at the tile (8 chains, 418 cycles) and the top (8 chains, 548 cycles) |
| `make scan-sim-block` | PASS: 72 chains, 548 shift cycles |
| `make xcheck` | PASS |
| `make handoff` | HANDOFF-CHECK PASS at both blocks, written from both repairs |
| top floorplan step | PASS on the closed and the repaired top: 8 tiles, 6 channels of 10.80 um, spine 30.22 um, 3,360 pins, signals M2 to M7, supplies to M9, 8 chains of 483 to 484 flops |

Against release 1.0 (`5819bd7`, `runs/signoff_one_go.rst`), release 1.1:

- puts the supply bumps in one array at 50 um pitch, VDD and VSS on
  alternating sites (14 and 13 bumps); the grid script stops when two
  bumps stand closer than the pitch (`runs/bump_array.rst`). Release 1.0's
  VSS array, offset by 25 um from the VDD array, put neighbouring bumps
  35.4 um apart. With the new array the closed top drops 1.804% where
  release 1.0's dropped 1.219%.
- repairs the tile tree's hold to its 4 ps margin, again after
  legalizing, and stops when hold at FF ends below it
  (`runs/tile_tree_margin.rst`);
- buffers the scan enable's nets in the tile's tree and routing stages
  (`runs/signoff_c3ca7a8.rst`);
- places each of the top's clock tree branch buffers at the median of its
  loads: the top's port skew reads 31.3 ps and the block's skew at FF
  47.5 ps, where the rehearsal of `502bec1` read 58.8 ps and 79.9 ps
  (`runs/top_register_tree.rst`, `runs/signoff_502bec1.rst`);
- times the top repair's gate with clock gate views that pass the clock in
  shift, as sign-off's do (`runs/top_repair_gate.rst`);
- checks the top's floorplan and chains as a step of `make signoff`, and
  the top's floorplan settings in CI.

The earlier changes since release 1.0, with their reasons and figures, are
recorded in `runs/match_interface.rst` and in the records of the runs of
`c4ae6f3`, `f167f40` and `0bfc312`: derated tile views at the top, the
top's trunk and H-tree, the tile's LVT clock gates, the match budgets with
the derate terms, views written with the top's slews, the flat check's
annotation rule, the tile repair's plan, and the saturation bench test
that catches mutant 19 as an extra bench.

## Targets

Each figure is from the release run of `bcd283f`: a sign-off run of a
configuration, or an own check on the repaired databases.

| target | limit | closed layouts | after both repairs | run |
|---|---|---|---|---|
| throughput | at least 1.06 G vectors/s | 1.0604 | 1.0604 | bench workload in each sign-off run |
| pipeline latency | at most 50 cycles | 41 | 41 | same |
| outline, tile / top | 5,905 / 69,782 um2 | 5,904.8 / 69,781 | 5,904.8 / 69,781 | sign-off runs of each configuration |
| tile setup / hold, both modes | 0 ps or better | +14.5 ps at SS / +1.9 ps at FF | +12.0 ps / +1.7 ps | `mau_tile`, `mau_tile_ir_eco` |
| top setup / hold, both modes | 0 ps or better | +14.0 ps at SS / +2.1 ps at FF | +15.6 ps / +1.3 ps | `mau_top`, `mau_top_ir_eco` |
| clock pin slew | at most 60 ps | tile 36.3 ps, top 44.1 ps | tile 36.1 ps, top 44.1 ps | same |
| port skew | at most 47.15 ps | tile 22.1 ps, top 31.3 ps | tile 23.9 ps, top 31.3 ps | same |
| routing, DRC, LVS | no violation | none at either level | none at either level | same |
| static drop, tile | 0.8% | 0.493% at 21.51 mW | 0.284% at 21.56 mW | same |
| static drop, top | 1.6% | **1.804%** at 191.47 mW | 1.407% at 191.94 mW | same |
| clock cell supply | 1.0% bumps to tile pins, 0.6% in the tile, 1.6% summed, 1.6% at the top's own | **1.804%**, 0.481%, **2.285%**, 1.331% | **1.407%**, 0.284%, **1.625%**, 1.313% | `make top-ir-maps` on the run's closed databases; `make clock-supply` in the run |
| repairs' added and moved cells | 0 and 0 at the top, at most 20 each in the tile (the plans) | | top 0 and 0, tile 5 and 0 | `mau_top_ir_eco`, `mau_tile_ir_eco` |
| flat setup / hold | 0 ps or better | not run | +7.3 ps at SS / +0.4 ps at FF | `make flat-timing` |
| tile clock offset from the spine | 0 to +20 ps at SS, ±20 ps at TT, -20 to +17 ps at FF | not run | +2.3 to +8.6 ps at SS, +7.4 to +9.6 ps at TT, +8.3 to +12.6 ps at FF | same |
| skew across the block | at most 100 ps | not run | 47.1 ps at SS, 47.5 ps at FF | `make skew` |
| scan shift, 72 chains | every chain flushes | not run | pass, 548 cycles | `make scan-sim-block` |
| power, power virus | | tile 21.51 mW, top 191.47 mW | tile 21.56 mW, top 191.94 mW | traffic window of `+test=virus` |

Figures in bold miss their limit. The requirement for the supply is 3%
drop per rail at 1.25 times the power-virus power with both levels summed,
and 2% at every clock buffer, which at the measured power are the 2.4% and
1.6% that the shares above divide.

## Supply drop before and after the repair

The maps show the static drop of each level on VSS at the power virus's
traffic window, from sign-off's own maps of the release run. The top's
repair puts an M7 strap of each rail over the midpoint of the tiles'
supply pins where none lies within 0.3 um (8 VDD and 6 VSS straps), and
lowers the worst drop at the tile pins from 1.804% to 1.407%. The tile's
repair adds M5 pairs, with their V2 to V5 stacks, in the 51 of 234
windows that read at least 0.58 of the worst window's drop, and lowers the
tile's drop from 0.493% to 0.284%.

| | before | after |
|---|---|---|
| top, VSS | ![top VSS before](runs/pictures/ir/top_vss_before.png) | ![top VSS after](runs/pictures/ir/top_vss_after.png) |
| tile, VSS | ![tile VSS before](runs/pictures/ir/tile_vss_before_same.png) | ![tile VSS after](runs/pictures/ir/tile_vss_after.png) |

The VDD maps are beside them in `runs/pictures/ir/`, drawn by `make
top-ir-maps`, `make top-ir-maps-after` and `make tile-ir-maps-after` on
the run's databases.

## What is open

- **The top's drop and the clock cells' supply.** With the bump array at
  50 um pitch the closed top drops 1.804% at `u_stage1`'s pins, and the
  repaired top 1.407%, which meets the top's 1.6% but not the 1.0% split
  from the bumps to the tile pins that the clock cells' 1.6% rests on
  (summed 1.625%). The top's M8 and M9 straps are 1.5 um every 2.5 um,
  and the deck's widest wire, 2 um, would take only about a tenth off
  their resistance (`runs/bump_array.rst`). No further change has been
  made for it.
- **Flat hold at FF on the match inputs** passes by 0.4 ps, the narrowest
  margin of the run.
- **Mutant 19** is caught only by an extra bench, which a release run does
  not read. Its run (`+test=saturation`) drives 65,535 single errors
  through the configuration port, about 100 ns each, and takes 162 s in
  the RTL bench, against sign-off's 40 s for all runs of the main bench,
  which gate-level simulation repeats eight times. The count cannot be
  preloaded from the bench, since sign-off's bench may not reach inside the
  design. The design was not changed for it.
- **The top's shift stage** (`flow/top/shift.tcl`) reads the shift
  constraints with the kit's clock gate views before it moves `scan_en`'s
  1 to the scan flops, so its port budgets count from the ungated
  registers' mean, as the repair's gate did (`runs/top_repair_gate.rst`).
  The top's ECO, which times shift from the functional constraints, and
  sign-off read shift hold in the release run at +4.3 ps and +2.1 ps.
- **The repair's gate** loads the slow and the fast corner in one session,
  where the constraints choose the reference register for both corners at
  once, and sign-off one corner a session.
- **East and west tile clock lines** carry unequal numbers of delay cells;
  the top ECO's trim balances them in each build (within 5.2 ps of its
  target in the release run).
- **The tile's routing stage** ends at -5.6 ps of hold at FF (TNS
  -75.4 ps) before the ECO, which pads it, and the ECO splits 23 nets at
  its 280 ps slew threshold.

Known weaknesses beyond `signoff/pending`:

- The top's sign-off counts each tile with the power of the tile's own
  sign-off run (21.56 mW for the repaired tile), not with the activity
  that the tile sees in the block.
- The top's repair partly works on sign-off's model, which draws each
  tile's current at the midpoint of its supply pins.
- A view's clock-to-output table serves the early and the late delay
  alike. The slow and typical views carry the late reading, so a hold check
  at the next level that reads them is optimistic by about twice the
  derate; the fast views carry the early reading, so a setup check at FF
  is optimistic by as much (`doc/integration.rst`). Flat timing does not
  use the views.
- OpenSTA gives no common-path credit between a port budget's reference
  register and the register at the other end, so the 5% derates are paid on
  both whole clock insertions at every port.
- Commit `f1926e6` also carries an unfinished first version of the bench's
  power-virus test, which the next two commits complete.
- The top ECO's slew procedure duplicates part of the tile's, and
  `eco/tile/route_pass.tcl` repeats six lines of the marker pass in
  `flow/common/eco_common.tcl`, which the closed flow reads and so was not
  changed.

Checks that the project writes (`checks/`, `eco/`, `flow/`) stand beside
sign-off, and each is seen to fail on its case (`make checks-cases
signoff-checks-cases check-cases top-check-cases top-check-settings-cases
top-grid-cases tile-ir-cases top-ir-maps-case top-ir-timing-case
top-ir-gate-liberty-case handoff-case pictures-case`).

## Building

The tools are the installed ones: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout with its Python module, GNU make, Tcl 8.6
(`tclsh`), Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and can be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants at both levels, the tile through placement with its floorplan checks, early sign-off at both levels, the top's floorplan settings (`make top-check-settings`) and the grid's bump rule on its case (`make top-grid-cases`) |
| `make sim`, `make sim TEST=workload` | the testbench on the RTL with Verilator |
| `make sim-tables` | the bench at 3, 4 and 5 tables |
| `make tile`, `make top` | each level through detailed placement |
| `make tile-back`, `make top-back` | each level through the clock tree, routing, GDS and views |
| `make tile-eco`, `make top-eco` | each level's timing and electrical ECO on its routed database; these are the closed databases |
| `make tile-ir-eco`, `make top-ir-eco` | the supply hot-spot repair on a copy of each closed database, with `make *-ir-eco-signoff` and the drop maps |
| `make virus`, `make virus-activity` | the bench's power-virus run, and its gate-level SAIF of both netlists |
| `make handoff` | the hand-off views of both blocks, with their check |
| `make -j 4 signoff` | every level to GDS with both repairs, `signoff` on the closed and repaired databases (the repaired ones with `--record` and then `--release`), the own checks on the repaired databases, the top's floorplan and chain check on the closed and the repaired top, and the hand-off, then one line a step with its verdict; when the tile's repair does not build, the top's repair and the checks read the closed tile, and the target fails |
| `make xcheck` | four-state reset simulation in Icarus |
| `make flat-timing`, `make skew`, `make clock-supply`, `make cell-share` | the own checks across the hierarchy (`CHECKS_DESIGN=repaired` reads the repaired databases) |
| `make scan-sim LEVEL=tile NETLIST=...`, `make scan-sim-block TILE_NETLIST=... NETLIST=...` | a pattern through every scan chain of a level, or all 72 chains of the block |
| `make tile-units-picture`, `make top-repaired-picture` | the two pictures above |
| `make check-cases`, `make top-check-cases`, `make top-check-settings-cases`, `make top-grid-cases`, `make checks-cases`, `make signoff-checks-cases` | each own check on an input that must fail; the top's cases first require the undamaged input to pass |

`.ci/run` installs what these use and runs `make ci`.

Thread counts are pinned, so that runs repeat: the tile's flow at 14
(`THREADS`), the top's at 8 (`TOP_THREADS`), the tile's repair at 7, the
top's repair at 8, sign-off runs at `-j 6` and the repaired top's at
`-j 8`, the own checks at 3 threads on cores 12 to 14. The stages whose
result could depend on a count keep it in their stamps. `make -j 4
signoff` keeps the machine's 15 cores busy without oversubscribing them:
the tile's flow runs alone, then the top's back end runs beside the tile's
sign-off and repair, the top's repair beside the closed top's whole
sign-off run, and the own checks beside the repaired top's sign-off runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the clock gate's simulation model |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, pins, scan, placement and later stages, by level, and the hand-off |
| `eco/` | the supply hot-spot repair of each level |
| `checks/` | the project's own checks that sign-off does not make |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the sources and bench of each level, for sign-off |
| `runs/` | the table of runs and the records of runs that decided something |
| `tests/cases/` | inputs that each own check must reject |
