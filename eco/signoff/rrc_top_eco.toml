# The frozen exceptions name the release cells that the ECO removed or resized
# and the registers that it added. The ECO's report stage lists them and
# make eco-frozen copies the list here.
include = ["signoff/rrc_top.limits.toml", "signoff/rrc_top_eco.frozen.toml"]
design = "designs/rrc_top_eco.json"
related_clocks = [["core_clk", "cfg_clk"]]

# The partition's views, and the top's ECO layout on the release database.
# The ECO's netlist is the patched RTL's synthesis.
[vars]
views = "build/rrc_group/views"
layout = "build/rrc_top_eco/final"

[files]
synth = "build/rrc_top_eco/synth/netlist.v"
def = "$layout.def"
gds = "$layout.gds"

# The ECO starts from a copy of the release's final DEF. Only the cells that
# the ECO removed or resized and the registers that it added may differ.
[frozen]
start = "build/rrc_top_eco/release.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 changes the skew tracker and the register file: the old cones of the changed registers are removed, some release cells are resized in place for timing, and the new flops and clock gates join the clock tree"

# GOALS
# Set before the ECO's run. The patched top synthesizes to 6,871 cells more
# than release 1.1 (30,066 against 23,195), and a quarter of that is allowed
# for the repair. No release cell may move, and the slack may be no worse
# than release 1.1's sign-off figures (setup at the slow corner, hold at the
# fast one), since the patch registers the filter setting that carried the
# release's worst path.
[[goal]]
figure = "cells_added"
max = 8589

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.03959

[[goal]]
figure = "hold_slack_ns"
min = 0.03047

[[mode]]
name = "func"
sdc = ["constraints/rrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrc_top.shift.sdc"]

# CORNERS
# Timed with the kit's cell Liberty, the files that synthesis, the layout and
# the partition's views read. The flow platform's copies are an earlier
# revision with other tables and pin capacitances, and gave the top up to
# 0.2 ns more setup slack than the kit's on the same layout.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# PORT BUDGETS
# The tester gets 40% of a chain's period at the top's scan pins, and every port
# 40% of the shift period (design plan, Partition port budgets).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.472]
output_ns = [0.0, 3.472]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rrc_group"
lef = "$views/rrc_group.lef"
gds = "$views/rrc_group.gds"
lib = { slow = "$views/rrc_group.slow.lib", typical = "$views/rrc_group.typ.lib", fast = "$views/rrc_group.fast.lib" }

# The register file decodes whole words, and bits [20:19] of a retry command
# must be 0 (interface, Retry command), so these inputs are read by nothing.
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "retry_data[19]", "retry_data[20]"]
reason = "byte lanes below a 32-bit register and the retry command's two zero bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
to = ["u_group*.core_rst_n", "u_group*.rx_rst_n"]
reason = "each partition synchronizes its own resets, which its own run judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes = ["shift"]
reason = "scan_mode hands the reset pins straight to the flops, so shifting never pulses a reset"
