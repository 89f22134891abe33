Changelog
=========

1.0
---

Build commit 453cc48, records commit 0bc8e42 (tag `v1.0`). Built by `make
signoff NUM_CORES=12 SIGNOFF_JOBS=14 TILE_SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder; both
levels SIGNOFF PASS (`runs/clean_build.rst`, section "Release build,
453cc48").

- `mlp_top` with eight hardened `mlp_tile` tiles and fifteen 128x64 SRAMs,
  closed at 889 ps at SS (1.125 GHz): tile setup +12.8 ps, hold +10.7 ps
  at FF; top setup +10.0 ps, hold +10.2 ps at FF.
- 96 int8 multiply-accumulates per cycle; 10 cycles from read address to
  accumulator.
- Hand-off views of both levels: GDS, LEF, netlists, SPEF, SDC of the
  `func` and `shift` modes, Liberty at SS, TT and FF, Vt report and scan
  chain order (`doc/integration.rst`).
- The ECO stage moves a split point that falls inside a macro's halo out
  of it (36887a6), which removed the last two tile-pin slew misses of the
  build at 66fed31.
- Open: flat timing at SS and the `clk` insertion of the top's views
  (`signoff/pending`, README "Open items").
