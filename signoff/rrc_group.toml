include = "signoff/rrc_group.limits.toml"
design = "designs/rrc_group.json"

# CI judges the macros and the grid of the placed partition with
# -D layout=build/rrc_group/global_place.
[vars]
layout = "build/rrc_group/final"

[files]
synth = "build/rrc_group/synth/netlist.v"
def = "$layout.def"
gds = "build/rrc_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrc_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrc_group.shift.sdc"]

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
# Partition ports other than the rx bus are registered at both ends, and the top
# takes 60% of the period at the pin (design plan, Partition port budgets).
[[timing.port]]
name = ["cfg_*", "rd_*", "skew_*", "avail_*", "mark_*", "eq_*", "stat_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's memories, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray_q", "u_buffer.read_gray_q"]
reason = "Gray pointers of the elastic buffer, launched straight into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.rx_request_q", "u_buffer.core_running_q", "u_buffer.overflow_event_q", "u_buffer.dropped_event_q"]
reason = "levels of the start handshake and status events, each held for two rx cycles"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.g_entry*.vector_q"]
reason = "entries are read on core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "scan_mode hands the reset pins straight to the flops, so shifting never pulses a reset"

[[allow]]
what = "unread_input"
names = ["cfg_wr_data[21]", "cfg_wr_data[22]", "cfg_wr_data[23]", "cfg_wr_data[24]", "cfg_wr_data[25]", "cfg_wr_data[26]", "cfg_wr_data[27]", "cfg_wr_data[28]", "cfg_wr_data[29]", "cfg_wr_data[30]", "cfg_wr_data[31]"]
reason = "one register bus serves every partition register; with EQ_TAPS = 2 bits [31:21], the fields of taps 2 and 3 and the unused bits between them, are read by no register, as the COEF register specifies"

# The deskew's per-lane arrays (the first eleven names) are not retimed:
# synthesis names them by element and the RTL check by flattened bit, and
# pairs none of them. The registers after them have next states that read
# those arrays, so the check cannot prove them either. Synthesis can name the arrays by bit, but only for the whole design,
# which renames about 1,175 register bits at both levels, among them the
# synchronizer stages and crossing registers that the constraints, the layout
# and the crossing entries name. The equivalence proof of the final netlist
# against the RTL (make equivalence-final, run by make signoff) covers them.
[[retimed]]
registers = [
    "u_deskew.written*", "u_deskew.pend_pos*", "u_deskew.pend_near*",
    "u_deskew.base_word*", "u_deskew.read_pos*", "u_deskew.head_slot*",
    "u_deskew.fill_count*", "u_deskew.alloc_count*", "u_deskew.abs_keep*",
    "u_deskew.issue_a_slot*", "u_deskew.issue_b_slot*", "u_deskew.abs_early",
    "u_deskew.abs_valid", "u_deskew.avail_cw_ready", "u_deskew.avail_ready",
    "u_deskew.drop", "u_deskew.early_placed", "u_deskew.gap_open",
    "u_deskew.head_lane", "u_deskew.head_word", "u_deskew.issue_a_lane",
    "u_deskew.issue_a_valid", "u_deskew.issue_a_word", "u_deskew.issue_b_lane",
    "u_deskew.issue_b_valid", "u_deskew.issue_b_word", "u_deskew.land_a_valid",
    "u_deskew.land_b_valid", "u_deskew.overrun", "u_deskew.pend_known",
    "u_deskew.pointer", "u_deskew.read_a_slot", "u_deskew.read_a_valid",
    "u_deskew.read_b_slot", "u_deskew.read_b_valid", "u_deskew.read_known",
    "u_deskew.release_first", "u_deskew.rows_valid", "u_deskew.select_samples",
    "u_deskew.waiting_q", "u_deskew.window_live",
    "u_deskew.window_lost"
]
reason = "not retimed: per-lane arrays named per element by synthesis and per flattened bit by the RTL check, and the registers whose next state reads them; the final netlist is proved equal to the RTL by the project's equivalence run"
