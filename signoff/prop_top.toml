include = ["signoff/prop_top.limits.toml", "signoff/prop_top.bumps.toml"]
design = "design.json"
patience = 4

# The tile's views: its committed abstract, which the top's flow reads too.
# The closing ECO's output is signed off. The flow times the routed database as stage "base" before the ECO, and the
# ECO's as stage "eco" before the closing ECO.
[vars]
tile_views = "flow/prop_tile/abstract"
stage = "eco2"

# The tile's power on the workload, from the tile's own sign-off (run tile-route-1). Without it, signoff 1.6d gives
# the tiles no current in the top's drop analysis.
[power]
macro_mw.prop_tile = 18.47

[files]
synth = "build/top_flow/results/asap7/prop_top/base/1_2_yosys.v"
odb = "build/top_flow/results/asap7/prop_top/$stage/6_final.odb"
gds = "build/top_flow/results/asap7/prop_top/$stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/prop_top/prop_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/prop_top/prop_top.sdc"]

# Scan pins carry nothing in functional mode, where scan_en holds every flop on D. They get the stream
# budgets there, because the test controller sits beside the memory fabric.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macro/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macro/fakeram7_64x256.v"]

[[macro]]
name = "prop_tile"
lef = "$tile_views/prop_tile.lef"
gds = "build/flow/prop_tile/results/asap7/prop_tile/eco/6_final.gds"
lib = { slow = "$tile_views/prop_tile_slow.lib", typical = "$tile_views/prop_tile_typical.lib", fast = "$tile_views/prop_tile_fast.lib" }
model = ["rtl/prop_tile.v", "rtl/prop_tile_csa_tree.v", "rtl/prop_tile_pp.v", "rtl/prop_tile_seed.v", "rtl/prop_tile_square_pp.v", "rtl/prop_clock_gate.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]",
         "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "bits 31:16 carry only ID (0x5052 there), and these bits are 0 in it; unused bits read as 0 (Caruaru-PROP interface, Register map)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above 15; unused bits ignore writes (Caruaru-PROP interface, Register map)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 0 only tells SEQ from NONSEQ, and both are transfers to a zero-wait slave (Caruaru-PROP interface, Register map)"

[[allow]]
what = "unread_input"
names = ["s_wf_tlast", "s_mdl_tlast", "s_prv_tlast"]
reason = "every input plane has a fixed length, so the input tlast signals are not used (Caruaru-PROP interface, Stream formats)"

# CROSSINGS
# Every crossing between hclk and clk is in the register block (Caruaru-PROP specification, Crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_hclk_side.toggle_q", "u_host.u_clk_side.status_toggle_q", "u_host.u_hclk_side.seen_q"]
reason = "the configuration toggle, the status toggle and the status acknowledge, each through a prop_sync chain of two flops without reset (Caruaru-PROP specification, Crossings)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_host.u_sync_rst_clk.stage_q", "u_host.u_sync_rst_hclk.stage_q"]
reason = "rst_n reaches clk and hclk each through its own chain (Caruaru-PROP specification, Crossings)"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_host.u_sync_hresetn_clk.stage_q"]
reason = "ahb_hresetn is timed as an AHB-Lite input in hclk and reaches clk through its own chain (Caruaru-PROP specification, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_clk_side.held_q"]
to = ["u_host.u_hclk_side.busy_q", "u_host.u_hclk_side.count_q", "u_host.u_hclk_side.taken_q"]
reason = "held status {taken, BUSY, SWEEPS_DONE}, taken in hclk once the synchronised status toggle changes (Caruaru-PROP specification, Status transfers)"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_hclk_side.held_thr_q", "u_host.u_hclk_side.held_start_q", "u_host.u_hclk_side.held_nplanes_q"]
to = ["u_host.u_clk_side.thr_q", "u_host.u_clk_side.start_q", "u_host.u_clk_side.nplanes_q"]
reason = "held configuration {NPLANES, GRAD_THR, START}, taken in clk once the synchronised configuration toggle changes (Caruaru-PROP specification, Configuration transfers)"
