# Dungarvan-NPRACH partition sign-off
include = "signoff/nprach_part.limits.toml"
design = "designs/nprach_part.json"
# The mutants' equivalence proofs get four times the time-outs: in a CI trial at commit c4ca87a the proof of a
# lane mutant that sign-off proves in 7 s did not finish, and the count fell from 26 to 25 of 30.
patience = 4

[files]
synth = "build/nprach_part/results/ihp-sg13g2/nprach_part/base/1_2_yosys.v"
odb = "build/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.odb"
gds = "build/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nprach_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nprach_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the scan ports are kept for the chains that the flow stitches after placement; in functional mode scan_en and with it every clock gate's test enable are low"

# Report bits 61:60
[[allow]]
what = "constant_output"
names = ["det_data[60]", "det_data[61]"]
reason = "the partition leaves report bits 61:60 zero, and report_merge at the top writes the hop set number into them (specification, Reports)"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the partition's own two-flop reset synchronizer, which is bypassed only in shift mode"

# Partition ports: half the core period on each side of the pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.854]
output_ns = [0.0, 4.854]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan shift at 25 MHz: half the period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
