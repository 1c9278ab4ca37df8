# Lane partition: one hardened database, placed eight times in the top
include = "signoff/dsk_part.limits.toml"
# One configuration for both speed grades: the grade (Mb/s per pin) picks the design description,
# whose lane clock periods the bench runs, and the constraints' lane periods (constraints/grade.sdc).
# The layout is built at 6400; "-D grade=5600" signs off the requirements' grade on the same databases.
name = "dsk_part-$grade"                 # one record a grade (runs/signoff.csv)
# The timer's audit of scan_shift at SS takes about an hour on this layout, and one on a shared
# machine ran past the default time-out of 60 minutes
patience = 6
design = "designs/dsk_part-$grade.json"

[vars]
grade = "6400"

[files]
synth = "build/dsk_part/synth/dsk_part.v"
def = "build/dsk_part/final.def"
gds = "build/dsk_part/final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/dsk_part/func_hi.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "func_lo"
sdc = ["constraints/dsk_part/func_lo.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/dsk_part/scan_shift.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "scan_capture"
sdc = ["constraints/dsk_part/scan_capture.sdc"]
vars = { GRADE = "$grade" }

# Partition budgets: the top's limits less the top's port buffer and wire (specification, Budgets)
[[timing.port]]
name = ["phy_*"]
modes = ["func_hi", "func_lo"]
input_ns = [0.400, 0.534]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["cu_*", "dq_*", "st_*"]
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 0.281]         # 250 ps at the top's pins and 31 ps for its port buffer and wire
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["ring_*"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 0.1]           # held still by the tester; a token budget keeps the ports constrained
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [5.0, 5.0]           # the tester drives and strobes the chains at mid-cycle
output_ns = [5.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [2.0, 2.0]           # functional ports driven 2 ns after the edge during shift
output_ns = [2.0, 2.0]          # and strobed 2 ns before the next

[[timing.port]]
name = ["fl_rptr*"]
modes = ["scan_capture"]
input_ns = [-0.06, 2.0]         # the receivers' read pointer, up to 60 ps ahead of the mean here

[[timing.port]]
name = ["fl_crst"]
modes = ["scan_capture"]
input_ns = [0.04, 2.0]          # the top's link reset, over a long net

[[timing.port]]
name = ["fl_data*", "fl_wptr*", "fl_lrst"]
modes = ["scan_capture"]
output_ns = [0.06, 2.0]         # the receivers take the edge up to 60 ps ahead of the mean here

[[timing.port]]
name = ["ring_din*", "ring_dout*"]
modes = ["scan_capture"]
input_ns = [-0.06, 2.0]         # ring flip-flops on scan_clk, within 60 ps of the mean here
output_ns = [0.06, 2.0]

[[timing.port]]
name = ["*"]
modes = ["scan_capture"]
input_ns = [2.0, 2.0]           # the tester applies inputs 2 ns after the edge before the capture pulse
output_ns = [2.0, 2.0]          # and strobes outputs 2 ns before the next

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after the floorplan"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "ring_rst_n"]
modes = ["func_hi", "func_lo"]
reason = "outside resets, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["rate_hi", "fl_crst", "fl_rptr"]
gated_by = ["u_flush_tx.fl_lrst", "u_flush_tx.u_crst_sync.stage_q[1]"]
reason = "outside asynchronous inputs: the controller's rate request, and the top's flush reset and Gray read pointer, whose synchronizer the flush link's reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_seq.sel_hi"]
gated_by = ["u_clk_mux.u_enable_hi.stage_q[1]", "u_clk_mux.u_enable_lo.stage_q[1]"]
reason = "the rate sequencer's leg select, from the lane domain, enters the enable synchronizer of each lane leg, gated by the other leg's synchronized enable as in any glitch-free clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_enable_hi.stage_q[1]", "u_clk_mux.u_enable_lo.stage_q[1]"]
gated_by = ["u_rate_seq.sel_hi"]
reason = "each lane leg's enable enters the other leg's enable synchronizer and the rate sequencer's, gated by the mux select"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_far.ack", "u_ring_node.u_port.req", "u_lane_rst.rst_q[1]"]
reason = "four-phase ring handshake between the ring and lane domains, and the lane reset level that the ring side reads to refuse accesses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_port.addr", "u_ring_node.u_port.wdata", "u_ring_node.u_port.we", "u_ring_node.u_far.rdata"]
reason = "held address, data and read result of the ring handshake, taken only after the synchronized request or acknowledge"

# Pin orders, committed for chip integration, against their copies made from this layout
[[rebuilt]]
committed = "doc/pins/dsk_part_pins.csv"
built = "build/pins/dsk_part_pins.csv"

# Power over the workload's sustained traffic, without its bring-up writes and bin reads, in which
# the lane clocks stand
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
