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

# faults of the own checks

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/faults/cut_scan_chain.py $build/results/final.v $build/results/4_scan_chains.txt"
command = "NETLIST=$build/results/final.v CHAINS=$build/results/4_scan_chains.txt FLOW_HOME=$FLOW_HOME scripts/scan_shift.sh"
says = "SCAN FAIL chain 3"
needs = ["$build/results/final.v"]

[[fault]]
name = "pin_on_north_edge"
build = "ODB=$build/results/5_place.odb openroad -no_init -exit tests/cases/faults/pin_on_north.tcl"
command = "ODB=$build/results/5_place.odb SYNTH=$build/results/1_synth.v env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_floorplan.tcl"
says = "pin crop_valid on the north edge"
needs = ["$build/results/5_place.odb", "$build/results/1_synth.v"]

[[fault]]
name = "die_at_release_1_3_aspect"
build = "ODB=$build/results/5_place.odb openroad -no_init -exit tests/cases/faults/narrow_die.tcl"
command = "ODB=$build/results/5_place.odb SYNTH=$build/results/1_synth.v env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_floorplan.tcl"
says = "die aspect 1.564"
needs = ["$build/results/5_place.odb", "$build/results/1_synth.v"]

[[fault]]
name = "pin_off_track"
build = "ODB=$build/results/5_place.odb openroad -no_init -exit tests/cases/faults/pin_off_track.tcl"
command = "ODB=$build/results/5_place.odb SYNTH=$build/results/1_synth.v env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_floorplan.tcl"
says = "pin core_clk is at"
needs = ["$build/results/5_place.odb", "$build/results/1_synth.v"]

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/cases/faults/move_lef_pin.py $build/views/roia.lef"
command = "python3 scripts/pin_table.py check $build/views/roia.lef constraints/roia_pins.txt"
says = "PIN FAIL pin core_clk is at"
needs = ["$build/views/roia.lef"]

[[fault]]
name = "macro_turned"
build = "ODB=$build/results/final.odb openroad -no_init -exit tests/cases/faults/turn_macro.tcl"
command = "ODB=$build/results/final.odb SYNTH=$build/results/1_synth.v env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_floorplan.tcl"
says = "is R0, planned MY"
needs = ["$build/results/final.odb", "$build/results/1_synth.v"]

[[fault]]
name = "signal_route_on_m8"
build = "ODB=$build/results/final.odb openroad -no_init -exit tests/cases/faults/route_on_m8.tcl"
command = "ODB=$build/results/final.odb SYNTH=$build/results/1_synth.v env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_floorplan.tcl"
says = "M8 carries signal wires"
needs = ["$build/results/final.odb", "$build/results/1_synth.v"]

[[fault]]
name = "ungated_register_bank"
build = "ODB=$build/results/final.odb openroad -no_init -exit tests/cases/faults/ungate_bank.tcl"
command = "ODB=$build/results/final.odb env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_cells.tcl"
says = "u_box_queue has 65 flops on a free clock"
needs = ["$build/results/final.odb"]

[[fault]]
name = "sram_pin_on_tap"
build = "ODB=$build/results/final.odb openroad -no_init -exit tests/cases/faults/sram_pin_on_tap.tcl"
command = "ODB=$build/results/final.odb env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_cells.tcl"
says = "SRAM clock pins behind their own gate: 9 of 10"
needs = ["$build/results/final.odb"]

[[fault]]
name = "slvt_over_limit"
build = "ODB=$build/results/5_place.odb openroad -no_init -exit tests/cases/faults/slvt_swap.tcl"
command = "ODB=$build/results/5_place.odb env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_cells.tcl"
says = "FAIL slvt_pct"
needs = ["$build/results/5_place.odb"]

[[fault]]
patch = "tests/cases/faults/busy_idle_run.patch"
command = "NETLIST=$build/results/final.v ODB=$build/results/final.odb SPEF=$build/results/final.spef THREADS=1 scripts/power_ratio.sh"
says = "POWER FAIL idle: window of"
needs = ["$build/results/final.v", "$build/results/final.odb", "$build/results/final.spef"]

[[fault]]
name = "sram_gates_tied_open"
build = "python3 tests/cases/faults/tie_sram_gates.py $build/results/final.v"
command = "NETLIST=$build/results/final.v ODB=$build/results/final.odb SPEF=$build/results/final.spef THREADS=1 scripts/power_ratio.sh"
says = "POWER FAIL block idle ratio"
needs = ["$build/results/final.v", "$build/results/final.odb", "$build/results/final.spef"]

[[fault]]
patch = "tests/cases/faults/unreset_desc_ready.patch"
command = "bash scripts/four_state.sh"
says = "with X or Z on a control output"

[[fault]]
patch = "tests/cases/faults/x_assertion.patch"
command = "bash scripts/four_state.sh"
says = "assertion or error reports in the simulation log"

[[fault]]
patch = "tests/cases/faults/unconstrained_endpoint.patch"
command = "ODB=$build/results/5_place.odb env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit flow/check.tcl"
says = "There is 1 unconstrained endpoint"
needs = ["$build/results/5_place.odb"]

[[fault]]
patch = "tests/cases/faults/unmatched_constraint.patch"
command = "ODB=$build/results/5_place.odb env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit flow/check.tcl"
says = "names objects that do not exist"
needs = ["$build/results/5_place.odb"]

[[fault]]
name = "floating_supply_pin"
build = "ODB=$build/results/5_place.odb openroad -no_init -exit tests/cases/faults/float_supply_pin.tcl"
command = "ODB=$build/results/5_place.odb env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit flow/check.tcl"
says = "supply pins on no net"
needs = ["$build/results/5_place.odb"]

[[fault]]
patch = "tests/cases/faults/broken_model.patch"
command = "/usr/bin/python3 model/test_model.py"
says = "FAIL workload slots match the files"

# bench faults
[[fault]]
name = "latency_stage"
patch = "tests/cases/faults/latency_stage.patch"
command = "bash tb/rtl_checks.sh"
says = "grant-to-write latency"

[[fault]]
name = "late_window_count"
patch = "tests/cases/faults/late_window_count.patch"
command = "bash tb/rtl_checks.sh"
says = "WINDOWS after 2 edges"

[[fault]]
name = "free_bank_clock"
patch = "tests/cases/faults/free_bank_clock.patch"
command = "bash tb/rtl_checks.sh"
says = "SRAM clock edge without its chip enable"

[[fault]]
name = "stale_bank_read"
patch = "tests/cases/faults/stale_bank_read.patch"
command = "bash tb/rtl_checks.sh"
says = "Assertion failed in roia_tb.dut.u_interpolate.u_gather.u_read1"

[[fault]]
name = "stale_buffer_read"
patch = "tests/cases/faults/stale_buffer_read.patch"
command = "bash tb/rtl_checks.sh"
says = "Assertion failed in roia_tb.dut.u_packer"

# committed hand-off views
[[rebuilt]]
committed = "views/roia.lef"
built = "$build/views/roia.lef"

[[rebuilt]]
committed = "views/roia_*.lib"
built = "$build/views/roia_*.lib"

[[rebuilt]]
committed = "views/roia_*.sdc"
built = "$build/views/roia_*.sdc"

# faults of the floorplan's lane order and of the view check
[[fault]]
name = "lanes_swapped"
build = "ODB=$build/results/5_place.odb openroad -no_init -exit tests/cases/faults/swap_lanes.tcl"
command = "ODB=$build/results/5_place.odb SYNTH=$build/results/1_synth.v env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS=$build/results REPORTS=$build/reports SDC=constraints/roia_func.sdc THREADS=1 openroad -no_init -exit scripts/check_floorplan.tcl"
says = "planned north and south"
needs = ["$build/results/5_place.odb", "$build/results/1_synth.v"]

[[fault]]
name = "view_port_missing"
build = "python3 tests/cases/faults/drop_view_port.py $build/views/roia_SS_late.lib"
command = "VIEWS=$build/views PVT=SS SIDE=model REPORTS=$build/reports PLATFORM_DIR=$FLOW_HOME/platforms/asap7 sta -no_init -no_splash -exit scripts/check_views.tcl"
says = "port crop_valid missing"
needs = ["$build/views/roia_SS_early.lib", "$build/views/roia_SS_late.lib", "$build/views/roia.lef", "$build/views/roia_func.sdc"]

[[fault]]
name = "late_only_model"
build = "python3 tests/cases/faults/late_only_model.py $build/views SS"
command = "VIEWS=$build/views PVT=SS SIDE=model REPORTS=$build/reports PLATFORM_DIR=$FLOW_HOME/platforms/asap7 sta -no_init -no_splash -exit scripts/check_views.tcl"
says = "model optimistic"
needs = ["$build/views/roia_SS_early.lib", "$build/views/roia_SS_late.lib", "$build/views/roia.lef", "$build/views/roia_func.sdc", "$build/reports/check_views_block_SS.txt"]

# faults of the top supply check and of the power-ratio bar
[[fault]]
name = "vss_pins_on_m8"
build = "python3 tests/cases/faults/vss_pins_on_m8.py views/roia.lef $build/views/roia.lef"
command = "LEF=$build/views/roia.lef SIGNOFF_CSV=runs/signoff.csv VDD_SHARE_PCT=0.81 VSS_SHARE_PCT=0.91 env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 REPORTS=$build/reports THREADS=1 openroad -no_init -exit scripts/check_top.tcl"
says = "VSS grid does not reach every instance"
needs = ["$build/views/roia.lef"]

[[fault]]
name = "gated_clocks_toggle_at_idle"
build = "python3 tests/cases/faults/toggle_gated_clocks.py build/power build/power"
command = "ACTIVITY=build/power NETLIST=$build/results/final.v ODB=$build/results/final.odb SPEF=$build/results/final.spef THREADS=1 scripts/power_ratio.sh"
says = "POWER FAIL idle ratio"
needs = ["$build/results/final.v", "$build/results/final.odb", "$build/results/final.spef", "build/power/workload/events.log", "build/power/workload/activity.vcd", "build/power/quarter/events.log", "build/power/quarter/activity.vcd", "build/power/idle/events.log", "build/power/idle/activity.vcd"]
