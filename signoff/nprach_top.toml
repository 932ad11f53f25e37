# Dungarvan-NPRACH top sign-off
include = "signoff/nprach_top.limits.toml"
design = "designs/nprach_top.json"
patience = 4

# The top's flow results; -D top_results=... points an ECO round's parasitics at a copy
[vars]
top_results = "build/nprach_top/results/ihp-sg13g2/nprach_top/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nprach_part"
# The copy of the abstract that the top's layout was made with: its Metal5 obstruction stands in the top's
# floorplan instead, over each partition (flow/nprach_top/macros.tcl).
lef = "build/top_flow/nprach_part_flow.lef"
gds = "build/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.gds"
# The partition's own sign-off run, which levels reads; named, since an older run kept under build/signoff
# was read in its place in the first run of top-route-8b's final layout
report = "build/signoff/nprach_part/report.json"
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

[[allow]]
what = "unread_input"
names = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]"]
reason = "no register has a field in write-data bits 15:9 (CELL_ID ends at bit 8 and HOP_CFG's threshold starts at bit 16, interface specification, Register port), so synthesis keeps no register for them"

# Clock-domain crossings
# The raw resets reach only their synchronisers; the partitions synchronise rst_n themselves.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core reset synchroniser (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_rst_reg.stage1", "u_rst_reg.stage2"]
modes = ["func"]
reason = "reg_rst_n is asserted asynchronously and released through the register-port reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["bus_rst_n"]
to = ["u_rst_bus.stage1", "u_rst_bus.stage2"]
modes = ["func"]
reason = "bus_rst_n is asserted asynchronously and released through the beam-bus reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own reset synchroniser (u_reset_sync), a reset crossing listed and checked at the partition's own sign-off"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_front.request", "u_csr.u_regs.core_ack", "u_rst_core.stage2"]
reason = "register-port handshake (interface specification, Register port): request into clk, core_ack back into reg_clk, and the released core reset into reg_clk, so that the port answers only once the core is out of reset"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2"]
to = ["u_csr.u_front.u_sync_core.stage1", "u_csr.u_front.u_sync_core.sync_out"]
modes = ["func"]
reason = "the core reset, released on clk, also resets the register port's synchroniser of it, so that core_up and csr_ack fall as the core reset begins; the two stages release it on reg_clk (interface specification, Register port)"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_front.hold_addr", "u_csr.u_front.hold_write", "u_csr.u_front.hold_wdata"]
reason = "csr_front loads them when it raises request and holds them until the acknowledge; csr_regs reads them only once request has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_regs.core_rdata"]
reason = "csr_regs holds the read data from its acknowledge until the next request; csr_front loads it on finish, which follows from core_ack's synchroniser"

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

# Supply feed
# The chip grid joins the top's TopMetal2 stripes at their west and east ends only, 5 um inside the die edge.
# VDD stripes lie at y = 40 + 100k um and VSS stripes at y = 20 + 100k um (k = 0 to 25), as the power grid
# script builds them.
[power]
sources.VDD = [
  ["TopMetal2", 5.0, 40.0], ["TopMetal2", 3849.88, 40.0], ["TopMetal2", 5.0, 140.0], ["TopMetal2", 3849.88, 140.0],
  ["TopMetal2", 5.0, 240.0], ["TopMetal2", 3849.88, 240.0], ["TopMetal2", 5.0, 340.0], ["TopMetal2", 3849.88, 340.0],
  ["TopMetal2", 5.0, 440.0], ["TopMetal2", 3849.88, 440.0], ["TopMetal2", 5.0, 540.0], ["TopMetal2", 3849.88, 540.0],
  ["TopMetal2", 5.0, 640.0], ["TopMetal2", 3849.88, 640.0], ["TopMetal2", 5.0, 740.0], ["TopMetal2", 3849.88, 740.0],
  ["TopMetal2", 5.0, 840.0], ["TopMetal2", 3849.88, 840.0], ["TopMetal2", 5.0, 940.0], ["TopMetal2", 3849.88, 940.0],
  ["TopMetal2", 5.0, 1040.0], ["TopMetal2", 3849.88, 1040.0], ["TopMetal2", 5.0, 1140.0], ["TopMetal2", 3849.88, 1140.0],
  ["TopMetal2", 5.0, 1240.0], ["TopMetal2", 3849.88, 1240.0], ["TopMetal2", 5.0, 1340.0], ["TopMetal2", 3849.88, 1340.0],
  ["TopMetal2", 5.0, 1440.0], ["TopMetal2", 3849.88, 1440.0], ["TopMetal2", 5.0, 1540.0], ["TopMetal2", 3849.88, 1540.0],
  ["TopMetal2", 5.0, 1640.0], ["TopMetal2", 3849.88, 1640.0], ["TopMetal2", 5.0, 1740.0], ["TopMetal2", 3849.88, 1740.0],
  ["TopMetal2", 5.0, 1840.0], ["TopMetal2", 3849.88, 1840.0], ["TopMetal2", 5.0, 1940.0], ["TopMetal2", 3849.88, 1940.0],
  ["TopMetal2", 5.0, 2040.0], ["TopMetal2", 3849.88, 2040.0], ["TopMetal2", 5.0, 2140.0], ["TopMetal2", 3849.88, 2140.0],
  ["TopMetal2", 5.0, 2240.0], ["TopMetal2", 3849.88, 2240.0], ["TopMetal2", 5.0, 2340.0], ["TopMetal2", 3849.88, 2340.0],
  ["TopMetal2", 5.0, 2440.0], ["TopMetal2", 3849.88, 2440.0], ["TopMetal2", 5.0, 2540.0], ["TopMetal2", 3849.88, 2540.0],
]
sources.VSS = [
  ["TopMetal2", 5.0, 20.0], ["TopMetal2", 3849.88, 20.0], ["TopMetal2", 5.0, 120.0], ["TopMetal2", 3849.88, 120.0],
  ["TopMetal2", 5.0, 220.0], ["TopMetal2", 3849.88, 220.0], ["TopMetal2", 5.0, 320.0], ["TopMetal2", 3849.88, 320.0],
  ["TopMetal2", 5.0, 420.0], ["TopMetal2", 3849.88, 420.0], ["TopMetal2", 5.0, 520.0], ["TopMetal2", 3849.88, 520.0],
  ["TopMetal2", 5.0, 620.0], ["TopMetal2", 3849.88, 620.0], ["TopMetal2", 5.0, 720.0], ["TopMetal2", 3849.88, 720.0],
  ["TopMetal2", 5.0, 820.0], ["TopMetal2", 3849.88, 820.0], ["TopMetal2", 5.0, 920.0], ["TopMetal2", 3849.88, 920.0],
  ["TopMetal2", 5.0, 1020.0], ["TopMetal2", 3849.88, 1020.0], ["TopMetal2", 5.0, 1120.0], ["TopMetal2", 3849.88, 1120.0],
  ["TopMetal2", 5.0, 1220.0], ["TopMetal2", 3849.88, 1220.0], ["TopMetal2", 5.0, 1320.0], ["TopMetal2", 3849.88, 1320.0],
  ["TopMetal2", 5.0, 1420.0], ["TopMetal2", 3849.88, 1420.0], ["TopMetal2", 5.0, 1520.0], ["TopMetal2", 3849.88, 1520.0],
  ["TopMetal2", 5.0, 1620.0], ["TopMetal2", 3849.88, 1620.0], ["TopMetal2", 5.0, 1720.0], ["TopMetal2", 3849.88, 1720.0],
  ["TopMetal2", 5.0, 1820.0], ["TopMetal2", 3849.88, 1820.0], ["TopMetal2", 5.0, 1920.0], ["TopMetal2", 3849.88, 1920.0],
  ["TopMetal2", 5.0, 2020.0], ["TopMetal2", 3849.88, 2020.0], ["TopMetal2", 5.0, 2120.0], ["TopMetal2", 3849.88, 2120.0],
  ["TopMetal2", 5.0, 2220.0], ["TopMetal2", 3849.88, 2220.0], ["TopMetal2", 5.0, 2320.0], ["TopMetal2", 3849.88, 2320.0],
  ["TopMetal2", 5.0, 2420.0], ["TopMetal2", 3849.88, 2420.0], ["TopMetal2", 5.0, 2520.0], ["TopMetal2", 3849.88, 2520.0],
]

# The kit's extra rules are left out at the top, as signoff's --release leaves them out above 10,000 cells.
# Run flat on the merged 9.9 mm2 layout, their decks took up to 24.5 GB each beside the 18 GB front-end deck,
# and one was killed for memory on the 47 GB machine in run top-route-4's sign-off. The partition's own runs
# include them.
[decks]
extra_rules = false
