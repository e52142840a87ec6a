include = "signoff/rti_tile.limits.toml"
design = "designs/rti_tile.json"

[files]
synth = "build/rti_tile/1_synth.v"
odb = "build/rti_tile/6_final.odb"
gds = "build/rti_tile/6_final.gds"

# The tile's own port budgets: its inputs come from repeater flops of the top
# beside it and its outputs go to such flops, so each side keeps 150 ps.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# The root gate's enable is timed from the clock pin, beside which the gate
# stands, in both modes
[[timing.port]]
name = "clk_en"
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "clk_en"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tile is tested where it stands, in the top's bench, whose SRAMs take the kit's models
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/rti_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rti_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement script"
