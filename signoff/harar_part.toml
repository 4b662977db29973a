include = "signoff/harar_part.limits.toml"
design = "designs/harar_part.json"

[files]
synth = "build/harar_part/results/1_2_yosys.v"
odb = "build/harar_part/results/6_final.odb"
gds = "build/harar_part/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/harar_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harar_part.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/harar_part.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the chains are stitched after global placement"

[power]
workload = "test=workload"
