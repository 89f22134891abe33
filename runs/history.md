# Status up to the closure work

This record keeps the block's status as it stood at commit adeca18, before
the closure work (`runs/top_closure.rst`). Its figures come from the whole
sign-off runs of `tile-main4` and `top-final_eco` in `make signoff` from
a clean clone of ecfd07d, rerun at 85dd5ca. The text is as it
stood in the README.

## RTL freeze

The RTL is frozen at commit 1f7362d. Later changes to it go through an ECO.
The sizes below are computed by `scripts/utilization.tcl` from the frozen
netlist (`1_synth.odb` of runs `tile-main4` and `top-final`) at the
specification's starting utilization, counting the SRAMs and tiles in the top.

| Level | Netlist | Utilization | Core (um) | Die (um) | Width over height |
|---|---|---|---|---|---|
| `mlp_tile` | 17,882 cells, 2,317 um2 | 58% | 119.34 x 33.48 (3,996 um2) | 121.50 x 35.64 | 3.57 |
| `mlp_top` | 18,700 cells, 2,691 um2, 8 tiles and 15 SRAMs (40,224 um2) | 52% | 181.66 x 454.41 (82,546 um2) | 185.98 x 458.73 | 0.40 (1:2.5) |

The flow sizes each core from its scan netlist, which is a little larger:
the runs have a tile of 124.4 x 36.2 um and a top of 186.9 x 460.9 um.


## Targets and results


| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| int8 throughput | 96 MAC per cycle | 96 | top bench, `test=workload` | 1f7362d |
| Read address to accumulator | at most 12 cycles | 10 | top bench, measured at the ports | 1f7362d |
| Bench, top and tile | pass | 12 of 12 and 8 of 8 runs pass | `signoff run --only lock,design,bench`, whole tile run | 1f7362d |
| Mutants caught, top | 26 of 30, 14 of 20 control | 100% and 100% | `--only mutants` | 1f7362d |
| Mutants caught, tile | 26 of 30, 14 of 20 control | pass (survivor 17 in `mlp_tile.sv`, a constant bit in the reset term of `partial_pass_first`) | whole tile run | f8f2f2f |
| Coverage, both levels | 90% lines and branches | 100% and 100% | `--only coverage` | 1f7362d |
| Tile size | about 24,000 cells | 17,882 cells, 2,317 um2 at synthesis (26% under) | `tile-main4`, `runs/synthesis_size.rst` | f8f2f2f |
| Top size (own logic) | about 14,000 cells | 18,700 cells at synthesis (34% over) | `top-final` | 1f7362d |
| Setup at SS, tile | 0 ps | +15.5 ps | whole sign-off run of `tile-main4` | 11f2c83 |
| Hold at every corner, tile | 0 ps | +11.4 ps | whole sign-off run of `tile-main4` | 11f2c83 |
| Power, tile | within the static IR limit | 8.07 mW on the tile bench | whole sign-off run of `tile-main4` | 11f2c83 |
| Clock skew at SS, top | no limit beyond the port checks | 118.3 ps over the top's `clk` registers (496.0 to 614.3 ps) after the tree; flat timing of the routed `top-final` reads 211.6 ps over all registers, tiles included | `top-final`, after the tree and `scripts/flat_timing.sh` | a94431b |
| Clock slew at TT, top | at most 60 ps at register clock pins | 45.0 ps (run `top-final`: 191.5 ps at 32 pins, before the ECO stage's buffers for far register groups) | whole sign-off run of `top-final_eco` in `make signoff` | ecfd07d |
| Port-register skew, top | within 44.45 ps of the mean | 37.2 ps at SS; 81.0 ps before the ECO's clock stage | whole sign-off run of `top-final_eco` in `make signoff` | ecfd07d |
| Data slew, top | at most 320 ps | none over at any corner; 43 pins over in the flow's report before the long-wire splits of the first timing round | whole sign-off run of `top-final_eco` in `make signoff` | ecfd07d |
| Outline | tile at 58%, top at 52%, top about 1:2.5 | tile 124.4 x 36.2 um, top 186.9 x 460.9 um (1:2.47) | `tile-main4`, `top-final` | 1f7362d |
| Vt mix per level | SLVT at most 32%, RVT at least 30% | tile 16.2% SLVT and 69.2% RVT; top 5.9% SLVT and 62.4% RVT after the ECO stage, both routed | `scripts/vt_mix.tcl` on `tile-main4` and `top-final_eco`, in `make signoff` | ecfd07d |
| Scan shift | every chain shifts | tile: 2 chains of 610 flops pass; top: 17 chains pass, 16 through the tiles | `scripts/scan_shift_check.py` on `tile-main4` and `top-final_eco`, in `make signoff` | ecfd07d |
| Sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, 26 checks (27 in the clean rebuild, which also ran `record`) | whole `signoff run` of `tile-main4`, `runs/signoff.csv` | 11f2c83, rebuilt at a94431b |
| `make signoff` from a clean clone | runs end to end | ran in 3 h 55 min at 8 threads in a clean clone of ecfd07d whose build held the tile and top runs with matching digests: ECO stage, views, tile SIGNOFF PASS, top SIGNOFF FAIL on the setup miss, own checks 9 of 10 (flat timing fails); run again at 85dd5ca with the pending setup row: tile PASS, top SIGNOFF OPEN; a clean clone with an empty build rebuilt the tile and the top to GDS identical apart from dates | clean clones of ecfd07d and 85dd5ca | ecfd07d |
| Setup at SS, top | 0 ps | -5.2 ps on 1 endpoint (`g_tile[7]`'s `result_valid` to `g_entry[0]`'s entry gate), pending; +154.3 ps at TT, +218.9 ps at FF; -36.1 ps before the ECO stage; +4.0 ps in the hand-made `top-final_eco_trial2` | whole sign-off run of `top-final_eco` in `make signoff` | ecfd07d |
| Hold at every corner, top | 0 ps | +11.3 ps at SS, +15.5 ps at TT, +10.1 ps at FF; -14.6 ps at FF on 195 endpoints before the ECO stage | whole sign-off run of `top-final_eco` in `make signoff` | ecfd07d |
| Static IR drop, top | at most 2% (3% with the tile) | 1.49% (10.4 mV), fed over its M9 straps | whole sign-off run of `top-final_eco` in `make signoff` | ecfd07d |
| Power, top | 2 mW per SRAM assumed | 133.2 mW with eight tiles and fifteen SRAMs | whole sign-off run of `top-final_eco` in `make signoff` | ecfd07d |
| Routing, top | 0 violations, signals to M7, M8 and M9 for power | 0 router violations, DRC clean, 559,896 um of wire, none on M8 or M9 | `top-final_eco`, sign-off's `routing` and `drc` in `make signoff` | ecfd07d |
| Flat timing across the hierarchy | met | setup -17.7 ps at SS (TNS -49.6 ps; tile 7's `result_valid` to the result FIFO's entry gates, and -9.3 ps from `u_control_regs.precision[1]` into tile 6), hold met (+11.3 ps at SS, +7.5 ps at FF) (func mode) | `scripts/flat_timing.sh` on the sign-off runs' netlists and parasitics of `top-final_eco`, in `make signoff` | ecfd07d |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, including electrical, clocks, DRC, LVS, routing, structure, power, IR, bench, mutants, gate simulation, levels and faults; open: slack (the pending setup miss of -5.2 ps), equiv and rtl (`tool:` rows); the first run, before the setup row was added, ended SIGNOFF FAIL on that miss; `top-final_eco_trial2`, made by hand, ended SIGNOFF OPEN on the `tool:` rows alone | whole `signoff run` of `top-final_eco` with `--record` in `make signoff`, `runs/signoff.csv` | 85dd5ca |


## Own checks

Results of the own checks on the final runs (`tile-main4`,
`top-final_eco`), from `make signoff` in a clean clone of ecfd07d (9 of 10
pass):

| Check | Result |
|---|---|
| Scan shift, tile | SCAN PASS: 2 chains of 610 flops, no mismatch or unknown |
| Scan shift, top | SCAN PASS: 17 chains, 16 through the tiles (961 or 962 flops each) and the `aclk` chain (95 flops), no mismatch or unknown, on the netlist after the ECO's hold buffers |
| Flat timing | FLAT FAIL at SS: setup -17.7 ps (TNS -49.6 ps), hold +11.3 ps; FLAT PASS at FF (hold +7.5 ps); registers over all levels spread 241.9 ps at SS, the tiles' register means from 503.0 to 535.5 ps; no net without parasitics |
| Utilization | tile 55.7% of its core from the frozen netlist (limit 58%), top 51.5% (limit 52%) |
| Vt mix | tile 16.2% SLVT, 69.2% RVT; top 5.9% SLVT, 62.4% RVT (routed, after the ECO stage) |
| Four-state reset | XCHECK PASS, and it catches the planted fault |
| Total current (S1) | CURRENT PASS: the top's 133.2 mW equals its own cells, the SRAMs (their Liberty power and the 2 mW allowance each) and eight tiles, +0.00% against the sum (IR solutions -0.17%) |
| IR sum | IR PASS: tile 0.36% and top 1.49%, 1.85% against 3% |

Flat timing covers the func mode at SS and FF. The shift mode is left to
sign-off, because plain OpenSTA leaves the registers behind the clock gates
untimed with `scan_en` held at 1 (the gate's CLK to GCLK arc has a condition
that case analysis turns off), and TT is left out because the top's sign-off
writes parasitics for SS and FF only.


## Open items and known weaknesses


The top's sign-off figures are those of the whole sign-off run of
`top-final_eco` in `make signoff` from a clean clone of ecfd07d (see
"Targets and results"). What stays open:

- Setup at SS misses by 5.2 ps on one endpoint, tile 7's `result_valid` to
  `g_entry[0]`'s entry gate (`mlp_top:slack:setup/*` in `signoff/pending`).
  Every cell on the path is SLVT and its five wires take 12.7 to 32.9 ps.
  The ECO's third timing round found nothing to swap or split there, and
  its hold buffers and rerouted nets took the path from -3.0 to -5.2 ps.
  The hand-made `top-final_eco_trial2` passed it at +4.0 ps from another
  history, which `make` does not reproduce (`runs/top_eco.rst`).
- `equiv` and `rtl` compare the tiles' 16 `scan_in` pins, which the scan
  chains rewire, with the RTL. `[[inserted]]` takes only the top's own
  ports, so these stand as `tool:` rows. They were tried again with signoff
  1.6d in the whole runs of `top-final_eco_trial2` and of `top-final_eco`,
  and the same 16 pins differ. The scan shift simulation of all 17 chains
  stands in their place. The constant low bit of `s_axi_bresp` and
  `s_axi_rresp` is listed under `[[allow]]`, since the slave answers only
  OKAY and SLVERR.
- Flat timing misses setup at SS by -17.7 ps (`flat_timing` in
  `signoff/pending`), on the entry-gate paths that the top's sign-off has
  at -5.2 ps and more: flat timing reads tile 7's `result_valid` about
  12 ps later than its Liberty view gives it (see the last weakness). It
  also misses by -9.3 ps from `u_control_regs.precision[1]` into tile 6.
- Rebuilds. `make signoff` ran in a clean clone of ecfd07d whose build
  folder held copies of the tile run, its views and the top run `final`,
  with digests that matched the checkout: it made the ECO stage, the top's
  views, both sign-off runs and the own checks (about 3 h 55 min at 8
  threads). A second clean clone with an empty build folder rebuilt the
  tile and the top to GDS through the same make targets, identical to the
  copies apart from dates. One `make signoff` from an empty build folder
  in a single run (about 5 h 40 min at 8 threads) has not been run since
  the ECO stage joined it.

Known weaknesses:

- Each timing round times the nets that it makes or changes without wires,
  until the next step extracts them. The first round of `top-final_eco`
  (ecfd07d) added 1,156 hold buffers that way. The incremental router then
  left 275 violations on old wires beside them, which only the next round
  mended.
  A detailed route of the top takes 20 to 34 minutes however small the
  change, and a DRT-1231 retry costs another.
- The timing rounds' removal of spare hold buffers found none in any
  round, so it has acted only in its tile-tap form, in the clock stage.
- The long-wire splits are judged by a rule and not by a timed estimate:
  each round times its new nets without wires, which made the first split
  version's setup look 24 ps better than before, where the routed result
  was 11 ps worse. A split of the 137 um wire in the channel at x = 51 um
  has not gained even with a BUFx12f, since that wire's delay is its own.
  The 5 nets whose midpoint lies under a macro are not split.
- The local-buffer removal has acted on one buffer only (`rebuffer24659`,
  in `top-final_eco_trial2` and in round 2 of `top-final_eco`), and its
  rule (driver and loads within 20 um, over 12 ps of delay) comes from
  that one path.
- The top's post-tree repair adds about 2,000 hold buffers, mostly on scan
  paths, because the chains are stitched by placement and not by clock
  branch.
- `flow/scripts/post_cts.tcl` walks the clock tree in two near-copies
  (`clock_loads` and `tree_drivers`). A merged walk was written and then
  withdrawn with the trial's tree, so that the flow stays the one that
  built run `final`.
- The multiplier repeats the carry-save tree's helper functions.
- The top's tree places each tile's clock pin by the tile's insertion
  delay from its Liberty view (194 ps at SS, the mean of the view's
  shortest and longest clock paths), while the tile's own sign-off measures
  a register mean of 236 ps with a driven clock port. Flat timing sees the
  difference.
