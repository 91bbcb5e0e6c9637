# Tarweed-RF sign-off settings shared by the base revision, the packed-write revision and the 1 GHz grade

# register-file macro: the kit's views with our own behavioural model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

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
