# Top: eight lane partitions, shared logic and 24 SRAMs
include = "signoff/dsk_top.limits.toml"
# One configuration for both speed grades: the grade (Mb/s per pin) picks the design description,
# whose lane clock periods the bench runs, and the constraints' lane periods (constraints/grade.sdc).
# The layout is built at 6400; "-D grade=5600" signs off the requirements' grade on the same databases.
name = "dsk_top-$grade"                 # one record a grade (runs/signoff.csv)
design = "designs/dsk_top-$grade.json"
# The timing audit of 20 clocks over the flat top took over an hour on a loaded machine
patience = 6

[vars]
grade = "6400"

[files]
synth = "build/dsk_top/synth/dsk_top.v"
def = "build/dsk_top/final.def"
gds = "build/dsk_top/final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/dsk_top/func_hi.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "func_lo"
sdc = ["constraints/dsk_top/func_lo.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/dsk_top/scan_shift.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "scan_capture"
sdc = ["constraints/dsk_top/scan_capture.sdc"]
vars = { GRADE = "$grade" }

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "dsk_part"
lef = "build/dsk_part/views/dsk_part.lef"
gds = "build/dsk_part/final.gds"
lib = { slow = "build/dsk_part/views/dsk_part_ss.lib", typical = "build/dsk_part/views/dsk_part_tt.lib", fast = "build/dsk_part/views/dsk_part_ff.lib" }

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
name = ["*"]
modes = ["scan_capture"]
input_ns = [2.0, 2.0]           # the tester applies inputs 2 ns after the edge before the capture pulse
output_ns = [2.0, 2.0]          # and strobes outputs 2 ns before the next

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after the floorplan"

[[crossing]]
scheme = "other"
from = ["lane_rst_n_p*", "ring_rst_n", "rate_hi_p*"]
to = ["u_part*.lane_rst_n", "u_part*.ring_rst_n", "u_part*.rate_hi"]
reason = "asynchronous resets and the rate request pass straight to the partitions, which synchronize them; the partition's own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n", "ring_rst_n"]
modes = ["func_hi", "func_lo"]
reason = "outside resets, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_rx*.fl_rptr", "u_ctl_rst_sync.rst_q[1]"]
to = ["u_part*.fl_rptr", "u_part*.fl_crst"]
reason = "the flush link's Gray read pointer and reset, synchronized inside each partition by a two-stage chain that the partition's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_part*.fl_lrst", "u_part*.fl_wptr", "u_ring.u_far.ack", "u_ring.u_port.req", "u_ctl_rst_sync.rst_q[1]"]
reason = "the partitions' flush reset and Gray write pointer into the receivers, the top ring node's four-phase handshake, and the controller reset level that the ring side reads"

[[crossing]]
scheme = "qualified"
from = ["u_part*.fl_data"]
reason = "flush FIFO words, held in the partition and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.addr", "u_ring.u_port.wdata", "u_ring.u_port.we", "u_ring.u_far.rdata"]
reason = "held address, data and read result of the top ring node's handshake, taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in_p*", "u_part*.scan_out"]
reason = "scan ports, held still by the tester outside shift, where nothing samples a chain's output"


# Pin orders and the PHY's black-box view, committed for chip integration, against their copies made from this layout
[[rebuilt]]
committed = "doc/pins/dsk_top_pins.csv"
built = "build/pins/dsk_top_pins.csv"

[[rebuilt]]
committed = "doc/phy/dsk_phy_bb*"
built = "build/phy/view/dsk_phy_bb*"

# Supply bumps, written by flow/bumps.py from the top's final DEF
[power]
sources.VDD = [["M9", 12.860, 8.0], ["M9", 12.860, 37.0], ["M9", 12.860, 66.0], ["M9", 12.860, 95.0], ["M9", 41.860, 8.0], ["M9", 41.860, 37.0], ["M9", 41.860, 66.0], ["M9", 41.860, 95.0], ["M9", 70.860, 8.0], ["M9", 70.860, 37.0], ["M9", 70.860, 66.0], ["M9", 70.860, 95.0], ["M9", 99.860, 8.0], ["M9", 99.860, 37.0], ["M9", 99.860, 66.0], ["M9", 99.860, 95.0], ["M9", 128.860, 8.0], ["M9", 128.860, 37.0], ["M9", 128.860, 66.0], ["M9", 128.860, 95.0], ["M9", 157.860, 8.0], ["M9", 157.860, 37.0], ["M9", 157.860, 66.0], ["M9", 157.860, 95.0], ["M9", 186.860, 8.0], ["M9", 186.860, 37.0], ["M9", 186.860, 66.0], ["M9", 186.860, 95.0], ["M9", 215.860, 8.0], ["M9", 215.860, 37.0], ["M9", 215.860, 66.0], ["M9", 215.860, 95.0], ["M9", 244.860, 8.0], ["M9", 244.860, 37.0], ["M9", 244.860, 66.0], ["M9", 244.860, 95.0], ["M9", 273.860, 8.0], ["M9", 273.860, 37.0], ["M9", 273.860, 66.0], ["M9", 273.860, 95.0], ["M9", 302.860, 8.0], ["M9", 302.860, 37.0], ["M9", 302.860, 66.0], ["M9", 302.860, 95.0], ["M9", 331.860, 8.0], ["M9", 331.860, 37.0], ["M9", 331.860, 66.0], ["M9", 331.860, 95.0], ["M9", 360.860, 8.0], ["M9", 360.860, 37.0], ["M9", 360.860, 66.0], ["M9", 360.860, 95.0], ["M9", 389.860, 8.0], ["M9", 389.860, 37.0], ["M9", 389.860, 66.0], ["M9", 389.860, 95.0], ["M9", 418.860, 8.0], ["M9", 418.860, 37.0], ["M9", 418.860, 66.0], ["M9", 418.860, 95.0], ["M9", 447.860, 8.0], ["M9", 447.860, 37.0], ["M9", 447.860, 66.0], ["M9", 447.860, 95.0], ["M9", 476.860, 8.0], ["M9", 476.860, 37.0], ["M9", 476.860, 66.0], ["M9", 476.860, 95.0], ["M9", 505.860, 8.0], ["M9", 505.860, 37.0], ["M9", 505.860, 66.0], ["M9", 505.860, 95.0], ["M9", 534.860, 8.0], ["M9", 534.860, 37.0], ["M9", 534.860, 66.0], ["M9", 534.860, 95.0], ["M9", 563.860, 8.0], ["M9", 563.860, 37.0], ["M9", 563.860, 66.0], ["M9", 563.860, 95.0], ["M9", 592.860, 8.0], ["M9", 592.860, 37.0], ["M9", 592.860, 66.0], ["M9", 592.860, 95.0], ["M9", 621.860, 8.0], ["M9", 621.860, 37.0], ["M9", 621.860, 66.0], ["M9", 621.860, 95.0], ["M9", 650.860, 8.0], ["M9", 650.860, 37.0], ["M9", 650.860, 66.0], ["M9", 650.860, 95.0], ["M9", 679.860, 8.0], ["M9", 679.860, 37.0], ["M9", 679.860, 66.0], ["M9", 679.860, 95.0], ["M9", 708.860, 8.0], ["M9", 708.860, 37.0], ["M9", 708.860, 66.0], ["M9", 708.860, 95.0], ["M9", 737.860, 8.0], ["M9", 737.860, 37.0], ["M9", 737.860, 66.0], ["M9", 737.860, 95.0], ["M9", 766.860, 8.0], ["M9", 766.860, 37.0], ["M9", 766.860, 66.0], ["M9", 766.860, 95.0], ["M9", 795.860, 8.0], ["M9", 795.860, 37.0], ["M9", 795.860, 66.0], ["M9", 795.860, 95.0], ["M9", 824.860, 8.0], ["M9", 824.860, 37.0], ["M9", 824.860, 66.0], ["M9", 824.860, 95.0], ["M9", 853.860, 8.0], ["M9", 853.860, 37.0], ["M9", 853.860, 66.0], ["M9", 853.860, 95.0], ["M9", 882.860, 8.0], ["M9", 882.860, 37.0], ["M9", 882.860, 66.0], ["M9", 882.860, 95.0], ["M9", 911.860, 8.0], ["M9", 911.860, 37.0], ["M9", 911.860, 66.0], ["M9", 911.860, 95.0], ["M9", 940.860, 8.0], ["M9", 940.860, 37.0], ["M9", 940.860, 66.0], ["M9", 940.860, 95.0], ["M9", 969.860, 8.0], ["M9", 969.860, 37.0], ["M9", 969.860, 66.0], ["M9", 969.860, 95.0], ["M9", 998.860, 8.0], ["M9", 998.860, 37.0], ["M9", 998.860, 66.0], ["M9", 998.860, 95.0], ["M9", 1027.860, 8.0], ["M9", 1027.860, 37.0], ["M9", 1027.860, 66.0], ["M9", 1027.860, 95.0], ["M9", 1056.860, 8.0], ["M9", 1056.860, 37.0], ["M9", 1056.860, 66.0], ["M9", 1056.860, 95.0], ["M9", 1085.860, 8.0], ["M9", 1085.860, 37.0], ["M9", 1085.860, 66.0], ["M9", 1085.860, 95.0], ["M9", 1114.860, 8.0], ["M9", 1114.860, 37.0], ["M9", 1114.860, 66.0], ["M9", 1114.860, 95.0], ["M9", 1143.860, 8.0], ["M9", 1143.860, 37.0], ["M9", 1143.860, 66.0], ["M9", 1143.860, 95.0], ["M9", 1172.860, 8.0], ["M9", 1172.860, 37.0], ["M9", 1172.860, 66.0], ["M9", 1172.860, 95.0], ["M9", 1201.860, 8.0], ["M9", 1201.860, 37.0], ["M9", 1201.860, 66.0], ["M9", 1201.860, 95.0], ["M9", 1230.860, 8.0], ["M9", 1230.860, 37.0], ["M9", 1230.860, 66.0], ["M9", 1230.860, 95.0], ["M9", 1259.860, 8.0], ["M9", 1259.860, 37.0], ["M9", 1259.860, 66.0], ["M9", 1259.860, 95.0], ["M9", 1288.860, 8.0], ["M9", 1288.860, 37.0], ["M9", 1288.860, 66.0], ["M9", 1288.860, 95.0], ["M9", 1317.860, 8.0], ["M9", 1317.860, 37.0], ["M9", 1317.860, 66.0], ["M9", 1317.860, 95.0], ["M9", 1346.860, 8.0], ["M9", 1346.860, 37.0], ["M9", 1346.860, 66.0], ["M9", 1346.860, 95.0], ["M9", 1375.860, 8.0], ["M9", 1375.860, 37.0], ["M9", 1375.860, 66.0], ["M9", 1375.860, 95.0], ["M9", 1404.860, 8.0], ["M9", 1404.860, 37.0], ["M9", 1404.860, 66.0], ["M9", 1404.860, 95.0], ["M9", 1433.860, 8.0], ["M9", 1433.860, 37.0], ["M9", 1433.860, 66.0], ["M9", 1433.860, 95.0], ["M9", 1462.860, 8.0], ["M9", 1462.860, 37.0], ["M9", 1462.860, 66.0], ["M9", 1462.860, 95.0], ["M9", 1486.060, 8.0], ["M9", 1486.060, 37.0], ["M9", 1486.060, 66.0], ["M9", 1486.060, 95.0]]
sources.VSS = [["M9", 27.360, 22.5], ["M9", 27.360, 51.5], ["M9", 27.360, 80.5], ["M9", 27.360, 109.5], ["M9", 56.360, 22.5], ["M9", 56.360, 51.5], ["M9", 56.360, 80.5], ["M9", 56.360, 109.5], ["M9", 85.360, 22.5], ["M9", 85.360, 51.5], ["M9", 85.360, 80.5], ["M9", 85.360, 109.5], ["M9", 114.360, 22.5], ["M9", 114.360, 51.5], ["M9", 114.360, 80.5], ["M9", 114.360, 109.5], ["M9", 143.360, 22.5], ["M9", 143.360, 51.5], ["M9", 143.360, 80.5], ["M9", 143.360, 109.5], ["M9", 172.360, 22.5], ["M9", 172.360, 51.5], ["M9", 172.360, 80.5], ["M9", 172.360, 109.5], ["M9", 201.360, 22.5], ["M9", 201.360, 51.5], ["M9", 201.360, 80.5], ["M9", 201.360, 109.5], ["M9", 230.360, 22.5], ["M9", 230.360, 51.5], ["M9", 230.360, 80.5], ["M9", 230.360, 109.5], ["M9", 259.360, 22.5], ["M9", 259.360, 51.5], ["M9", 259.360, 80.5], ["M9", 259.360, 109.5], ["M9", 288.360, 22.5], ["M9", 288.360, 51.5], ["M9", 288.360, 80.5], ["M9", 288.360, 109.5], ["M9", 317.360, 22.5], ["M9", 317.360, 51.5], ["M9", 317.360, 80.5], ["M9", 317.360, 109.5], ["M9", 346.360, 22.5], ["M9", 346.360, 51.5], ["M9", 346.360, 80.5], ["M9", 346.360, 109.5], ["M9", 375.360, 22.5], ["M9", 375.360, 51.5], ["M9", 375.360, 80.5], ["M9", 375.360, 109.5], ["M9", 404.360, 22.5], ["M9", 404.360, 51.5], ["M9", 404.360, 80.5], ["M9", 404.360, 109.5], ["M9", 433.360, 22.5], ["M9", 433.360, 51.5], ["M9", 433.360, 80.5], ["M9", 433.360, 109.5], ["M9", 462.360, 22.5], ["M9", 462.360, 51.5], ["M9", 462.360, 80.5], ["M9", 462.360, 109.5], ["M9", 491.360, 22.5], ["M9", 491.360, 51.5], ["M9", 491.360, 80.5], ["M9", 491.360, 109.5], ["M9", 520.360, 22.5], ["M9", 520.360, 51.5], ["M9", 520.360, 80.5], ["M9", 520.360, 109.5], ["M9", 549.360, 22.5], ["M9", 549.360, 51.5], ["M9", 549.360, 80.5], ["M9", 549.360, 109.5], ["M9", 578.360, 22.5], ["M9", 578.360, 51.5], ["M9", 578.360, 80.5], ["M9", 578.360, 109.5], ["M9", 607.360, 22.5], ["M9", 607.360, 51.5], ["M9", 607.360, 80.5], ["M9", 607.360, 109.5], ["M9", 636.360, 22.5], ["M9", 636.360, 51.5], ["M9", 636.360, 80.5], ["M9", 636.360, 109.5], ["M9", 665.360, 22.5], ["M9", 665.360, 51.5], ["M9", 665.360, 80.5], ["M9", 665.360, 109.5], ["M9", 694.360, 22.5], ["M9", 694.360, 51.5], ["M9", 694.360, 80.5], ["M9", 694.360, 109.5], ["M9", 723.360, 22.5], ["M9", 723.360, 51.5], ["M9", 723.360, 80.5], ["M9", 723.360, 109.5], ["M9", 752.360, 22.5], ["M9", 752.360, 51.5], ["M9", 752.360, 80.5], ["M9", 752.360, 109.5], ["M9", 781.360, 22.5], ["M9", 781.360, 51.5], ["M9", 781.360, 80.5], ["M9", 781.360, 109.5], ["M9", 810.360, 22.5], ["M9", 810.360, 51.5], ["M9", 810.360, 80.5], ["M9", 810.360, 109.5], ["M9", 839.360, 22.5], ["M9", 839.360, 51.5], ["M9", 839.360, 80.5], ["M9", 839.360, 109.5], ["M9", 868.360, 22.5], ["M9", 868.360, 51.5], ["M9", 868.360, 80.5], ["M9", 868.360, 109.5], ["M9", 897.360, 22.5], ["M9", 897.360, 51.5], ["M9", 897.360, 80.5], ["M9", 897.360, 109.5], ["M9", 926.360, 22.5], ["M9", 926.360, 51.5], ["M9", 926.360, 80.5], ["M9", 926.360, 109.5], ["M9", 955.360, 22.5], ["M9", 955.360, 51.5], ["M9", 955.360, 80.5], ["M9", 955.360, 109.5], ["M9", 984.360, 22.5], ["M9", 984.360, 51.5], ["M9", 984.360, 80.5], ["M9", 984.360, 109.5], ["M9", 1013.360, 22.5], ["M9", 1013.360, 51.5], ["M9", 1013.360, 80.5], ["M9", 1013.360, 109.5], ["M9", 1042.360, 22.5], ["M9", 1042.360, 51.5], ["M9", 1042.360, 80.5], ["M9", 1042.360, 109.5], ["M9", 1071.360, 22.5], ["M9", 1071.360, 51.5], ["M9", 1071.360, 80.5], ["M9", 1071.360, 109.5], ["M9", 1100.360, 22.5], ["M9", 1100.360, 51.5], ["M9", 1100.360, 80.5], ["M9", 1100.360, 109.5], ["M9", 1129.360, 22.5], ["M9", 1129.360, 51.5], ["M9", 1129.360, 80.5], ["M9", 1129.360, 109.5], ["M9", 1158.360, 22.5], ["M9", 1158.360, 51.5], ["M9", 1158.360, 80.5], ["M9", 1158.360, 109.5], ["M9", 1187.360, 22.5], ["M9", 1187.360, 51.5], ["M9", 1187.360, 80.5], ["M9", 1187.360, 109.5], ["M9", 1216.360, 22.5], ["M9", 1216.360, 51.5], ["M9", 1216.360, 80.5], ["M9", 1216.360, 109.5], ["M9", 1245.360, 22.5], ["M9", 1245.360, 51.5], ["M9", 1245.360, 80.5], ["M9", 1245.360, 109.5], ["M9", 1274.360, 22.5], ["M9", 1274.360, 51.5], ["M9", 1274.360, 80.5], ["M9", 1274.360, 109.5], ["M9", 1303.360, 22.5], ["M9", 1303.360, 51.5], ["M9", 1303.360, 80.5], ["M9", 1303.360, 109.5], ["M9", 1332.360, 22.5], ["M9", 1332.360, 51.5], ["M9", 1332.360, 80.5], ["M9", 1332.360, 109.5], ["M9", 1361.360, 22.5], ["M9", 1361.360, 51.5], ["M9", 1361.360, 80.5], ["M9", 1361.360, 109.5], ["M9", 1390.360, 22.5], ["M9", 1390.360, 51.5], ["M9", 1390.360, 80.5], ["M9", 1390.360, 109.5], ["M9", 1419.360, 22.5], ["M9", 1419.360, 51.5], ["M9", 1419.360, 80.5], ["M9", 1419.360, 109.5], ["M9", 1448.360, 22.5], ["M9", 1448.360, 51.5], ["M9", 1448.360, 80.5], ["M9", 1448.360, 109.5], ["M9", 1477.360, 22.5], ["M9", 1477.360, 51.5], ["M9", 1477.360, 80.5], ["M9", 1477.360, 109.5]]
# Power over the workload's sustained traffic, without its bring-up writes and bin reads, in
# which the lane clocks stand
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
