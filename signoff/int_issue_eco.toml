include = "signoff/int_issue.limits.toml"

# make revision-b writes the patched copy of the sources and its design.json
design = "build/int_issue_b/design.json"

[vars]
layout = "9_final"

# synth is revision B's RTL resynthesized with the flow's settings (make revision-b-synth),
# so that equiv proves the ECO netlist against the changed RTL
[files]
synth = "build/int_issue_b/1_synth.v"
odb = "build/int_issue_b/$layout.odb"
gds = "build/int_issue_b/$layout.gds"

# Revision B is an ECO on the routed database of revision A. The ECO adds the
# accept term and may move standard cells next to it, so placement, logic and
# netlist are not kept. The grid is not listed under layers, because its rails
# and straps share M1, M2 and M5 to M7 with signal wires that the ECO reroutes.
# make check-eco-cells compares the macros' placement and the supply nets'
# wires of both final databases instead.
[frozen]
start = "build/int_issue/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# The run-time view is the kit's view without internal and leakage power, so
# that each macro counts with the specification's 2.0 mW alone. make views
# writes it with flow/macro_view.py.
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]
lib = { slow = "build/int_issue/views/fakeregfile_32x46.lib", typical = "build/int_issue/views/fakeregfile_32x46.lib", fast = "build/int_issue/views/fakeregfile_32x46.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, on the floorplanned and placed database"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by the core clock's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous register-port reset pin, sampled by the cfg_clk two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
modes = ["func"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_word", "u_register_port.request_data"]
modes = ["func"]
reason = "held from the request until the acknowledge, and used in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
modes = ["func"]
reason = "loaded before the acknowledge rises and held until the next request; cfg_rdata samples it after the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the cfg_clk flops to the core clock flops"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte address bits below the 32-bit word, ignored as the interface states"

[[allow]]
what = "constant_output"
names = ["iss_entry[4]", "iss_entry[9]"]
reason = "the top bit of each 5-bit queue entry field is 0 at QUEUE_DEPTH 16; the interface keeps 5 bits for depths up to 32"
