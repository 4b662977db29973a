include = "signoff/harar_part.limits.toml"
design = "designs/harar_part.json"

[files]
synth = "build/harar_part/results/1_2_yosys.v"
odb = "$odb"
gds = "build/harar_part/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/memory_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/memory_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/harar_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harar_part.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/harar_part.mbist.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides of the boundary, so each
# crossing gets the period less the top's clock-to-output and wire.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.macro_pin]]
name = ["u_state_mem.u_macro/A_DOUT*", "u_lag_mem.u_macro/A_DOUT*"]
reason = "the memory Liberty limits read data to 6.4e-14 pF, which is 64 fF written in farads; the SDC holds these pins to 0.064 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin, and the flow stitches the chains and buffers the scan ports after global placement"

# POWER
# The power checks of tests/power run the other workloads with -D workload=idle or partial.
[vars]
odb = "build/harar_part/results/6_final.odb"
workload = "workload"

[power]
workload = "test=$workload"
from_ns = "power_from_ns"
