include = ["signoff/tx_gso.limits.toml", "signoff/revision_$revision.toml"]
name = "tx_gso-$variant"

# revision: base or final, for the design files and the final's frozen start; variant: the build folder
[vars]
revision = "base"
variant = "base"

[files]
synth = "build/$variant/synth/tx_gso.v"
def = "build/$variant/final.def"
gds = "build/$variant/final.gds"

[power]
# Written by flow/power_sources.py from the floorplan's M9 straps: the parent's straps are taken 21.6 um
# apart for each net, over the block's own M8 straps, and feed the block where they cross its M9 straps.
sources.VDD = [
    ["M9", 10.760, 10.760], ["M9", 32.360, 10.760], ["M9", 53.960, 10.760], ["M9", 75.560, 10.760],
    ["M9", 97.160, 10.760], ["M9", 118.760, 10.760], ["M9", 140.360, 10.760], ["M9", 161.960, 10.760],
    ["M9", 183.560, 10.760], ["M9", 205.160, 10.760], ["M9", 226.760, 10.760], ["M9", 248.360, 10.760],
    ["M9", 10.760, 32.360], ["M9", 32.360, 32.360], ["M9", 53.960, 32.360], ["M9", 75.560, 32.360],
    ["M9", 97.160, 32.360], ["M9", 118.760, 32.360], ["M9", 140.360, 32.360], ["M9", 161.960, 32.360],
    ["M9", 183.560, 32.360], ["M9", 205.160, 32.360], ["M9", 226.760, 32.360], ["M9", 248.360, 32.360],
    ["M9", 10.760, 53.960], ["M9", 32.360, 53.960], ["M9", 53.960, 53.960], ["M9", 75.560, 53.960],
    ["M9", 97.160, 53.960], ["M9", 118.760, 53.960], ["M9", 140.360, 53.960], ["M9", 161.960, 53.960],
    ["M9", 183.560, 53.960], ["M9", 205.160, 53.960], ["M9", 226.760, 53.960], ["M9", 248.360, 53.960],
    ["M9", 10.760, 75.560], ["M9", 32.360, 75.560], ["M9", 53.960, 75.560], ["M9", 75.560, 75.560],
    ["M9", 97.160, 75.560], ["M9", 118.760, 75.560], ["M9", 140.360, 75.560], ["M9", 161.960, 75.560],
    ["M9", 183.560, 75.560], ["M9", 205.160, 75.560], ["M9", 226.760, 75.560], ["M9", 248.360, 75.560],
    ["M9", 10.760, 97.160], ["M9", 32.360, 97.160], ["M9", 53.960, 97.160], ["M9", 75.560, 97.160],
    ["M9", 97.160, 97.160], ["M9", 118.760, 97.160], ["M9", 140.360, 97.160], ["M9", 161.960, 97.160],
    ["M9", 183.560, 97.160], ["M9", 205.160, 97.160], ["M9", 226.760, 97.160], ["M9", 248.360, 97.160],
    ["M9", 10.760, 118.760], ["M9", 32.360, 118.760], ["M9", 53.960, 118.760], ["M9", 75.560, 118.760],
    ["M9", 97.160, 118.760], ["M9", 118.760, 118.760], ["M9", 140.360, 118.760], ["M9", 161.960, 118.760],
    ["M9", 183.560, 118.760], ["M9", 205.160, 118.760], ["M9", 226.760, 118.760], ["M9", 248.360, 118.760],
    ["M9", 10.760, 140.360], ["M9", 32.360, 140.360], ["M9", 53.960, 140.360], ["M9", 75.560, 140.360],
    ["M9", 97.160, 140.360], ["M9", 118.760, 140.360], ["M9", 140.360, 140.360], ["M9", 161.960, 140.360],
    ["M9", 183.560, 140.360], ["M9", 205.160, 140.360], ["M9", 226.760, 140.360], ["M9", 248.360, 140.360],
]
sources.VSS = [
    ["M9", 7.560, 7.560], ["M9", 29.160, 7.560], ["M9", 50.760, 7.560], ["M9", 72.360, 7.560],
    ["M9", 93.960, 7.560], ["M9", 115.560, 7.560], ["M9", 137.160, 7.560], ["M9", 158.760, 7.560],
    ["M9", 180.360, 7.560], ["M9", 201.960, 7.560], ["M9", 223.560, 7.560], ["M9", 245.160, 7.560],
    ["M9", 7.560, 29.160], ["M9", 29.160, 29.160], ["M9", 50.760, 29.160], ["M9", 72.360, 29.160],
    ["M9", 93.960, 29.160], ["M9", 115.560, 29.160], ["M9", 137.160, 29.160], ["M9", 158.760, 29.160],
    ["M9", 180.360, 29.160], ["M9", 201.960, 29.160], ["M9", 223.560, 29.160], ["M9", 245.160, 29.160],
    ["M9", 7.560, 50.760], ["M9", 29.160, 50.760], ["M9", 50.760, 50.760], ["M9", 72.360, 50.760],
    ["M9", 93.960, 50.760], ["M9", 115.560, 50.760], ["M9", 137.160, 50.760], ["M9", 158.760, 50.760],
    ["M9", 180.360, 50.760], ["M9", 201.960, 50.760], ["M9", 223.560, 50.760], ["M9", 245.160, 50.760],
    ["M9", 7.560, 72.360], ["M9", 29.160, 72.360], ["M9", 50.760, 72.360], ["M9", 72.360, 72.360],
    ["M9", 93.960, 72.360], ["M9", 115.560, 72.360], ["M9", 137.160, 72.360], ["M9", 158.760, 72.360],
    ["M9", 180.360, 72.360], ["M9", 201.960, 72.360], ["M9", 223.560, 72.360], ["M9", 245.160, 72.360],
    ["M9", 7.560, 93.960], ["M9", 29.160, 93.960], ["M9", 50.760, 93.960], ["M9", 72.360, 93.960],
    ["M9", 93.960, 93.960], ["M9", 115.560, 93.960], ["M9", 137.160, 93.960], ["M9", 158.760, 93.960],
    ["M9", 180.360, 93.960], ["M9", 201.960, 93.960], ["M9", 223.560, 93.960], ["M9", 245.160, 93.960],
    ["M9", 7.560, 115.560], ["M9", 29.160, 115.560], ["M9", 50.760, 115.560], ["M9", 72.360, 115.560],
    ["M9", 93.960, 115.560], ["M9", 115.560, 115.560], ["M9", 137.160, 115.560], ["M9", 158.760, 115.560],
    ["M9", 180.360, 115.560], ["M9", 201.960, 115.560], ["M9", 223.560, 115.560], ["M9", 245.160, 115.560],
    ["M9", 7.560, 137.160], ["M9", 29.160, 137.160], ["M9", 50.760, 137.160], ["M9", 72.360, 137.160],
    ["M9", 93.960, 137.160], ["M9", 115.560, 137.160], ["M9", 137.160, 137.160], ["M9", 158.760, 137.160],
    ["M9", 180.360, 137.160], ["M9", 201.960, 137.160], ["M9", 223.560, 137.160], ["M9", 245.160, 137.160],
    ["M9", 7.560, 158.760], ["M9", 29.160, 158.760], ["M9", 50.760, 158.760], ["M9", 72.360, 158.760],
    ["M9", 93.960, 158.760], ["M9", 115.560, 158.760], ["M9", 137.160, 158.760], ["M9", 158.760, 158.760],
    ["M9", 180.360, 158.760], ["M9", 201.960, 158.760], ["M9", 223.560, 158.760], ["M9", 245.160, 158.760],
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
scheme = "other"
from = ["reg_rst_n"]
to = ["u_regs.req_q", "u_regs.reg_ack", "u_regs.reg_rdata"]
modes = ["func"]
reason = "the register side's flops are cleared asynchronously by the reg_clk reset synchronizer's output, which follows reg_rst_n down at once and rises only on a reg_clk edge, and are released by the retimed reset two edges later; the release is timed as recovery and removal, and the bench's reg_reset run pulses reg_rst_n during writes"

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
