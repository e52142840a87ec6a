include = "signoff/kickapoo_rti.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement script"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
