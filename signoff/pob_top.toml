# pob_top sign-off configuration

include = "signoff/pob_top.limits.toml"
design = "design.json"

# layout folders and the partition's sign-off report, which -D layout=..., -D link_views=... and
# -D link_report=... point at another build
[vars]
layout = "build/pob_top"
link_views = "build/pob_link/views"
link_report = "build/signoff/pob_link/report.json"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# hardened link partition
[[macro]]
name = "pob_link"
lef = "$link_views/pob_link.lef"
gds = "$link_views/pob_link.gds"
lib = { slow = "$link_views/pob_link_ss.lib", typical = "$link_views/pob_link_tt.lib", fast = "$link_views/pob_link_ff.lib" }
report = "$link_report"

[[mode]]
name = "func"
sdc = ["constraints/pob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pob_top.shift.sdc"]

# The kit's statetable for the clock gate does not simulate, so the bench and netlists use this model.
[sim]
models = ["tb/cells/ICGx1_ASAP7_75t_L.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# lockup latches of the chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain passes from one clock tree to the next through a low-transparent latch on the tree it leaves, which gives the next tree half a scan period of hold margin"

# unread inputs
[[allow]]
what = "unread_input"
names = ["fab_req_hdr[102]", "fab_req_hdr[103]", "fab_req_hdr[104]", "fab_req_hdr[105]", "fab_req_hdr[106]", "fab_req_hdr[107]", "fab_req_hdr[108]", "fab_req_hdr[109]", "fab_req_hdr[110]", "fab_req_hdr[111]", "fab_req_hdr[112]", "fab_req_hdr[113]", "fab_req_hdr[114]", "fab_req_hdr[115]", "fab_req_hdr[116]", "fab_req_hdr[117]", "fab_req_hdr[118]", "fab_req_hdr[119]", "fab_req_hdr[120]", "fab_req_hdr[121]", "fab_req_hdr[122]", "fab_req_hdr[123]", "fab_req_hdr[124]", "fab_req_hdr[125]", "fab_req_hdr[126]", "fab_req_hdr[127]"]
reason = "header bits [127:102] are reserved, 0 and ignored by the bridge"

[[allow]]
what = "unread_input"
names = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 16 (ERROR_STATUS), so write data bits [31:17] are ignored"

# port budgets
# core_rst comes from the die's reset controller across the die and gets the fabric ports' 590 ps
[[timing.port]]
name = ["core_rst"]
modes = ["func"]
input_ns = [0.0, 0.59]

# linkN_tx_rst comes from the PHY beside the lane pins and keeps the lane inputs' timing
[[timing.port]]
name = ["link*_tx_rst"]
modes = ["func"]
input_ns = [0.1, 0.8]

# scan_out carries no data in func, so its delay only keeps the pin timed until the chains reach it
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.59]

# the tester drives and strobes the scan ports at half the 10 ns scan period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# in shift every other port is driven and strobed on the scan clock like the scan ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_regs*port_req*", "*u_regs*done*"]
modes = ["func"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "reset"
from = ["rst"]
modes = ["func"]
reason = "retimed core reset forwarded to the reg side of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs*reg_rst_flag*"]
modes = ["func"]
reason = "reg_rst, registered on reg_clk, forwarded to the core side of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["*u_regs*hold_write*", "*u_regs*hold_addr*", "*u_regs*hold_wdata*", "*u_regs*read_hold*"]
modes = ["func"]
reason = "register write flag, address, write data and read data, held stable while the handshake is in flight"

# coverage
[[coverage.exclude]]
module = "pob_fifo_reset"
text = ["default: state_next = HOLD"]
reason = "the state register only ever takes the five listed codes, so no input reaches the default arm"
