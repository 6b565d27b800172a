include = "signoff/roia.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/results/1_synth.v"
odb = "$build/results/final.odb"
gds = "$build/results/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/roia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roia_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# functional budgets, kept while shifting
[[timing.port]]
name = "feat_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "crop_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan pins
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# drivers and loads of every other port, clocks and resets too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# crossings between core_clk and apb_clk, and the asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each synchronized by two plain flops in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config_cdc.request", "u_apb_regs.u_config_cdc.acknowledge",
        "u_apb_regs.u_flush_cdc.request", "u_apb_regs.u_flush_cdc.acknowledge",
        "u_apb_regs.u_status_cdc.request", "u_apb_regs.u_status_cdc.acknowledge"]
reason = "four-phase request and acknowledge of the configuration, flush and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config_cdc.hold", "u_apb_regs.u_status_cdc.hold"]
reason = "held images, captured only while the synchronized request is high and the acknowledge not yet sent, and stable from before the request until the acknowledge returns"

# scan is stitched in the layout and tested by the project's own shift simulation
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en at 0"

# APB inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte-address bits 1:0 are ignored and the reserved register bits ignore writes, as the interface specification says"
