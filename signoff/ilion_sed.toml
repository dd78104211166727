include = ["signoff/ilion_sed.limits.toml", "signoff/ilion_sed.power.toml"]
design = "design.json"
# The block has some 140,000 cells, so every tool gets four times its usual time.
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/ilion_sed.odb"
gds = "build/flow/final/ilion_sed.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ilion_sed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ilion_sed_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# outputs that the formats hold at zero
[[allow]]
what = "constant_output"
names = ["evt_tdata[23]", "evt_tdata[28]", "evt_tdata[29]", "evt_tdata[30]", "evt_tdata[31]", "s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[31]"]
reason = "bits 23 and 31:28 of the event word are zero, responses are only OKAY or SLVERR, and no register has a bit 31 that can be one"

# inputs that no register uses
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are 32-bit words at aligned addresses, and no register has bits 31 or 30 that can be written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n"]
modes = ["func"]
reason = "outside resets, released through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axil_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting"

# scan ports in functional operation, where only the chain tails carry data
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# scan shift at 40 ns, 40% of the period each way
[[timing.port]]
name = ["scan_in*", "smp_*", "evt_tready"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*", "evt_tvalid", "evt_tdata*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
