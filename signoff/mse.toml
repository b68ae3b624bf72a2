include = "signoff/mse.limits.toml"
design = "design.json"
# Every tool's time-out, times 8. The first --release run of r12 failed the RTL match on the same files
# that passed twice before and after, under the heaviest load of the three (runs/r12.rst, Release verdict).
patience = 8

# The flow run whose results are judged: build/flow by default (make FLOW_RUN=NAME, signoff run -D run=NAME).
[vars]
run = "flow"

[files]
synth = "build/$run/results/asap7/mse/base/1_2_yosys.v"
odb = "build/$run/results/asap7/mse/base/6_final.odb"
gds = "build/$run/results/asap7/mse/base/6_final.gds"

# MEMORIES
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mse_func.sdc", "constraints/mse_func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mse_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# FUNCTIONAL-MODE BUDGETS OF PORTS THAT THE STREAM LIMITS DO NOT NAME
# The scan ports carry no data in functional mode; they keep the budgets of the stream of their chain's clock.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and the scan enable are driven like the data pins.
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# CLOCK-DOMAIN CROSSINGS
# The spectrum FIFO (specification "Woadwaxen-MSE motion engine", section Resets and clock domains): Gray
# pointers and the clear handshake cross through two-flop synchronizers (sync_2ff). Synthesis merges the top bit of the binary write pointer with the
# top bit of its Gray code, which are equal, so wr_ptr[4] is the register that drives that Gray bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_spectrum_tx.wr_gray", "u_spectrum_tx.wr_ptr[4]", "u_spectrum_tx.wr_clear_req",
        "u_spectrum_tx.u_reader.rd_gray", "u_spectrum_tx.u_reader.rd_clear_req", "u_spectrum_tx.u_reader.rd_clear_ack"]
reason = "Gray-coded FIFO pointers and the level handshake of the FIFO clear, each through a two-flop synchronizer"

# The FIFO words are written in the core domain and read in the fabric domain only from entries that the
# synchronized write pointer shows as written.
[[crossing]]
scheme = "qualified"
from = ["u_spectrum_tx.u_fifo.g_entry[*].word"]
to = ["u_spectrum_tx.u_reader.beat_count", "u_spectrum_tx.u_reader.frame_user", "u_spectrum_tx.u_reader.read_beat"]
reason = "FIFO words, read under the read pointer, which advances only behind the synchronized write pointer"

# Each reset pin enters its domain through a three-stage synchronizer (reset_sync): asserted and released
# synchronously, with stage 2 dropping the stream handshakes one cycle before stage 3 resets the logic.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin into the core-domain reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.stage1"]
modes = ["func"]
reason = "fabric reset pin into the fabric-domain reset synchronizer"

# REGISTERS THAT SYNTHESIS REMOVES
# These 45 register bits hold a constant once written: low bits of carry-save partial sums in the window and
# twiddle multipliers, whose inputs leave them constant, and the status beat's marker bit (status_user[15]),
# which is always 1. Synthesis replaces them by constants, so the RTL comparison from a random start finds
# them only in the RTL (rtl check on r4's clock-tree database); what they feed rests on the random runs.
[[retimed]]
registers = ["g_lane[0].u_lane.u_window.partial_sum_i[0]",
             "g_lane[0].u_lane.u_window.partial_sum_q[0]",
             "g_lane[0].u_lane.u_window.partial_sum_i[1]",
             "g_lane[0].u_lane.u_window.partial_sum_q[1]",
             "g_lane[0].u_lane.u_window.partial_sum_i[2]",
             "g_lane[0].u_lane.u_window.partial_sum_q[2]",
             "g_lane[0].u_lane.u_window.partial_sum_i[3]",
             "g_lane[0].u_lane.u_window.partial_sum_q[3]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[0]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[1]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[2]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[3]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[4]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[5]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[6]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[7]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[8]",
             "g_lane[0].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_q[0]",
             "g_lane[0].u_lane.g_stage[3].g_general.u_twiddle.first_i[0]",
             "g_lane[0].u_lane.g_stage[3].g_general.u_twiddle.first_q[0]",
             "g_lane[0].u_lane.g_stage[4].g_general.u_twiddle.first_i[0]",
             "g_lane[0].u_lane.g_stage[4].g_general.u_twiddle.first_q[0]",
             "g_lane[1].u_lane.u_window.partial_sum_i[0]",
             "g_lane[1].u_lane.u_window.partial_sum_q[0]",
             "g_lane[1].u_lane.u_window.partial_sum_i[1]",
             "g_lane[1].u_lane.u_window.partial_sum_q[1]",
             "g_lane[1].u_lane.u_window.partial_sum_i[2]",
             "g_lane[1].u_lane.u_window.partial_sum_q[2]",
             "g_lane[1].u_lane.u_window.partial_sum_i[3]",
             "g_lane[1].u_lane.u_window.partial_sum_q[3]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[0]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[1]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[2]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[3]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[4]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[5]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[6]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[7]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_i[8]",
             "g_lane[1].u_lane.g_stage[2].g_octant.u_twiddle.held_pair_q[0]",
             "g_lane[1].u_lane.g_stage[3].g_general.u_twiddle.first_i[0]",
             "g_lane[1].u_lane.g_stage[3].g_general.u_twiddle.first_q[0]",
             "g_lane[1].u_lane.g_stage[4].g_general.u_twiddle.first_i[0]",
             "g_lane[1].u_lane.g_stage[4].g_general.u_twiddle.first_q[0]",
             "status_user[15]"]
reason = "constant once written; synthesis replaces each by its constant"
