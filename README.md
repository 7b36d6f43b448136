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

**Release 1.1 has not been made, and the design is not signed off.** The
head of `main` changes the layout of both levels against every build that
the tables below come from:

- The supply bumps form one array at 50 um pitch, VDD and VSS on
  alternating sites (14 and 13 bumps), and the grid script stops when two
  bumps stand closer than the pitch (`runs/bump_array.rst`).
- The tile's tree stage repairs hold to its 4 ps margin, repairs again what
  legalizing takes, and stops when hold at FF ends below the margin
  (`runs/tile_tree_margin.rst`).
- The tile's tree and routing stages buffer the scan enable's nets, which
  `repair_design` had left under case analysis (`runs/signoff_c3ca7a8.rst`).
- `make signoff` checks the top's floorplan and chains on the closed and
  the repaired top as a step of its own, and CI checks the top's floorplan
  settings.

One `make -j 4 signoff` of `c3ca7a8` from a fresh clone stopped after
1 h 17 min in the tile's ECO, whose route kept 92 markers after splitting
50 scan-enable nets (`runs/signoff_c3ca7a8.rst`). A rehearsal of `502bec1`
in the working tree (`runs/signoff_502bec1.rst`, 2 h 59 min from a built
placement, not a release) failed 4 of its 18 steps:

| step | result |
|---|---|
| `mau_tile` | SIGNOFF PASS, 27 checks; setup +14.5 ps, hold +1.9 ps, drop 0.49% |
| `mau_tile_ir_eco` | SIGNOFF PASS, 28 checks with `--record`, 29 with `--release`; drop 0.28% |
| `mau_top` | **SIGNOFF FAIL**, 27 checks passed: drop **1.804%** on VDD at `u_stage1`'s pins against 1.6%, and port skew **54.3 ps** at TT and **58.8 ps** at FF at `u_hop0.out_valid` against 47.15 ps; setup +11.4 ps, hold +4.9 ps |
| top repair | **stopped** at its timing gate: shift hold **-24.1 ps** at FF at `scan_out[60]`, which its timing repair did not pad (cause not traced); `mau_top_ir_eco` and `make clock-supply` therefore did not run |
| `make flat-timing` | PASS in all 6 sessions (func: +11.4 ps setup at SS, +3.6 ps hold at FF), on the repaired tile and the top's straps |
| `make skew`, `scan-sim`, `scan-sim-block`, `xcheck`, `cell-share`, `handoff` | PASS |
| top floorplan step | PASS on the closed top and on the top's straps |

With the bump array at 50 um pitch every tile's pins read 1.65% to 1.80%
on VDD on the closed top, against 1.219% at worst with the earlier plan.

No figure in the tables below comes from a layout of the head of `main`.
They are release 1.0's, built with the earlier bump plan (a VSS array
offset by 25 um from the VDD array, 27 VDD and 24 VSS bumps).

The earlier changes since release 1.0, with their reasons and figures, are
recorded in `runs/match_interface.rst` and in the records of the runs of
`c4ae6f3`, `f167f40` and `0bfc312`:

- The tile views that the top's tree, ECO, repair and sign-off read carry
  the 5% derates, as the hand-off's do, and so do the top's own hand-off
  views.
- The top's clock tree is a trunk from the `clk` port to a split in the
  spine, an H-tree of equal wire to the four column channels, and the
  register tree with its balancing delay behind the split. OpenSTA gives a
  path from an input delay no common-path credit, so the derates are paid
  on both whole insertions at the match pins, and the tree aims at equal
  tiles and a short insertion rather than at a shared trunk.
- The tile's tree has LVT ICGx5 clock gates in paired clusters (mean
  insertion 212.6 ps at SS, 230.5 ps before), the match inputs are padded
  for hold with LVT delay cells, nets are held to 40 loads at placement, and
  the tile's ECO splits long wires on failing paths.
- The tile's match budgets count the derates on the top's part of both
  clock paths: 670 ps and -26 ps in, 690 ps and -32 ps out (plan, *Timing
  budgets*, and review cases R3-1 to R3-7).
- The tile's views are written with the slews that the top delivers at the
  tile's clk and match pins, and the top's hold repairs leave the match
  input nets to the tile's own padding.
- Flat timing fails on any driver of a net without parasitics. The 1,817
  drivers that it listed before are outputs without a net, and the tiles'
  port nets were annotated already.
- The tile repair's plan clears the nets whose stored wires caused the
  DRT-1231 stop; it straps the windows at 0.58 of the worst window's drop
  (0.64 before), and pads hold of its own where its reroute costs more than
  1 ps of hold.
- The fast Liberty views' clock-to-output arcs take the early reading.
- The top's shift stage repairs hold only on the paths that shift alone
  has, and leaves the D pins of scan flops to the functional stages.
- Every side output of a stage has an empty recipe, so that make reads its
  new date.
- A bench test drives a single-error count into saturation through the
  configuration port. Run as an extra bench of `mau_top`, it catches mutant
  19, which a release run, reading the main bench alone, still leaves.


**Release 1.0** is the design, flow and databases of `5819bd7`, as built
by one `make -j 4 signoff` from a fresh clone of that commit with an empty
`build/` (6 h 10 min, `runs/signoff_one_go.rst`). Every sign-off
configuration passes, with `--record` and then `--release` on the repaired
ones, and every own check passes but one: the design is **not signed
off**, since flat timing across the hierarchy misses by 10.1 ps at SS,
and so the run's target failed. Its databases are byte for byte those of
the earlier stage-by-stage runs (the tile from `c00024c`, the top from
`3cdfa8c`, both repairs built at `eb48a00`), so the figures below hold for
both. In the clone the `lock` check was not applicable, since no locked
limits lie beside a clone; in the working tree it passes.

| configuration | database | verdict | run |
|---|---|---|---|
| `signoff/mau_tile.toml` | closed tile, `build/tile/7_eco` | **SIGNOFF PASS**, 26 checks with `--record`; 27 with `lock` in the working tree, and 28 with `--release` (`9eee38b`) | one-go run of `5819bd7`; `--record` at `9ad0a7e` |
| `signoff/mau_top.toml` | closed top, `build/top/7_eco` | **SIGNOFF PASS**, 28 checks with `--record` (29 with `lock`) | one-go run of `5819bd7`; `--record` at `05d9935` |
| `signoff/mau_tile_ir_eco.toml` | tile after its supply repair, `build/eco/tile/8_ir` | **SIGNOFF PASS**, 27 checks with `--record`, then 28 with `--release` (`record` compared) | one-go run of `5819bd7`; before at `eb48a00` and `a5b94d2` |
| `signoff/mau_top_ir_eco.toml` | top after its supply repair, `build/eco/top/8_ir`, with the repaired tile | **SIGNOFF PASS**, 29 checks with `--record` (30 with `lock`), then 30 with `--release` (`record` compared) | one-go run of `5819bd7`; before at `64eaae6` |

The own checks on the two repaired databases, in the same run:

| check | result |
|---|---|
| `make clock-supply` | PASS: 0.884% bumps to tile pins, 0.281% in the tile, 1.166% in all, 1.123% at the top's own clock cells |
| `make flat-timing` | **FAIL** in 1 of 6 sessions: setup -10.1 ps at SS on 175 match-input endpoints |
| `make skew` | PASS: 47.7 ps at SS, 51.9 ps at TT, 64.8 ps at FF, against 100 ps |
| `make cell-share` | PASS at both levels |
| `make scan-sim` | PASS at the tile (8 chains) and the top (8 chains), on the repaired netlists |
| `make scan-sim-block` | PASS: 72 chains, 548 shift cycles, on both repaired netlists |
| `make xcheck` | PASS |
| `make handoff` | HANDOFF-CHECK PASS at both blocks, written from both repairs |

## Targets

These are release 1.0's figures, not those of the head of `main`. Each
figure names the run that made it: a sign-off run of a configuration,
or an own check, at the commit given. Release 1.0's `make -j 4 signoff` run
of `5819bd7` rebuilt the same databases byte for byte, recorded the same
sign-off figures (`runs/signoff.csv` unchanged) and read the same figures
in every own check (`runs/signoff_one_go.rst`).

| target | limit | closed layouts | after both repairs | run |
|---|---|---|---|---|
| throughput | at least 1.06 G vectors/s | 1.0604 | 1.0604 | bench workload in each sign-off run |
| pipeline latency | at most 50 cycles | 41 | 41 | same |
| outline, tile / top | 5,905 / 69,782 um2 | 5,904.8 / 69,781 | 5,904.8 / 69,781 | sign-off runs of each configuration |
| tile setup / hold, both modes | 0 ps or better | +2.7 ps at SS / +4.1 ps at FF | +6.2 ps / +2.1 ps | `mau_tile` at `9ad0a7e`, `mau_tile_ir_eco` at `eb48a00` |
| top setup / hold, both modes | 0 ps or better | +3.2 ps at SS / +8.9 ps at FF | +4.3 ps / +8.9 ps | `mau_top` at `05d9935`, `mau_top_ir_eco` at `64eaae6` |
| clock pin slew at TT | at most 60 ps | tile 30.1 ps, top 52.2 ps | tile 31.2 ps, top 52.2 ps | same |
| port skew | at most 47.15 ps | tile 18.0 ps, top 37.2 ps | tile 17.3 ps, top 37.2 ps | same |
| routing, DRC, LVS | no violation | none at either level | none at either level | same |
| static drop, tile | 0.8% | 0.435% at 21.2 mW | 0.281% at 21.25 mW | same |
| static drop, top | 1.6% | 1.219% at 189.4 mW | 1.123% at 189.9 mW | same |
| clock cell supply | 1.0% bumps to tile pins, 0.6% in the tile, 1.6% summed, 1.6% at the top's own | 1.219%, 0.435%, **1.654%**, 1.118% | 0.884%, 0.281%, 1.166%, 1.123% | `make clock-supply`, `05d9935` and `64eaae6` |
| repairs' added and moved cells | 0 and 0 at the top, at most 20 each in the tile (the plans) | | 0 and 0 at both | `mau_tile_ir_eco`, `mau_top_ir_eco` |
| flat setup / hold | 0 ps or better | **-11.0 ps** at SS / +3.8 ps at FF | **-10.1 ps** at SS / +2.1 ps at FF | `make flat-timing`, `05d9935` and `64eaae6` |
| tile clock offset from the spine | 0 to +20 ps at SS, ±20 ps at TT, -20 to +17 ps at FF | +9.0 to +14.0 ps at SS, -14.6 to +12.2 ps at FF | +9.8 to +14.9 ps at SS, -14.0 to +12.8 ps at FF | same |
| skew across the block | at most 100 ps | 47.6 ps at SS, 65.8 ps at FF | 47.7 ps at SS, 64.8 ps at FF | `make skew`, same |
| scan shift, 72 chains | every chain flushes | pass, 548 cycles | pass, 548 cycles | `make scan-sim-block`, same |
| power, power virus | | tile 21.2 mW, top 189.4 mW | tile 21.25 mW, top 189.9 mW | traffic window of `+test=virus` |

Figures in bold miss their limit. The requirement for the supply is 3%
drop per rail at 1.25 times the power-virus power with both levels summed,
and 2% at every clock buffer, which at the measured power are the 2.4% and
1.6% that the shares above divide.

## Supply drop before and after the repair

The maps show the static drop of each level on VSS at the power virus's
traffic window, from sign-off's own maps. The top's repair puts an M7 strap
of each rail over the midpoint of the tiles' supply pins, where sign-off
takes each tile's current, and lowers the drop at the tile pins from 1.219%
to 0.884%. The tile's repair adds 38 M5 pairs, with their V2 to V5 stacks,
in the windows that read at least 0.64 of the worst drop: the centre, where
the header banks' clock gates, the clock root and the commit logic lie, the
north band of header-output registers and their port buffers, and the ALU
slots' clock buffers in the south. It lowers the tile's drop from 0.435% to
0.281%.

| | before | after |
|---|---|---|
| top, VSS | ![top VSS before](runs/pictures/ir/top_vss_before.png) | ![top VSS after](runs/pictures/ir/top_vss_after.png) |
| tile, VSS | ![tile VSS before](runs/pictures/ir/tile_vss_before_same.png) | ![tile VSS after](runs/pictures/ir/tile_vss_after.png) |

The VDD maps are beside them in `runs/pictures/ir/`, with the records in
`runs/ir_eco_top.rst` and `runs/ir_eco_tile.rst`.

## What is open

- **Release 1.1.** One `make -j 4 signoff` from a fresh clone of the head
  of `main`, started at the beginning of a session with nothing else on the
  machine, is still to be run and recorded, and with it the README's
  tables, the integration notes' figures and the review rows that quote
  drop, timing and check figures of release 1.0. The runs of `c4ae6f3`,
  `f167f40`, `0bfc312` and `c3ca7a8` found the faults named in their
  records.
- **The drop with the bump array at 50 um pitch.** The closed top of the
  rehearsal reads 1.804% against the top's 1.6% share (`signoff/pending`).
  The top's supply repair puts M7 straps over the tiles' supply pins, which
  took 0.33% off the tile pins' drop with the earlier plan; its build
  stopped at its timing gate (next item), so whether it meets 1.6%, and
  the clock cells' 1.0% split from the bumps to the tile pins, is not yet
  known.
- **The top repair's timing gate.** After the straps, the gate reads shift
  hold at FF at -24.1 ps on the east tiles' scan outputs at the top's
  `scan_out` ports, where the closed top read +5.5 ps, and the repair's
  timing stage pads no port endpoint; flat timing reads shift hold at FF
  at +3.7 ps. The gate's script reads the same -24.1 ps on the closed top,
  so it and the ECO's report time one database 29.6 ps apart; the cause has
  not been traced (`runs/signoff_502bec1.rst`, `signoff/pending`). The M8 and M9 straps are 1.5 um every 2.5 um, and
  the deck's 2 um widest wire would take only about a tenth off their
  resistance (`runs/bump_array.rst`).
- **Port skew at the input bank.** The rehearsal's closed top fails
  sign-off's port skew at `u_hop0.out_valid` (`signoff/pending`); the
  register tree's level-1 nets, named under *Spine skew* below, are
  unchanged.
- **The top's floorplan step in `make signoff`** has not run within a
  whole `make signoff`. Run by hand, the check passed the placed top, a
  copy of it with buffers and delay cells put in its chains
  (`make top-check-cases`), and the working tree's top after its shift
  stage and after its global route (`502bec1`), with the hold cells that
  those stages put in the chains.
- **East and west tile clock lines.** In the run after `0bfc312` the east
  tiles' clocks came 7.5 ps later at FF than the west's, since the east
  lines carry three BUFx2 delay cells and the west two, and flat hold at FF
  failed by 0.4 ps. In the rehearsal of `502bec1` the top ECO's trim
  brought all eight within 2.7 ps of its target at both corners and flat
  timing passed; the lines' depth was not changed, so the balance rests on
  the trim of each build.
- **Spine skew and the register tree.** Each of the register tree's two
  level-1 nets drives 26 loads over 135 um from one BUFx16f. In the run
  after `0bfc312` the spine's latest registers hung behind the far end of
  the west one (102.6 ps of spine skew at SS, flat setup -15.1 ps at SS).
  In the rehearsal `make skew` passed (79.9 ps at FF) but sign-off's port
  skew failed at `u_hop0.out_valid` (above). The tree needs more level-1
  drivers over shorter spans; no change has been made for it yet.
- **Flat timing within `make signoff`** passed in all six sessions in the
  rehearsal of `502bec1`, which is not a release.
- **Mutant 19** is caught only by an extra bench, which a release run does
  not read. Its run (`+test=saturation`) drives 65,535 single errors
  through the configuration port, about 100 ns each, and takes 162 s in
  the RTL bench, against sign-off's 40 s for all runs of the main bench,
  which gate-level simulation repeats eight times. The count cannot be
  preloaded from the bench, since sign-off's bench may not reach inside the
  design.
- **Hand-off of the repaired top.** Two hand-off runs from scratch on the
  rebuilt databases of the `c4ae6f3` run (the repaired tile and the closed
  top) wrote byte-identical folders and passed HANDOFF-CHECK at both
  blocks. In the `f167f40` run the hand-off of the repaired top, with the
  closed tile, passed HANDOFF-CHECK at both blocks. The repaired top with
  the repaired tile has not been handed off.

Known weaknesses beyond `signoff/pending`:

- The top's sign-off counts each tile with the power of the tile's own
  sign-off run (21.25 mW for the repaired tile), not with the activity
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
handoff-case pictures-case`).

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
