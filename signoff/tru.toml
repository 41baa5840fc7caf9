include = ["signoff/tru.limits.toml", "signoff/tru.bumps.toml"]
design = "design.json"

# The layout folder can point at a saved copy of a run: signoff run ... -D layout=build/runs/NAME
[vars]
synth = "build/synth"
layout = "build/flow/results/asap7/tru/base"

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
