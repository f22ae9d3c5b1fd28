include = "signoff/tx_gso.limits.toml"
name = "tx_gso-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/tx_gso.v"
def = "build/$variant/final.def"
gds = "build/$variant/final.gds"

# The chip feeds the block on its M9 pins. Until the chip's bump map gives the feed points, they are taken on
# every second M9 strap of each net (43.2 um apart), at three heights 50 um apart.
[power]
sources.VDD = [
    ["M9", 10.76, 30.0], ["M9", 10.76, 80.0], ["M9", 10.76, 130.0],
    ["M9", 53.96, 30.0], ["M9", 53.96, 80.0], ["M9", 53.96, 130.0],
    ["M9", 97.16, 30.0], ["M9", 97.16, 80.0], ["M9", 97.16, 130.0],
    ["M9", 140.36, 30.0], ["M9", 140.36, 80.0], ["M9", 140.36, 130.0],
    ["M9", 183.56, 30.0], ["M9", 183.56, 80.0], ["M9", 183.56, 130.0],
    ["M9", 226.76, 30.0], ["M9", 226.76, 80.0], ["M9", 226.76, 130.0],
]
sources.VSS = [
    ["M9", 29.16, 30.0], ["M9", 29.16, 80.0], ["M9", 29.16, 130.0],
    ["M9", 72.36, 30.0], ["M9", 72.36, 80.0], ["M9", 72.36, 130.0],
    ["M9", 115.56, 30.0], ["M9", 115.56, 80.0], ["M9", 115.56, 130.0],
    ["M9", 158.76, 30.0], ["M9", 158.76, 80.0], ["M9", 158.76, 130.0],
    ["M9", 201.96, 30.0], ["M9", 201.96, 80.0], ["M9", 201.96, 130.0],
    ["M9", 245.16, 30.0], ["M9", 245.16, 80.0], ["M9", 245.16, 130.0],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships no model for the two fakeram7 macros, and the fakeram_256x64 model ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q", "u_regs.ack_q"]
reason = "request and acknowledge of the register port's four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_we_q", "u_regs.host_addr_q", "u_regs.host_wdata_q"]
to = ["u_regs.cmd_we_q", "u_regs.cmd_addr_q", "u_regs.cmd_wdata_q"]
reason = "set before the request rises and held until the acknowledge returns, and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q"]
to = ["u_regs.reg_rdata"]
reason = "written once in the core cycle that raises the acknowledge, held until the request falls, and taken under the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["in_tdesc[40]", "in_tdesc[41]", "in_tdesc[42]", "in_tdesc[43]", "in_tdesc[44]", "in_tdesc[45]", "in_tdesc[46]", "in_tdesc[47]", "in_tdesc[48]", "in_tdesc[49]", "in_tdesc[50]", "in_tdesc[51]", "in_tdesc[52]", "in_tdesc[53]", "in_tdesc[54]", "in_tdesc[55]", "in_tdesc[56]", "in_tdesc[57]", "in_tdesc[58]", "in_tdesc[59]", "in_tdesc[60]", "in_tdesc[61]", "in_tdesc[62]", "in_tdesc[63]"]
reason = "reserved descriptor bits, which the design ignores"
