# Dungarvan-NPRACH top sign-off
include = "signoff/nprach_top.limits.toml"
design = "designs/nprach_top.json"
patience = 4

[files]
synth = "build/nprach_top/results/ihp-sg13g2/nprach_top/base/1_2_yosys.v"
odb = "build/nprach_top/results/ihp-sg13g2/nprach_top/base/6_final.odb"
gds = "build/nprach_top/results/ihp-sg13g2/nprach_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nprach_part"
lef = "build/top_flow/nprach_part.lef"
gds = "build/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.gds"
lib = { slow = "build/top_flow/nprach_part_slow.lib", fast = "build/top_flow/nprach_part_fast.lib", typical = "build/top_flow/nprach_part_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/nprach_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nprach_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the scan ports are kept for the chains that the flow stitches after placement; in functional mode scan_en and with it every clock gate's test enable are low"

# Scan ports in func mode: half of their own clock's period (bus_clk chains 3.2 ns, clk chains 4.854 ns)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Every port in scan shift at 25 MHz: half the period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
