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

The routed and recovered top of run `top-final_eco_recovered` of the build
at 66fed31 (`make top-image`): the eight tiles in a column, the weight SRAMs
(W0 to W11) and activation SRAMs (A12 to A14) in the west spine, the top's
own cells in grey and its signal wires by layer. Its routed tile, run
`tile-main4_recovered` of the same build, is `runs/images/mlp_tile_routed.png`.

Status
------

The last release build, `make signoff` at 66fed31 from a fresh clone with an
empty build folder (`runs/clean_build.rst`), ended the tile SIGNOFF PASS
(26 checks; setup +12.8 ps at SS, hold +10.7 ps at FF, 7.95 mW) and the top
SIGNOFF FAIL on `electrical` alone: two tile pins at 40.52 and 40.16 ps
against the views' 40 ps bound at SS (28 checks pass; setup +10.1 ps at SS,
hold +10.2 ps at FF, 133.6 mW). The ECO's split of long wires found no point
outside the tiles' halo for the nets to those pins. The fix, 36887a6,
moves such a point out of the halo; on a copy of the build's routed top
its ECO round left 0 slew misses with setup +10.77 ps (trial
`top-final_shift3`, after `top-final_shift` and `top-final_shift2`,
`runs/clean_build.rst`). It has not been through a clean build. No release
has been made.

The build's own checks pass but for flat timing at SS, which misses by
1.8 ps on one path into tile 7 (-44.0 ps at 5166ca0), and the read-back of
the top's views, whose `clk` insertion stands 9.3 to 18.6 ps from sign-off's
register mean. Both are open (`signoff/pending`, Open items).

The specification, with its floorplan, clocking and budgets, is
`doc/plan.rst`; the ports and registers are specified in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`. The runs are
recorded in `runs/`: the clean builds in `runs/clean_build.rst`, the
release pass in `runs/release_pass.rst`, the second
closure pass in `runs/top_second_pass.rst`, the estimate against the
extraction in `runs/top_estimate.rst`, the first closure pass in
`runs/top_closure.rst` and the status before it in `runs/history.md`.

Targets and results
-------------------

Figures of the release build, `make signoff` at 66fed31 from an empty
build folder (`runs/clean_build.rst`), unless a row names another run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| int8 throughput | 96 MAC per cycle | 96 | top sign-off bench, workload | 5166ca0; the workload item passes at 66fed31 |
| Read address to accumulator | at most 12 cycles | 10 | top sign-off bench | 5166ca0 |
| Bench, coverage, mutants, top | pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 bench items, 100% lines and branches, 30 of 30 and 20 of 20 mutants | whole top run | 66fed31 |
| Bench, coverage, mutants, tile | pass, 90%, 26 of 30 and 14 of 20 | 11 of 11 bench items, 100% lines and branches, 29 of 30 and 20 of 20 (survivor 17 proved equivalent with `scan_en` low) | whole tile run, and `tests/equivalent_mutants/prove.sh` | 66fed31, d298ab1 |
| Die area, tile | at most 4,550 um2 | 4,501.4 um2 (124.4 x 36.2 um) | `tile-main4` | 66fed31 |
| Die area, top | at most 87,000 um2 | 86,237.8 um2 (187.0 x 461.2 um) | `top-final_eco_recovered` | 66fed31 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS: setup +12.8 ps at SS, hold +10.7 ps at FF, 7.95 mW, IR drop 0.46% | whole run of `tile-main4_recovered` | 66fed31 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on `electrical` alone: two tile pins at 40.52 and 40.16 ps against their 40 ps bound at SS; 28 checks pass, setup +10.1 ps at SS, hold +10.2 ps at FF, 133.6 mW, IR drop 1.47% | whole run of `top-final_eco_recovered` | 66fed31 |
| Clock slew at TT, top | at most 60 ps | 39.1 ps | whole run | 66fed31 |
| Port skew, top | at most 44.45 ps | 22.7 ps | whole run | 66fed31 |
| Clock spread, top `clk` registers | at most 50 ps (closure aim) | 21.4 ps at SS and 37.1 ps at FF after the tree stage at efec4c6, whose tree stage this build repeats (651 leaves, 27.1 um, 42.9 ps); 80.8 ps over all registers in flat timing at SS after the ECO | `top-final`, flat timing | efec4c6, 66fed31 |
| Tile clock pins after routing | together | within -1.8 to +2.6 ps of their median | ECO log of `top-final_eco` | 66fed31 |
| ECO, top | one short round (closure aim) | clock stage and one timing round (9 splits, 40 cells, 78 nets rerouted), 0 router markers; setup -19.18 to +10.62 ps in the flow's mode; two slew misses left | `top-final_eco` | 66fed31 |
| ECO with the split fix | 0 slew misses | 0 slew misses (tile pins 40.52 and 40.13 ps to 18.6 and 21.8 ps, worst tile pin 36.4 ps), setup +10.77 ps, hold +10.09 ps at FF, 0 router markers | trial `top-final_shift3` on a copy of the build's routed top | 36887a6 |
| Own checks | all pass | scan shift of both levels, flat timing at FF, power sum, drop sum, utilization and Vt pass; flat timing at SS fails, setup -1.8 ps on one path into tile 7 | `scripts/own_checks.sh` in `make signoff` | 66fed31 |
| View read-back, tile | pass | VIEWS PASS | `scripts/read_views.sh` in `make signoff` | 66fed31 |
| View read-back, top | pass | VIEWS FAIL on the `clk` insertion: +18.6, +13.8 and +9.3 ps from sign-off's register mean at SS, TT and FF (at most 6 ps); `aclk`, pins, layers and arcs pass | `scripts/read_views.sh` in `make signoff` | 66fed31 |
| Vt mix, tile | SLVT at most 32%, RVT at least 30% | 16.6% and 68.9% before recovery, 5.4% and 76.1% after | `tile-main4_recovered` | 66fed31 |
| Leakage at TT, tile | recovered after timing closes | 46.05 to 21.48 uW (-53.4%) | `tile-main4_recovered` | 66fed31 |
| Vt mix, top | as above | SLVT 7.2% to 1.2%, RVT 51.1% to 79.1% | `top-final_eco_recovered` | 66fed31 |
| Leakage at TT, top's own cells | recovered after timing closes | 58.84 to 28.06 uW (-52.3%); SRAMs and tiles not counted | `top-final_eco_recovered` | 66fed31 |

The recovery table of both levels, with setup at SS and hold at FF in each
mode before and after recovery, is `runs/recovery_table.rst` (generated by
`scripts/recovery_table.py` from the 66fed31 build's `6_recover.rpt`). The
worst setup and hold paths of both levels' sign-off are in
`runs/signoff_paths.rst` (generated by `scripts/worst_paths.py` from the
same build).

Open items
----------

- Two tile pins, `g_tile[4]` `activation[38]` and `g_tile[1]` `bias[32]`,
  reach 40.52 and 40.16 ps at SS after the top's ECO, over the 40 ps bound
  of the tile's views, and sign-off's electrical check fails the top on
  them. Their nets run from the channel between two tiles along a tile's
  west edge, inside its 2 um halo, and the ECO found no split point
  outside it. The ECO now moves such a point out of the halo by at most
  5 um (`ECO_SPLIT_SHIFT`); trials on a copy of the build's routed top
  left 0 slew misses (`runs/clean_build.rst`). A clean build is still due.
- Flat timing at SS misses by 1.8 ps on `u_operand_pipe.tile_last[4]` to
  tile 7's `pass_last` register, which the top's sign-off meets by 16.0 ps
  through the tile's view. By computation the view's setup arcs lack the
  early derate of the tile's capture clock (about 10 ps; a late clock
  derate in the view's session changed nothing, trial `tile-derate`), and the views are written with
  the tile's `clk` at 38.7 ps of transition at SS where the tile trunk now
  gives 16.9 to 24.4 ps (5.2 ps on this arc, trial `tile-clkT`).
  `signoff/pending` row flat_timing.
- The top's views give a `clk` insertion 9.3 to 18.6 ps above sign-off's
  register mean: the midpoint of the clock tree paths is set by a few late
  registers (up to 483 ps at SS with derates, mean 393 ps), each behind a
  BUFx4 that the ECO's clock stage adds at a register group far from its
  leaf buffer (37 to 51 ps that nothing balances). `signoff/pending` row
  read_views.
- `TILE_CLOCK_TRANSITION` in the Makefile still gives the transitions of
  the BUFx4 taps that once drove each tile's `clk`.
- The tree stage's hold repair runs to completion: 5,479 hold buffers
  after the tree.
- The tree stage's result depends on the thread count: at 3 threads the
  first leaf pass moved no group root on the placement of 259044a, at 12
  threads it moved three. Builds at 12 threads repeat exactly (4b33914 and
  66fed31 gave the same figures up to the ECO).

Release
-------

No release has been made. The release build at 66fed31 ended with the top's
sign-off failing its electrical check on two pins (Status). Release 1.0 is
the commit whose `make signoff` from a clean checkout with an empty build
folder, every stage made in that run, ends SIGNOFF PASS at both levels with
every own check passing or its miss listed in `signoff/pending` with its
figure, cause and attempts. `make views` rebuilds every hand-off view from
that build, and `make views-check` reads them back. The build takes about
four hours at `NUM_CORES=12` (66fed31: tile signed off in 45 minutes, the
top's ECO done at 2 h 24 min, the top's sign-off at 3 h 33 min, the own
checks at 3 h 58 min).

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
