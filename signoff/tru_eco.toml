include = ["signoff/tru.limits.toml", "signoff/tru.bumps.toml"]
design = "eco/design.json"

# Release 1.4.1: the base of release 1.4 with the change of eco/ in its metal and via layers only
[vars]
synth = "build/eco/synth"
layout = "build/flow/results/asap7/tru/eco"
base = "build/flow/results/asap7/tru/base"

[files]
synth = "$synth/tru.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tru_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

# Scan is stitched after placement, so the chains exist only in the layout. test_mode opens the clock gates
# and bypasses the reset synchronizers, and is 0 in functional mode.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Reserved and unused input bits reach no logic by the specification's field tables.
[[allow]]
what = "unread_input"
names = ["quad_data[291]", "quad_data[293]", "quad_data[294]", "quad_data[295]", "quad_data[296]",
    "quad_data[297]", "quad_data[298]", "quad_data[299]", "quad_data[300]", "quad_data[301]", "quad_data[302]",
    "quad_data[303]", "reg_wdata[31]"]
reason = "quad_data[291] (first tile of a frame) is not checked and [303:293] are reserved; no register has bit 31"

# register port between reg_clk and gpu_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q", "u_register_port.gpu_ack_q"]
reason = "the four-phase request and acknowledge, each through two flops of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address_hold", "u_register_port.wdata_hold", "u_register_port.write_hold",
    "u_register_port.rdata_hold"]
reason = "held from the request's rise until the acknowledge falls, and sampled only after the synchronized request or acknowledge rises"

# resets
[[crossing]]
scheme = "reset"
from = ["gpu_rst_n", "reg_rst_n"]
to = ["u_gpu_reset.first_stage", "u_gpu_reset.second_stage", "u_west_port_reset.first_stage",
    "u_west_port_reset.second_stage", "u_east_port_reset.first_stage", "u_east_port_reset.second_stage",
    "u_reg_reset.first_stage", "u_reg_reset.second_stage", "u_handshake_reset.first_stage",
    "u_handshake_reset.second_stage"]
modes = ["func"]
reason = "each reset port clears its reset synchronizers at once, and they release on the second clock edge"

[[crossing]]
scheme = "other"
from = ["gpu_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "the synchronizer outputs assert at once and are sampled as synchronous resets by the units' reset copies, the gpu reset's hold-off synchronizer, the port gates' release and the register port; a sample that goes metastable at assertion settles within the four-cycle minimum reset, while the port gates already block every transfer"

# Release 1.4 is frozen: its cells, clock tree, ports, pins and outline stay, and of the metal only the
# signal layers may change, while the grid's M8 and M9 and the vias to them stay as they are.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.4.1 is made on release 1.4's layout by rewiring spare cells in the metal and via layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 99 nets whose pins the change touches (build/flow/results/asap7/tru/eco/touched_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 99

# Faults in the new logic, planted in the patched copy: each must fail the patched bench.
[[fault]]
name = "history_invalid_ignored"
build = "make eco-source && patch -p1 -d build/eco/source < tests/faults/eco/bit_ignored.patch"
fails = "bench"

[[fault]]
name = "history_invalid_on_other_quads"
build = "make eco-source && patch -p1 -d build/eco/source < tests/faults/eco/other_quads.patch"
fails = "bench"

[[fault]]
name = "history_invalid_clear_lost"
build = "make eco-source && patch -p1 -d build/eco/source < tests/faults/eco/lost_clear.patch"
fails = "bench"

[[fault]]
name = "old_revision"
build = "make eco-source && patch -p1 -d build/eco/source < tests/faults/eco/old_id.patch"
fails = "bench"
