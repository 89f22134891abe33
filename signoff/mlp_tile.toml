include = "signoff/mlp_tile.limits.toml"
design = "designs/mlp_tile.json"

# The flow's run folder (TILE_VARIANT of the Makefile).
[vars]
run = "main4_recovered"

[files]
synth = "build/flow/mlp_tile/results/asap7/mlp_tile/$run/1_2_yosys.v"
odb = "build/flow/mlp_tile/results/asap7/mlp_tile/$run/6_final.odb"
gds = "build/flow/mlp_tile/results/asap7/mlp_tile/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlp_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlp_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are chained after placement"

# Port budgets of the tile, derived from the top's in the specification
# (section "Port budgets").
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
