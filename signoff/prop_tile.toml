include = "signoff/prop_tile.limits.toml"
design = "designs/prop_tile.json"

# The ECO's output is signed off. The flow times the routed database as stage "base" before the ECO.
[vars]
stage = "eco"

[files]
synth = "build/flow/prop_tile/results/asap7/prop_tile/base/1_2_yosys.v"
odb = "build/flow/prop_tile/results/asap7/prop_tile/$stage/6_final.odb"
gds = "build/flow/prop_tile/results/asap7/prop_tile/$stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/prop_tile/prop_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/prop_tile/prop_tile.sdc"]

[[allow]]
what = "unread_input"
names = ["in_mdl[62]", "in_mdl[63]"]
reason = "model bits 63:62 are reserved and ignored (Caruaru-PROP specification, Arithmetic, Inputs)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched into four chains after global placement"

# Port budgets of the tile, shared out of the top's cycle (Caruaru-PROP specification, Floorplans).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The tile's abstract LEF and its Liberty views at SS, TT and FF are committed for the top (make tile-abstracts), and
# are compared with the copies that the build stages with their first line.
[[rebuilt]]
built = "build/flow/prop_tile/abstract/prop_tile_slow.lib"
committed = "flow/prop_tile/abstract/prop_tile_slow.lib"

[[rebuilt]]
built = "build/flow/prop_tile/abstract/prop_tile_fast.lib"
committed = "flow/prop_tile/abstract/prop_tile_fast.lib"

[[rebuilt]]
built = "build/flow/prop_tile/abstract/prop_tile_typical.lib"
committed = "flow/prop_tile/abstract/prop_tile_typical.lib"

[[rebuilt]]
built = "build/flow/prop_tile/abstract/prop_tile.lef"
committed = "flow/prop_tile/abstract/prop_tile.lef"
