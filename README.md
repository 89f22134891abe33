Kedah-MLP
=========

Kedah-MLP is the machine-learning block of an AI-class FPGA, built in ASAP7 at
1.125 GHz (889 ps at SS, 0.63 V, 100 C). Eight hardened tiles (`mlp_tile`),
each with four fracturable 24x24 multipliers, an adder tree and a 64-bit
accumulator, sit in one column under a top level (`mlp_top`) that holds
fifteen 128x64 two-port SRAMs, the address generators, the fill and result
streams and an AXI4-Lite register interface. The block retires 96 int8
multiply-accumulates per cycle.

![mlp_top routed](runs/images/mlp_top_routed.png)

The routed and recovered top of run `top-final_eco_recovered` of the
release build at 453cc48 (`make top-image`): the eight tiles in a column,
the weight SRAMs (W0 to W11) and activation SRAMs (A12 to A14) in the west
spine, the top's own cells in grey and its signal wires by layer. Its
routed tile, run `tile-main4_recovered` of the same build, is
`runs/images/mlp_tile_routed.png`. Both pictures, drawn again from this
build, are byte for byte those drawn from the build at 66fed31.

Status
------

Release 1.0 is `make signoff` at 453cc48, run in a fresh clone with an
empty build folder (`runs/clean_build.rst`, section "Release build,
453cc48"). Both levels ended SIGNOFF PASS: the tile with 26 checks (setup
+12.8 ps at SS, hold +10.7 ps at FF, 7.95 mW) and the top with 29
checks (setup +10.0 ps at SS, hold +10.2 ps at FF, 133.6 mW (est.)).
The top's power and static drop are estimates: they rest on the SRAM
macro's typical-only model and on 2 mW assumed for each of the fifteen
SRAMs, 30 mW of the 133.6 mW (`doc/integration.rst`).
The top's ECO split every long wire that it planned to split, 17 in all,
and left no slew miss; the worst tile pin reads 37.45 ps against the
views' 40 ps at SS.

The build's own checks pass but for two, both listed in `signoff/pending`
and under Open items: flat timing at SS misses by 5.7 ps on three paths
into tile 7 that the top's sign-off passes through the tile's views, and
the read-back of the top's views finds their `clk` insertion 9.3 to 18.6 ps
from sign-off's register mean.

The specification, with its floorplan, clocking and budgets, is
`doc/plan.rst`; the ports and registers are specified in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`. The runs are
recorded in `runs/`: the clean builds in `runs/clean_build.rst`, the
release pass in `runs/release_pass.rst`, the second
closure pass in `runs/top_second_pass.rst`, the estimate against the
extraction in `runs/top_estimate.rst`, the first closure pass in
`runs/top_closure.rst` and the status before it in `runs/history.md`.
The changes of each release are listed in `CHANGELOG.md`.

Targets and results
-------------------

Every figure comes from the release build, `make signoff` at 453cc48 from
an empty build folder (`runs/clean_build.rst`), but the tile's proof of its
surviving mutant, run on the same RTL outside the build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| int8 throughput | 96 MAC per cycle | 96 | top sign-off bench, workload |
| Read address to accumulator | at most 12 cycles | 10 | top sign-off bench |
| Bench, coverage, mutants, top | pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 bench items, 100% lines and branches, 30 of 30 and 20 of 20 mutants | whole top run |
| Bench, coverage, mutants, tile | pass, 90%, 26 of 30 and 14 of 20 | 11 of 11 bench items, 100% lines and branches, 29 of 30 and 20 of 20 mutants (the survivor, 17, proved equivalent with `scan_en` low: PROOF PASS of `tests/equivalent_mutants/prove.sh` on the tile RTL of 453cc48) | whole tile run, and the proof |
| Die area, tile | at most 4,550 um2 | 4,501.4 um2 (124.4 x 36.2 um) | whole tile run |
| Die area, top | at most 87,000 um2 | 86,237.8 um2 (187.0 x 461.2 um) | whole top run |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS: 26 checks, setup +12.8 ps at SS, hold +10.7 ps at FF, 7.95 mW, IR drop 0.46% | whole run of `tile-main4_recovered` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS: 29 checks, setup +10.0 ps at SS, hold +10.2 ps at FF, 133.6 mW (est.), IR drop 1.47% (est.) | whole run of `top-final_eco_recovered` |
| Clock slew at TT, top | at most 60 ps | 39.1 ps | whole top run |
| Port skew, top | at most 44.45 ps | 22.7 ps | whole top run |
| Tile data pins, top | at most 40, 30 and 25 ps at SS, TT and FF | 0 pins over; worst 37.45 ps at SS (`g_tile[6]` `activation[80]`), 26.73 ps at TT and 22.50 ps at FF | whole top run, electrical |
| Clock spread, top `clk` registers | at most 50 ps (closure aim) | 21.4 ps at SS and 37.1 ps at FF after the tree stage (651 leaves, farthest register 27.1 um, worst leaf slew 42.9 ps); 80.8 ps over all registers of both levels in flat timing at SS | `top-final`, flat timing |
| Tile clock pins after routing | together | within -1.8 to +2.6 ps of their median | ECO log of `top-final_eco` |
| ECO, top | one short round (closure aim) | clock stage and one timing round: 17 wires split, 21 hold buffers, 40 cells, 78 nets rerouted, 0 router markers; setup -19.18 to +10.77 ps in the flow's mode, 0 slew misses | `top-final_eco` |
| Own checks | all pass | scan shift of both levels, flat timing at FF, power sum, drop sum, utilization and Vt pass; flat timing at SS fails, setup -5.7 ps (TNS -12.9 ps) on three paths into tile 7 | `scripts/own_checks.sh` in `make signoff` |
| View read-back, tile | pass | VIEWS PASS | `scripts/read_views.sh` in `make signoff` |
| View read-back, top | pass | VIEWS FAIL on the `clk` insertion: +18.6, +13.8 and +9.3 ps from sign-off's register mean at SS, TT and FF (at most 6 ps); `aclk`, pins, layers and arcs pass | `scripts/read_views.sh` in `make signoff` |
| Vt mix, tile | SLVT at most 32%, RVT at least 30% | 16.6% and 68.9% before recovery, 5.4% and 76.1% after | `tile-main4_recovered` |
| Leakage at TT, tile | recovered after timing closes | 46.05 to 21.48 uW (-53.4%) | `tile-main4_recovered` |
| Vt mix, top | as above | SLVT 7.2% to 1.4%, RVT 51.1% to 78.6% | `top-final_eco_recovered` |
| Leakage at TT, top's own cells | recovered after timing closes | 58.90 to 27.74 uW (-52.9%); SRAMs and tiles not counted | `top-final_eco_recovered` |

The recovery table of both levels, with setup at SS and hold at FF in each
mode before and after recovery, is `runs/recovery_table.rst` (generated by
`scripts/recovery_table.py` from the release build's `6_recover.rpt`). The
worst setup and hold paths of both levels' sign-off are in
`runs/signoff_paths.rst` (generated by `scripts/worst_paths.py` from the
same build).

Open items
----------

These are the open items of release 1.0. Since then the tile's views are
written with the tile's OCV across the `clk` range that the top delivers
and checked arc by arc (`scripts/view_arcs.sh` in `make views-check`). A
trial of that commit on the 1.0 tile ended with both levels SIGNOFF PASS
and flat timing at SS passing (+10.0 ps), but with one tile's `clk`
outside the views' range, the top's FF view inverted and the top's `clk`
insertion still +9.1 ps at SS (`runs/tile_views.rst`). No clean build of
it has been made, so the figures below remain those of the release.

- Flat timing at SS misses by 5.7 ps (TNS -12.9 ps) on three paths from
  the top's operand registers of tile 4's band into tile 7's input
  registers (`pass_first`, an operand clock gate's enable, `pass_last`),
  which the top's sign-off passes through the tile's views. At 66fed31 the
  `pass_last` path missed by 1.8 ps and sign-off met it by 16.0 ps: by
  computation the view's setup arcs lack the early derate of the tile's
  capture clock (about 10 ps; a late clock derate in the view's session
  changed nothing, trial `tile-derate`), and the views are written with
  the tile's `clk` at 38.7 ps of transition at SS where the tile trunk
  gives 16.9 to 24.4 ps (5.2 ps on this arc, trial `tile-clkT`). The top's
  sign-off through the tile's views is therefore optimistic on tile inputs
  by about 15 ps at SS (`doc/integration.rst`). The top's recovery,
  which judges setup through the views against its 10 ps margin, swapped
  the launching registers `tile_first[4]` and `tile_valid[4]` from SLVT
  to LVT in this build (clock-to-output 61.8 to 76.4 ps), which took
  `pass_first` from +11.1 ps flat at 66fed31 to -5.7 ps.
  `signoff/pending` row flat_timing.
- The top's views give a `clk` insertion 9.3 to 18.6 ps above sign-off's
  register mean: the midpoint of the clock tree paths is set by a few late
  registers (up to 483 ps at SS with derates, mean 393 ps, read at
  66fed31), each behind a BUFx4 that the ECO's clock stage adds at a
  register group far from its leaf buffer (37 to 51 ps that nothing
  balances). `tests/test_read_views.py` fails its case for the built top
  views on the same figure. `signoff/pending` row read_views.
- `TILE_CLOCK_TRANSITION` in the Makefile still gives the transitions of
  the BUFx4 taps that once drove each tile's `clk`.
- The tree stage's hold repair runs to completion: 5,479 hold buffers
  after the tree.
- The tree stage's result depends on the thread count: at 3 threads the
  first leaf pass moved no group root on the placement of 259044a, at 12
  threads it moved three. Builds at 12 threads repeat exactly (4b33914,
  66fed31 and 453cc48 gave the same figures up to the ECO's timing round).

Release
-------

Release 1.0 is build commit 453cc48 with its records at 0bc8e42 (tag
`v1.0`, which a fresh clone of main does not list). It was built by `make
signoff NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record` at 453cc48 in a fresh clone with `build` linked to
an empty folder, every stage made in that run: started 22:25:19, ended
02:37:49 with exit 2, from the two own-check misses below
(`runs/clean_build.rst`).

- Sign-off, tile: SIGNOFF PASS, 26 checks (453cc48).
- Sign-off, top: SIGNOFF PASS, 29 checks (453cc48).
- int8 throughput: 96 MAC per cycle, at least 96 (453cc48).
- Read address to accumulator: 10 cycles, at most 12 (453cc48).
- Setup at SS: tile +12.8 ps, top +10.0 ps (453cc48).
- Hold at FF: tile +10.7 ps, top +10.2 ps (453cc48).
- Die area: tile 4,501.4 um2 of 4,550; top 86,237.8 um2 of 87,000 (453cc48).
- Power: tile 7.95 mW, top 133.6 mW (est.) with its eight tiles (453cc48).
- Clock slew at TT 39.1 ps of 60; port skew 22.7 ps of 44.45 (453cc48).
- Vt mix after recovery: tile SLVT 5.4%, RVT 76.1%; top SLVT 1.4%, RVT 78.6% (453cc48).
- Bench, coverage and mutants: top 16 of 16, 100%, 30 of 30 and 20 of 20; tile 11 of 11, 100%, 29 of 30 and 20 of 20 (453cc48).
- Own checks: scan shift, flat timing at FF, power and drop sums, utilization and Vt mix pass at both levels; flat timing at SS fails by 5.7 ps on three paths into tile 7 (453cc48).
- View read-back (`make views-check`, run by `make signoff`): tile VIEWS PASS; top VIEWS FAIL on the `clk` insertion alone, +18.6, +13.8 and +9.3 ps from sign-off's register mean at SS, TT and FF (453cc48).

Open at the release, each with its row in `signoff/pending`:

- flat_timing: flat timing at SS, -5.7 ps on three paths into tile 7; the
  tile's views are optimistic on tile inputs by about 15 ps at SS.
- read_views: the `clk` insertion of the top's views, +18.6 ps at SS from
  sign-off's register mean; the chip balances to the register mean.

The records of this build landed after 453cc48. Between the build commit
and the records commit, `git diff --stat 453cc48 0bc8e42` gives:

```
 CHANGELOG.md            |  25 ++++++
 README.md               | 222 +++++++++++++++++++++++++++++++-----------------
 doc/design_review.rst   |  20 +++--
 doc/integration.rst     |  63 ++++++++------
 runs/clean_build.rst    | 105 +++++++++++++++++++++++
 runs/recovery_table.rst |  11 ++-
 runs/runs.csv           |   5 ++
 runs/signoff.csv        |   8 +-
 runs/signoff_paths.rst  |  87 +++++++++----------
 signoff/pending         |   4 +-
 10 files changed, 381 insertions(+), 169 deletions(-)
```

None of these files is an input of a stage: the stamps take the RTL, the
constraints, `designs/mlp_tile.json`, the flow's configuration and
scripts, the view scripts, `scripts/vt_mix.tcl`, the leakage and ECO
scripts and the make variables named in the Makefile. The stamps of the
build (`build/stamps`, SHA-256 of the inputs of each stage):

| Stage | Digest |
|---|---|
| `tile-flow` | `835670add79793c77eef75e797668400746a684ce9f084dc3374b6a507c11cbd` |
| `tile-recovery` | `045c1b54dd77b8ae1a33e4dde9eb625f9414e36cfa9cc6d82f4014d03cd899c8` |
| `tile-views` | `08370b26f9f71fca43fa1ced8121f860fa77aa979c63ad5f2690c40fcc6ec8cf` |
| `top-flow` | `52fb7f14801ec244e44668c8ebf4557fbbc1b883cdb2db8b6642757b6e0a3dcc` |
| `top-eco` | `efc0b7a3384434bbd5c1129f46dd61ff3b0505386be40a9fa1ed81c7e9d33bcb` |
| `top-recovery` | `0548dc22761ad1fe4657470452d4f38347c4f1001054d7e53f6a9c70a4b1587e` |
| `top-views` | `7ce0fc9aefe04cfb14cd22f55a5c779a7506af787daa6f6f7a1b32ccc39c3204` |

The stamps were made again in a fresh clone of d43f192, the commit before
the release commit, from the build's stamps and tile views (`make -o
build/views/mlp_tile/mlp_tile.lef` on the stamps of `tile-views` and
`top-views`): all seven digests came out unchanged. The release commit
changes `README.md` alone, which no stage reads.

`signoff lock` (LOCK PASS: 0 of 2 locked files missing or changed) was run
in a checkout that has the locked limits beside it; the build's clone had
none, so its sign-off runs list `lock` as not applicable.

Using it
--------

The project needs the machine's `signoff` command (the project's sign-off,
installed in `/opt/signoff`), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, sby,
KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: model and own-check tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile flow through placement, `signoff run --early` at both levels, the floorplan check and the four-state reset check. `CHECK_CORES` sets the thread budget |
| `make signoff` | From a clean checkout: both levels to GDS, the top's ECO stage, the leakage recovery of both levels, their views, a whole `signoff run` of each recovered level, `scripts/own_checks.sh` and the read-back of the views. It fails at the end if any step failed. Stages whose input digests match are not made again. `NUM_CORES` pins the flow's threads and `SIGNOFF_JOBS` sign-off's |
| `make tile-finish`, `make top-finish` | The flow of one level to GDS (`TILE_VARIANT` and `TOP_VARIANT` name the run folder; stages `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route` stop earlier) |
| `make tile-eco`, `make top-eco` | The ECO stage on a routed run, in a copy `VARIANT_eco` (`flow/scripts/eco.tcl`, `runs/top_eco.rst`) |
| `make tile-recover`, `make top-recover` | The leakage recovery on the signed-off database, in a copy `VARIANT_recovered` (`flow/scripts/recover_leakage.tcl`), whose report `6_recover.rpt` gives the Vt mix, slack in the functional mode and leakage before and after, and slack in the shift mode before and after (`flow/scripts/mode_timing.tcl`) |
| `make views` | The hand-off views of both recovered levels into `build/views/LEVEL`: GDS, LEF, netlists with and without supply pins, SPEF, SDC of each mode, Liberty at SS, TT and FF (each corner in a session of its own, the clock pins driven as `doc/integration.rst` states), the Vt report and the scan chain order |
| `make views-check` | Reads each level's LEF, Liberty and netlist back in a fresh OpenROAD session and checks pins, edges, layers, arcs and clock insertion against the pin plan and the sign-off run (`scripts/read_views.sh`) |
| `make tile-report-placed`, `make top-report-placed`, `make tile-report-congestion`, `make top-report-congestion` | Slack, worst paths and congestion of a stage (`REPORT_STAGE`), for judging a change before routing |
| `make top-leaves` | Each clock leaf of a top stage with its gate and arrival |
| `make pictures`, `make top-image`, `make tile-image` | The floorplan and routed pictures |

`build/` is the flow's work area and is never committed. A stage is made
again when the content of its inputs changes, not their dates: each stage
keeps a digest of its input files and make variables in `build/stamps`
(`scripts/input_stamp.sh`). `make -n` cannot run the digests and so lists
every stamped stage as due.

The project's own checks cover what `signoff` does not measure. Each is seen
to fail on a bad input in `tests/`:

| Script | Check |
|---|---|
| `scripts/scan_shift_check.py` | Flushes every scan chain of a level's netlist in Icarus and compares each output with its input delayed by the chain's length and polarity |
| `scripts/flat_timing.sh` | Flat setup and hold across the hierarchy in OpenSTA, with each tile's parasitics read under its instance, in the functional and the shift mode (`scan_en` left free in the latter) |
| `scripts/current_sum.py` | The top's total power equals its own cells, the fifteen SRAMs and eight tiles |
| `scripts/ir_sum.py` | The tile's and the top's static drops add to at most 3% |
| `scripts/utilization.tcl` | Utilization and outline of a level |
| `scripts/vt_mix.tcl` | Vt mix of a database against the specification's bounds |
| `scripts/reset_x_check.sh` | Four-state Icarus simulation in which no control output is unknown after reset |
| `scripts/check_floorplan.tcl` | Utilization, pin sides and layers, macro orientation, channels, scan chains and routing layers of a placed database |
| `scripts/read_views.sh` | The hand-off views read back against the pin plan and the sign-off run |
| `scripts/recovery_table.py` | The recovery table of both levels (Vt shares, setup and hold WNS and TNS in each mode, leakage) from their `6_recover.rpt` |
| `scripts/worst_paths.py` | The worst path of each sign-off timing report, as an excerpt for `runs/` |
| `tests/equivalent_mutants/prove.sh` | Proof in sby that a tile mutant changes no output with `scan_en` low |

Contents
--------

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM's behavioural model in `rtl/macro/` |
| `tb/` | Self-checking benches of the top and the tile |
| `model/` | Bit-exact reference model in Python, with its tests |
| `constraints/` | SDC of each level, for the functional and scan shift modes |
| `flow/` | ORFS configuration and Tcl hooks of each level |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | Own checks that `signoff` does not make |
| `tests/` | Tests, cases, planted faults and proofs of the own checks |
| `doc/` | Specification (`plan.rst`), interface, integration notes and design review |
| `runs/` | Table of runs, run records, report excerpts and layout pictures |
