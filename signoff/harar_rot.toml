include = "signoff/harar_rot.limits.toml"
design = "designs/harar_rot.json"
patience = 4

[files]
synth = "build/harar_rot/results/1_2_yosys.v"
odb = "$odb"
gds = "build/harar_rot/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/memory_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/memory_models.sv"]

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

# CROSSINGS
# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.g_write_pointer_sync[*].u_sync.d_reg"]
stages = 4
reason = "Gray-coded write pointer of the sample FIFO, each bit into four stages in clk_core. It changes one bit per written entry. A write-side reset clears it at once, but the two-stage writer-reset flag reaches the read side at least one core cycle earlier and stops every read."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.g_read_pointer_sync[*].u_sync.d_reg"]
reason = "Gray-coded read pointer of the sample FIFO, each bit into two stages in clk_samp for the full test. It changes one bit per read. The read side clears it only while the write side, and with it these synchronizers, is held in reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_writer_reset_sync.d_reg"]
reason = "Writer-in-reset level of the sample FIFO, registered in clk_samp and taken through two stages in clk_core. It is a data level and drives no reset pin. While it is high the read side reads nothing and clears its pointer."

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry[*]_reg"]
to = ["smp_data[*]_reg"]
reason = "FIFO words. An entry is written on the clk_samp edge that advances the write pointer past it, and smp_data takes it only when the synchronized write pointer differs from the read pointer, which is four core edges after the first stage took that pointer. The writer reuses an entry only after the read pointer that frees it has passed its own synchronizer, so the word holds until it has been read."

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg"]
reason = "Request and acknowledge levels of the register bridge, each into two stages in the other side's clock (clk_core and clk_ring). Both return to zero between accesses, because a reset forces a level low."

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_address[*]_reg", "request_wdata[*]_reg"]
to = ["bus_write_reg", "bus_address[*]_reg", "bus_wdata[*]_reg"]
reason = "Held request words. The ring side loads them when the ring node starts an access, at least one clk_ring edge before it raises request, and the ring node starts no other access until this one has been answered or dropped by a ring reset. The core side takes them once, in IDLE, when the synchronized request (u_bridge_core_side.request_core_reg) is high."

[[crossing]]
scheme = "qualified"
from = ["response_status[*]_reg", "response_rdata[*]_reg"]
to = ["access_status[*]_reg", "access_rdata[*]_reg"]
reason = "Held answer words. The core side loads them on the edge that raises acknowledge and keeps them until the request has fallen and the next access is performed. The ring side takes them in WAIT when the synchronized acknowledge (u_bridge_ring_side.acknowledge_ring_reg) is high, which is two clk_ring edges after the first stage took acknowledge. An access dropped by a ring reset also loads them, but raises no acknowledge."

# Core reset
# Shift mode is left out because test_mode takes the reset past both synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_ring_sync.stage[*]_reg", "u_samp_reset_sync.stage[*]_reg"]
modes = ["func", "mbist"]
reason = "The core reset is asserted asynchronously in the ring and sample domains and released there by a two-stage reset synchronizer in each clock. In clk_ring it gives the bridge's core_ready flag, and in clk_samp it resets the write side of the sample FIFO through an AND with rst_samp_n."

# POWER
# The power checks of tests/power run the other workloads with -D workload=idle or partial.
[vars]
workload = "workload"
odb = "build/harar_rot/results/6_final.odb"

[power]
workload = "test=$workload"
from_ns = "power_from_ns"
