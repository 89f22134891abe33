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

The routed and recovered top of run `top-final_eco_recovered` at 8de1d96
(`make top-image`): the eight tiles in a column, the weight SRAMs (W0 to W11)
and activation SRAMs (A12 to A14) in the west spine, the top's own cells in
grey and its signal wires by layer. The signed-off top of 0843da3 has the
same floorplan.

Status
------

Both levels are **signed off**: `make signoff` at 5166ca0 ends SIGNOFF PASS
for the tile and for the top. The tile was built at 5562455 and the top at
0843da3 on that tile, each from an empty build folder for its own stages,
and 5166ca0 changed no input of any stage, so the run made no stage again
and ran the sign-off runs, the own checks and the read-back of the views
(`runs/clean_build.rst`).

`make signoff` itself still fails, on two own checks. Flat timing across
the hierarchy misses setup at SS by up to 44.0 ps on five paths from the
`scan_in` ports to the first scan flop inside tiles 0 to 3, which the top's
sign-off, timing each tile by its Liberty view, passes; every functional
path meets flat timing. The read-back of the top's views finds the `clk`
insertion of the FF view 8.6 ps from sign-off's register mean, against the
check's tolerance of 6 ps. Release 1.0 has therefore not been made (see
Release).

The specification, with its floorplan, clocking and budgets, is
`doc/plan.rst`; the ports and registers are specified in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`. The runs are
recorded in `runs/`: the clean builds in `runs/clean_build.rst`, the second
closure pass in `runs/top_second_pass.rst`, the estimate against the
extraction in `runs/top_estimate.rst`, the first closure pass in
`runs/top_closure.rst` and the status before it in `runs/history.md`.

Targets and results
-------------------

Figures of `make signoff` at 5166ca0 unless a row names another run.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| int8 throughput | 96 MAC per cycle | 96 | top sign-off bench, workload | 5166ca0 |
| Read address to accumulator | at most 12 cycles | 10 | top sign-off bench | 5166ca0 |
| Bench, coverage, mutants, top | pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 runs, 100% lines and branches, 100% of mutants and control mutants | whole top run | 5166ca0 |
| Bench, coverage, mutants, tile | pass, 90%, 26 of 30 and 14 of 20 | 11 of 11 runs, 100%, 29 of 30 and 20 of 20 (survivor 17 proved equivalent with `scan_en` low) | whole tile run, and `tests/equivalent_mutants/prove.sh` | d298ab1 |
| Die area, tile | at most 4,550 um2 | 4,501.4 um2 (124.4 x 36.2 um) | `tile-main4` | 5562455 |
| Die area, top | at most 87,000 um2 | 86,237.8 um2 (187.0 x 461.2 um) | `top-final_eco_recovered` | 0843da3 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS: setup +15.0 ps at SS, hold +11.2 ps at FF, 7.92 mW | whole run of `tile-main4_recovered` | 5166ca0 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS: setup +10.1 ps at SS, hold +9.3 ps at FF, 132.7 mW, IR drop 1.46%, 0 DRC and router markers | whole run of `top-final_eco_recovered` | 5166ca0 |
| Clock slew at TT, top | at most 60 ps | 36.6 ps (263 ps at 4e9313b) | whole run | 5166ca0 |
| Port skew, top | at most 44.45 ps | 33.4 ps (51.1 ps at 4e9313b) | whole run | 5166ca0 |
| Clock spread, top `clk` registers at SS | at most 50 ps (closure aim) | 49.8 ps after the tree stage | `top-final` | 0843da3 |
| Setup, global route against route, top | within about 5 ps (closure aim) | +8.9 ps and +0.6 ps in the flow's mode (+0.5 and -30.5 ps at 4e9313b) | `top-final` | 0843da3 |
| Tile clock pins after routing | together | within -6.7 to +6.1 ps of their median at 5562455 (a 36 ps split at 4e9313b) | ECO log of `top-final_eco` | 8de1d96 |
| ECO, top | one short round (closure aim) | clock stage and one timing round, 23 minutes, 0 router markers | `top-final_eco` | 0843da3 |
| Own checks | all pass | scan shift of all chains of both levels, current and IR sums, utilization and Vt mix of both levels, and flat timing at FF pass; flat timing at SS fails on 5 scan-in paths into the tiles (-44.0 ps), every functional path at +10.1 ps or more | `scripts/own_checks.sh` in `make signoff` | 5166ca0 |
| View read-back, tile | pass | VIEWS PASS | `scripts/read_views.sh` in `make signoff` | 5166ca0 |
| View read-back, top | pass | VIEWS FAIL: pins, layers and arcs pass; `clk` insertion 8.6 ps from sign-off's mean at FF against the check's 6 ps (0.3 and 5.8 ps at SS and TT) | `scripts/read_views.sh` in `make signoff` | 5166ca0 |
| Vt mix, tile | SLVT at most 32%, RVT at least 30% | 16.2% and 69.2% before recovery, 5.2% and 76.4% after | `tile-main4_recovered` | 5562455 |
| Leakage at TT, tile | recovered after timing closes | 45.13 to 20.56 uW (-54.4%) | `tile-main4_recovered` | 5562455 |
| Vt mix, top | as above | SLVT 6.8% to 1.8%, RVT 57.5% to 78.3% | `top-final_eco_recovered` | 0843da3 |
| Leakage at TT, top's own cells | recovered after timing closes | 53.79 to 30.72 uW (-42.9%); SRAMs and tiles not counted | `top-final_eco_recovered` | 0843da3 |

Open items
----------

- Flat timing at SS (own-check row `flat_timing`): the paths from
  `scan_in[0..7]` to the first scan flop inside tiles 0 to 3 miss by up to
  44.0 ps, while sign-off of the top, which times the tiles by their views,
  passes them. The views' arcs assume an ideal transition at the tile's
  pin, and these pins sit 300 to 400 um from their ports on the south edge.
- The read-back of the top's views misses its insertion tolerance at FF
  (own-check row `read_views` in `signoff/pending`). The check compares the
  midpoint of a view's clock tree paths with sign-off's register mean. For
  the tile, whose taps the top aims at that midpoint, the two agree within
  5.2 ps; the top's view spans 109 ps of clock tree paths at FF. Release 1.0
  waits for it.
- `flow/scripts/scan_chains.tcl` still holds `tile_scan_output`, which the
  top no longer calls (its replacement is in `flow/mlp_top/scan.tcl`).
  Removing it changes an input of the tile's flow, so it waits for the next
  tile build.
- The tree stage leaves the top's `clk` registers 78.7 ps apart at FF and
  about 1,100 hold buffers, and one scan shift hold path for global route
  to repair.
- Setup still falls by 8.3 ps from global route to the extracted route, and
  the flow keeps 25 ps of margin for it (`runs/top_estimate.rst`).
- The views' setup and hold arcs assume ideal data transitions at the
  tile's pins.
- The read-back check's lists of ports without arcs or without hold have no
  damaged-copy test of their own.

Release
-------

No release has been made. Release 1.0 is the commit whose `make signoff`
from a clean checkout with an empty build folder ends SIGNOFF PASS at both
levels with every own check passing. `make views` rebuilds every hand-off
view from that build, and `make views-check` reads them back.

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
| `make tile-recover`, `make top-recover` | The leakage recovery on the signed-off database, in a copy `VARIANT_recovered` (`flow/scripts/recover_leakage.tcl`), whose report `6_recover.rpt` gives the Vt mix, slack and leakage before and after |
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
| `scripts/flat_timing.sh` | Flat setup and hold across the hierarchy in OpenSTA, with each tile's parasitics read under its instance |
| `scripts/current_sum.py` | The top's total power equals its own cells, the fifteen SRAMs and eight tiles |
| `scripts/ir_sum.py` | The tile's and the top's static drops add to at most 3% |
| `scripts/utilization.tcl` | Utilization and outline of a level |
| `scripts/vt_mix.tcl` | Vt mix of a database against the specification's bounds |
| `scripts/reset_x_check.sh` | Four-state Icarus simulation in which no control output is unknown after reset |
| `scripts/check_floorplan.tcl` | Utilization, pin sides and layers, macro orientation, channels, scan chains and routing layers of a placed database |
| `scripts/read_views.sh` | The hand-off views read back against the pin plan and the sign-off run |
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
