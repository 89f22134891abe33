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

The routed top of run `top-final` in the clean build at 4e9313b, before its
ECO stage (`make top-image`): the eight tiles in a column, the weight SRAMs
(W0 to W11) and activation SRAMs (A12 to A14) in the west spine, the top's
own cells in grey and its signal wires by layer.

Status
------

The tile is **signed off**. A whole sign-off run of the recovered tile of the
first clean build at 9d297bf (`tile-main4_recovered`, run on a copy in a
folder of its own) ends SIGNOFF PASS. Before recovery that tile is identical
to the earlier `tile-main4`, and the second clean build made it again with
the same figures.

The block as a whole is **not signed off**. The closure work fixed the
causes of the top's last misses in the RTL, the tile's views, the top's clock
tree and the scan order (`runs/top_closure.rst`). Two `make signoff` runs
from an empty build folder followed (`runs/clean_build.rst`). The first, at
9d297bf, was stopped in the top's detailed route, because the clock trunk's
double-width wires broke the layers' rectangle-only rule. The second, at
4e9313b, with double spacing alone, routed the top with no marker left, but
sign-off's timing of that routed top fails setup by 30.5 ps, the clock slew
limit on 112 register clock pins and the port skew on one register, and the
ECO stage's clock repair left 1,143 router markers. No whole sign-off run of
the closure's top exists yet. The last one of a top, `top-final_eco` at
ecfd07d before the closure work, ended SIGNOFF OPEN (`runs/history.md`).

The specification, with its floorplan, clocking and budgets, is
`doc/plan.rst`; the ports and registers are specified in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`. The runs are
recorded in `runs/`, the clean build in `runs/clean_build.rst`, the closure
work in `runs/top_closure.rst` and the status before it in
`runs/history.md`.

Targets and results
-------------------

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| int8 throughput | 96 MAC per cycle | 96 | top bench, `test=workload` | 46d57c8 |
| Read address to accumulator | at most 12 cycles | 10 | top bench, measured at the ports | 46d57c8 |
| Bench, coverage, mutants, top | pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 runs, 100% lines and branches, 30 of 30 and 20 of 20 | `signoff run --only lock,design,bench,mutants,coverage` | 46d57c8 |
| Bench, coverage, mutants, tile | pass, 90%, 26 of 30 and 14 of 20 | 11 of 11 runs, 100%, 29 of 30 and 20 of 20 (survivor 17 proved equivalent with `scan_en` low) | whole tile run, and `tests/equivalent_mutants/prove.sh` | d298ab1 |
| Die area, tile | at most 4,550 um2 | 4,501.4 um2 (124.4 x 36.2 um) | `tile-main4` | 9d297bf |
| Die area, top | at most 87,000 um2 | 86,237.8 um2 (187.0 x 461.2 um, 1:2.47) | `top-final` | 4e9313b |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS: setup +15.0 ps at SS, hold +11.2 ps at FF, 7.92 mW | whole run of `tile-main4_recovered` | 9d297bf |
| Sign-off, top | SIGNOFF PASS | no whole run yet; before the ECO stage, `slack`, `clocks` and `electrical` fail: setup -30.5 ps at SS on 14 endpoints, hold met (+4.2 ps), clock slew at TT up to 263 ps on 112 of 5,806 pins, port skew 51.1 ps, 56 data slew misses | `signoff run --only slack,clocks,electrical` on `top-final` | 4e9313b |
| Clock spread, top `clk` registers at SS | at most 50 ps (closure aim) | 38.7 ps after the tree (118.3 ps in the earlier `top-final`) | `top-final` | 4e9313b |
| Hold buffers, top | one short ECO round (closure aim) | 827 after the tree and 635 at global route (7,457 after the tree in the earlier `top-final`); the ECO's clock stage took 1 h 19 min and left 1,143 router markers | `top-final`, `top-final_eco` | 4e9313b |
| Router markers, top | none | 8,573, 686, 223, 3, 2, 2, 0 over seven iterations | `top-final` | 4e9313b |
| Tile view insertion against sign-off | within a few ps | +1.4, +4.2 and +5.2 ps at SS, TT and FF | `scripts/read_views.sh` on the views of `tile-main4_recovered` | 9d297bf |
| Vt mix, tile | SLVT at most 32%, RVT at least 30% | 16.2% and 69.2% before recovery, 5.2% and 76.4% after | `tile-main4_recovered` | 9d297bf |
| Leakage at TT, tile | recovered after timing closes | 45.13 to 20.56 uW (-54.4%) | `tile-main4_recovered` | 9d297bf |
| Vt mix and leakage, top | as above | 5.9% and 62.4% to 1.0% and 79.1%, own cells 46.51 to 25.48 uW, on the earlier top | `top-final_eco` (ecfd07d) with the recovery stage | 9d297bf |

Open items
----------

- The whole sign-off of the top built on the closure's fixes, in one `make
  signoff` from an empty build folder. The pending rows
  `mlp_top:slack:setup/*`, `flat_timing`, `mlp_top:equiv:macros` and
  `mlp_top:rtl:macros` stay in `signoff/pending` until such a run clears
  them.
- The planned tree leaves leaf nets whose registers lie beyond their leaf
  buffer's reach (112 clock pins over the 60 ps slew limit at TT), such as
  a leaf whose registers sit in the channels on both sides of a tile. The tree
  stage must bound them, so that the ECO needs no clock repair.
- Setup falls from +0.5 ps at global route to -30.5 ps after detailed route,
  and the tiles' clock pins split into two sets 33 to 37 ps apart: the
  trunk's routed resistance is not in the flow's estimate.
- The ECO's whole-top detailed route stops on DRT-1231 at pins it did not
  touch, and its third attempt left 1,143 markers, mostly M1 and M2 spacing
  against the supply rails beside the core's west edge. The cause is not
  known.
- The read-back of the top's views has not run, since no top views of the
  closure's top exist yet, and the top's recovery is recorded only on the
  earlier top.
- `bias`, `overflow_clear` and each tile's `overflow` still run between
  `control_regs` and every tile on the port budgets (design review R21),
  to be read in flat timing.
- The views' setup and hold arcs assume ideal data transitions at the
  tile's pins.
- The top's tree balances at SS only, and the spread at FF is 45.9 ps.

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
