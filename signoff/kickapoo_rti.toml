include = "signoff/kickapoo_rti.limits.toml"
design = "design.json"

# The top simulates and times eight tiles flat, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/kickapoo_rti/1_synth.v"
odb = "build/kickapoo_rti/6_final.odb"
gds = "build/kickapoo_rti/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kickapoo_rti.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kickapoo_rti.sdc"]

# Scan ports in functional mode: scan_en is held at 0 there, so they carry no
# functional data; they keep the cluster port's budget, as the SDC writes it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rti_tile"
lef = "build/rti_tile/rti_tile.lef"
gds = "build/rti_tile/6_final.gds"
lib = { slow = "build/rti_tile/rti_tile_ss.lib", typical = "build/rti_tile/rti_tile_tt.lib", fast = "build/rti_tile/rti_tile_ff.lib" }

[[allow]]
what = "unread_input"
names = ["clu_data[0]", "clu_data[1]", "clu_data[2]", "clu_data[3]", "clu_data[4]", "clu_data[5]", "clu_data[6]", "clu_data[7]", "clu_data[8]", "clu_data[9]", "clu_data[10]", "clu_data[11]", "clu_data[12]", "clu_data[13]", "clu_data[14]", "clu_data[15]", "clu_data[16]", "clu_data[17]", "clu_data[18]", "clu_data[19]", "clu_data[20]", "clu_data[21]", "clu_data[22]", "clu_data[23]", "clu_data[24]", "clu_data[25]", "clu_data[26]", "clu_data[27]", "clu_data[28]", "clu_data[29]", "clu_data[30]", "clu_data[31]", "clu_data[32]", "clu_data[33]", "clu_data[34]", "clu_data[35]", "clu_data[36]", "clu_data[37]", "clu_data[38]", "clu_data[39]", "clu_data[40]", "clu_data[41]", "clu_data[42]", "clu_data[43]", "clu_data[44]", "clu_data[45]", "clu_data[46]", "clu_data[47]", "clu_data[48]", "clu_data[49]", "clu_data[50]", "clu_data[51]", "clu_data[77]", "ray_data[56]", "ray_data[57]", "ray_data[58]", "ray_data[59]", "ray_data[60]"]
reason = "bits 51:0 and 77 of a cluster beat and bits 60:56 of a ray beat are reserved in every beat type, so the design reads none of them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement script"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "constant_output"
names = ["hit_data[62]"]
reason = "bit 62 of a hit record is reserved and always 0"

# Register ring crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.acknowledge", "u_ring.u_node.request"]
reason = "four-phase handshake between the ring node (ring_clk) and the bridge (clk); each side takes the other's level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_write", "u_ring.u_node.request_data", "u_ring.u_node.request_address"]
to = ["u_ring.u_bridge.access_write", "u_ring.u_bridge.access_data", "u_ring.u_bridge.access_address"]
reason = "the request's fields are held while request is high, and the bridge loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.reply_data", "u_ring.u_bridge.reply_status"]
to = ["u_ring.u_node.held_data", "u_ring.u_node.held_status"]
reason = "the reply is held while acknowledge is high, and the node loads it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.u_pin_sync.sync_stage1"]
reason = "rst_n is asynchronous at the pin and enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_pin_sync.sync_stage1"]
reason = "ring_rst_n is asynchronous at the pin and enters the ring domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_ring.u_bridge.core_in_reset"]
reason = "the core's reset state reaches the ring node through a two-flop synchronizer, so that the node answers its own requests while the core is in reset"

# No [[retimed]] entry: synthesis keeps the RTL's register copies (the repeaters
# beside the tiles, setup's output copies, the feeder's batch fields), and the
# rtl check passed with the former entry removed (11,259 of 11,268 registers
# proved; the 9 setup-lane bias_carry registers rest on 20,000 random cycles;
# 0 differences in 64 random runs).
