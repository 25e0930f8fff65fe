# The project's part of both grades' configurations: port budgets that the specification leaves open,
# memories, crossings, netlist structure, scan, supply sources and the own goals. Each grade's file names
# its locked limits, design description, layout files and modes, and includes this one.

# port budgets that the specification leaves open; every port delay of every mode is held to one

# cnt_ready goes back to the binner from a clamped register, as llr_valid and post_ready do
[[timing.port]]
name = "cnt_ready"
modes = ["func", "pdoff"]
output_ns = [0.0, 3.9]

# irq and pwr_pd_req come from clk_cfg registers and leave beside the register interface
[[timing.port]]
name = "irq"
modes = ["func", "pdoff"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "pwr_pd_req"
modes = ["func", "pdoff"]
output_ns = [0.0, 7.0]

# with the datapath off, its ports keep their operating budgets
[[timing.port]]
name = "cnt_*"
modes = ["pdoff"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "llr_*"
modes = ["pdoff"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "post_*"
modes = ["pdoff"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# scan ports in operation, half a period of their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func", "pdoff"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "pdoff"]
output_pct = [0.0, 50.0]

# shift at 25 MHz: half a period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n", "pwr_pd_good"]
modes = ["func", "pdoff"]
reason = "board resets and supply monitor, each registered by a two-stage synchronizer on its own clock; the reset synchronizers have no asynchronous clear outside test mode"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode the reset ports clear the registers directly, past their synchronizers, and the tester holds both high while the chains shift"

# netlist structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers only OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers sit on word addresses, so the byte offset within a word is not decoded"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are put in by the flow after synthesis; the RTL declares the scan ports and ties the outputs low"

# IR drop, fed at the TopMetal2 supply taps only: VDD_PD six along the north edge on its outermost
# strap, VDD_AO four along the south edge on the strip's strap, and VSS three on each edge on its
# outermost full-length strap. The power grid stage writes these points (reports/supply_sources.toml)
# from the taps that it makes, and make signoff fails where these differ from them.
[power]
sources.VDD_PD = [["TopMetal2", 189.88, 1325.68], ["TopMetal2", 515.88, 1325.68], ["TopMetal2", 841.88, 1325.68], ["TopMetal2", 1167.88, 1325.68], ["TopMetal2", 1493.88, 1325.68], ["TopMetal2", 1819.88, 1325.68]]
sources.VSS = [["TopMetal2", 352.88, 1275.68], ["TopMetal2", 1004.88, 1275.68], ["TopMetal2", 1656.88, 1275.68], ["TopMetal2", 341.44, 17.56], ["TopMetal2", 1014.72, 17.56], ["TopMetal2", 1688.00, 17.56]]
sources.VDD_AO = [["TopMetal2", 257.28, 57.56], ["TopMetal2", 762.24, 57.56], ["TopMetal2", 1267.20, 57.56], ["TopMetal2", 1772.16, 57.56]]

# egress latency, the project's own bound: the first LLR beat of a symbol at the port follows its
# slot 15 by the count-to-LLR-written pipeline and the egress read
[[goal]]
figure = "bench_llr_latency_cycles"
max = 12
