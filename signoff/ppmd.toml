include = "signoff/ppmd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ppmd.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppmd_func.sdc"]

[[mode]]
name = "pdoff"
sdc = ["constraints/ppmd_pdoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmd_shift.sdc"]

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
from = ["rst_core_n", "rst_cfg_n", "pwr_pd_good"]
modes = ["shift"]
reason = "in test mode the reset ports clear the registers directly, past their synchronizers, and the tester holds all three steady while the chains shift"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are put in by the flow after synthesis; the RTL declares the scan ports and ties the outputs low"

# IR drop, fed at the TopMetal2 taps only: VDD_PD six on the north edge, VDD_AO four on the south edge,
# VSS three on each. The coordinates are the taps' places in the floorplan (outline of about 2280 x 1520 um)
# and must be taken again from it whenever the outline or the top straps move.
[power]
sources.VDD_PD = [["TopMetal2", 190.0, 1510.0], ["TopMetal2", 570.0, 1510.0], ["TopMetal2", 950.0, 1510.0], ["TopMetal2", 1330.0, 1510.0], ["TopMetal2", 1710.0, 1510.0], ["TopMetal2", 2090.0, 1510.0]]
sources.VDD_AO = [["TopMetal2", 285.0, 10.0], ["TopMetal2", 855.0, 10.0], ["TopMetal2", 1425.0, 10.0], ["TopMetal2", 1995.0, 10.0]]
sources.VSS = [["TopMetal2", 380.0, 1510.0], ["TopMetal2", 1140.0, 1510.0], ["TopMetal2", 1900.0, 1510.0], ["TopMetal2", 380.0, 10.0], ["TopMetal2", 1140.0, 10.0], ["TopMetal2", 1900.0, 10.0]]
