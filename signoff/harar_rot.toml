include = "signoff/harar_rot.limits.toml"
design = "designs/harar_rot.json"
patience = 4

[files]
synth = "build/harar_rot/results/1_2_yosys.v"
odb = "build/harar_rot/results/6_final.odb"
gds = "build/harar_rot/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "harar_part"
lef = "build/harar_part/results/harar_part.lef"
gds = "build/harar_part/results/6_final.gds"
lib = { slow = "build/harar_part/results/harar_part_slow.lib", typical = "build/harar_part/results/harar_part_typ.lib", fast = "build/harar_part/results/harar_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/harar_rot.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harar_rot.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/harar_rot.mbist.sdc"]

[[timing.macro_pin]]
name = ["u_hist*.u_macro/A_DOUT*", "u_coef.u_macro/A_DOUT*"]
reason = "the memory Liberty limits read data to 6.4e-14 pF, which is 64 fF written in farads; the SDC holds these pins to 0.064 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin, and the flow stitches the chains and buffers the scan ports after global placement"

# POWER
# The power checks of tests/power run the other workloads with -D workload=idle or partial.
[vars]
workload = "workload"

[power]
workload = "test=$workload"
