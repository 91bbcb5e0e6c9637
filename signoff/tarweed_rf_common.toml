# Tarweed-RF sign-off settings shared by the base and the packed-write revision

# register-file macro: the kit's views with our own behavioural model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports: our own budgets, since the specification sets none
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# functional ports keep their functional budgets during shift
[[timing.port]]
name = ["issue_valid", "issue_data"]
modes = ["shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["issue_ready"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["operand_valid", "operand_data"]
modes = ["shift"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["wb_*"]
modes = ["shift"]
input_ns = [0.0, 0.650]

# scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# feed points on the M9 straps under the assumed bumps (50 um pitch per rail, 16 um pads), from flow/feed_points.tcl
[power]
mode = "func"
sources.VDD = [["M9", 32.780, 25.000], ["M9", 27.380, 25.000], ["M9", 21.980, 25.000], ["M9", 32.780, 75.000], ["M9", 27.380, 75.000], ["M9", 21.980, 75.000], ["M9", 32.780, 125.000], ["M9", 27.380, 125.000], ["M9", 21.980, 125.000], ["M9", 81.380, 25.000], ["M9", 75.980, 25.000], ["M9", 70.580, 25.000], ["M9", 81.380, 75.000], ["M9", 75.980, 75.000], ["M9", 70.580, 75.000], ["M9", 81.380, 125.000], ["M9", 75.980, 125.000], ["M9", 70.580, 125.000], ["M9", 129.980, 25.000], ["M9", 124.580, 25.000], ["M9", 119.180, 25.000], ["M9", 129.980, 75.000], ["M9", 124.580, 75.000], ["M9", 119.180, 75.000], ["M9", 129.980, 125.000], ["M9", 124.580, 125.000], ["M9", 119.180, 125.000]]
sources.VSS = [["M9", 57.080, 50.000], ["M9", 51.680, 50.000], ["M9", 46.280, 50.000], ["M9", 57.080, 100.000], ["M9", 51.680, 100.000], ["M9", 46.280, 100.000], ["M9", 105.680, 50.000], ["M9", 100.280, 50.000], ["M9", 94.880, 50.000], ["M9", 105.680, 100.000], ["M9", 100.280, 100.000], ["M9", 94.880, 100.000], ["M9", 154.280, 50.000], ["M9", 148.880, 50.000], ["M9", 143.480, 50.000], ["M9", 154.280, 100.000], ["M9", 148.880, 100.000], ["M9", 143.480, 100.000]]

# reserved fields of the issue word
[[allow]]
what = "unread_input"
names = ["issue_data[28]", "issue_data[29]", "issue_data[30]", "issue_data[31]", "issue_data[59]", "issue_data[60]", "issue_data[61]", "issue_data[62]", "issue_data[63]"]
reason = "reserved fields of the issue word"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
reason = "core reset pin, asserted asynchronously and released through its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.stable"]
reason = "ring reset pin, asserted asynchronously and released through its own two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_access.acknowledge", "u_ring_access.in_reset"]
reason = "the four-phase handshake between the ring node and the core, and the core's in-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_read", "u_ring_node.request_addr", "u_ring_node.request_data"]
reason = "request fields are held from the request's rise until the acknowledge, and the core reads them only while its synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_access.read_data"]
to = ["u_ring_node.last_read"]
reason = "read data are held while the acknowledge is high, and the ring node takes them on its synchronised acknowledge"
