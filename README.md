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
grey and its signal wires by layer.

Status
------

The tile is **signed off**. Its whole sign-off run in the clean builds at
5562455 and 8de1d96 (`tile-main4_recovered`) ends SIGNOFF PASS with the same
figures as every earlier build.

The block as a whole is **not signed off**. `make signoff` at 8de1d96
(`runs/clean_build.rst`) built the top to GDS with no router marker, ran its
ECO, recovery, views and a whole sign-off run: 28 checks pass, among them
equivalence, LVS, DRC, IR drop, clock slew and port skew, the electrical
limits and hold at every corner, and `slack` fails on five scan endpoints
in the functional mode at SS. Two scan outputs miss their 40% budget by up
to 91.7 ps and the scan inputs of tile 0 by up to 62.2 ps. Every functional
path meets setup. The fix (0843da3) gives the scan ports their budget in the
flow's own mode and ends each chain beside its port on a flop with local
loads. Its build (`make signoff` at 0843da3, on the tile of 5562455, whose
inputs it shares) routed with no marker, and its recovery, judged in the
functional mode, read setup +15.3 ps at SS before and +10.1 ps after, hold
+9.3 ps at FF and no slew miss (`6_recover.rpt` of
`top-final_eco_recovered`). Its sign-off run had not ended when this was
written.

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

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| int8 throughput | 96 MAC per cycle | 96 | top sign-off bench, workload | 8de1d96 |
| Read address to accumulator | at most 12 cycles | 10 | top sign-off bench | 8de1d96 |
| Bench, coverage, mutants, top | pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 runs, 100% lines and branches, 100% of mutants and control mutants | whole top run | 8de1d96 |
| Bench, coverage, mutants, tile | pass, 90%, 26 of 30 and 14 of 20 | 11 of 11 runs, 100%, 29 of 30 and 20 of 20 (survivor 17 proved equivalent with `scan_en` low) | whole tile run, and `tests/equivalent_mutants/prove.sh` | d298ab1 |
| Die area, tile | at most 4,550 um2 | 4,501.4 um2 (124.4 x 36.2 um) | `tile-main4` | 5562455 |
| Die area, top | at most 87,000 um2 | 86,237.8 um2 (187.0 x 461.2 um) | `top-final_eco_recovered` | 8de1d96 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS: setup +15.0 ps at SS, hold +11.2 ps at FF, 7.92 mW | whole run of `tile-main4_recovered` (built at 5562455) | 8de1d96 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; setup at SS in the functional mode -91.7 ps on 5 scan endpoints (every other endpoint met), hold +9.0 ps at FF, 132.8 mW, IR drop 1.46% | whole run of `top-final_eco_recovered` | 8de1d96 |
| Clock spread, top `clk` registers at SS | at most 50 ps (closure aim) | 55.1 ps after the tree stage (sign-off's skew figure over all clock pins: 147.7 ps) | `top-final` | 5562455 |
| Clock slew at TT, top | at most 60 ps | 37.0 ps | whole run | 8de1d96 |
| Port skew, top | at most 44.45 ps | 28.6 ps | whole run | 8de1d96 |
| Setup, global route against route, top | within about 5 ps (closure aim) | +25.3 ps and +12.8 ps (+0.5 and -30.5 ps at 4e9313b) | `top-final` | 5562455 |
| Tile clock pins after routing | together | -6.7 to +6.1 ps about their median (36 ps split at 4e9313b) | ECO log of `top-final_eco` | 8de1d96 |
| ECO, top | one short round (closure aim) | clock stage and one timing round, 31 minutes, 0 router markers | `top-final_eco` | 8de1d96 |
| Own checks | all pass | scan shift of all chains of both levels, current and IR sums, utilization and Vt mix of both levels, and flat timing at FF pass; flat timing at SS fails on 8 scan paths only (-126.3 ps), every functional path at +10.3 ps or more | `scripts/own_checks.sh` in `make signoff` | 8de1d96 |
| View read-back, tile | pass | VIEWS PASS: 346 ports, insertion +1.4, +4.2 and +5.2 ps from sign-off's mean at SS, TT and FF | `scripts/read_views.sh` in `make signoff` | 8de1d96 |
| View read-back, top | pass | VIEWS FAIL: pins, layers and arcs pass once the two tied-low response bits and the two resets' missing hold arcs are listed with their reasons (a later commit, run by hand on the same views); `clk` insertion at TT 7.5 ps from sign-off's mean against the check's 6 ps (-2.8 and -4.5 ps at SS and FF) | `scripts/read_views.sh` on the views of `top-final_eco_recovered` | 8de1d96 |
| Vt mix, tile | SLVT at most 32%, RVT at least 30% | 16.2% and 69.2% before recovery, 5.2% and 76.4% after | `tile-main4_recovered` | 5562455 |
| Leakage at TT, tile | recovered after timing closes | 45.13 to 20.56 uW (-54.4%) | `tile-main4_recovered` | 5562455 |
| Vt mix, top | as above | SLVT 6.8% to 1.5%, RVT 56.7% to 77.0% | `top-final_eco_recovered` | 8de1d96 |
| Leakage at TT, top's own cells | recovered after timing closes | 52.98 to 29.56 uW (-44.2%); SRAMs and tiles not counted | `top-final_eco_recovered` | 8de1d96 |

Open items
----------

- The scan ports' budget in the functional mode (pending row
  `mlp_top:slack:setup/*`): at 8de1d96 the chains' last flops sat beside
  their ports, but the port net kept the buffers that placement had put on
  the RTL net from the tile, which took the path back to the tile and down
  again, and the flow's own mode gave the scan ports the whole period, so no
  repair saw them. 0843da3 fixes both.
- Flat timing across the hierarchy (`flat_timing`, design review R21):
  see the own checks of the clean build in `runs/clean_build.rst`.
- `flow/scripts/scan_chains.tcl` still holds `tile_scan_output`, which the
  top no longer calls (its replacement is in `flow/mlp_top/scan.tcl`).
  Removing it changes an input of the tile's flow, so it waits for the next
  tile build.
- The top's tree spreads its `clk` registers by 55.1 ps at SS and 83.4 ps
  at FF after the tree stage, against the closure aim of 50 ps, and needs
  about 1,200 hold buffers.
- Setup still falls by 12.5 ps from global route to the extracted route, and
  the flow keeps 25 ps of margin for it (`runs/top_estimate.rst`).
- The views' setup and hold arcs assume ideal data transitions at the
  tile's pins.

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
