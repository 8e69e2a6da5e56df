include = "signoff/tarifa_sm.limits.toml"
design = "design.json"

# ctrl_clk is divided from clk outside the block, with edges on every second clk edge
related_clocks = [["clk", "ctrl_clk"]]

# The flat block holds about 46,000 cells and twelve macros on 3.5 mm2: every tool gets twice its time.
patience = 2

# The IR ECO's database, GDS and netlist; equivalence still starts from the synthesized netlist.
[files]
synth = "build/flow/synth/tarifa_sm.v"
odb = "build/flow/ir_final/tarifa_sm.odb"
gds = "build/flow/ir_final/tarifa_sm.gds"

# The ECO starts from the routed final database and adds supply straps, via stacks and Metal5 segments.
[frozen]
start = "build/flow/final/tarifa_sm.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the ECO moves clock buffers in the hot spots apart, and timing repair of the paths it slows may resize cells and add buffers, so placement is not kept; logic, ports, pins and outline are"

# Release 1.1 goals: virus power, cell area and the setup margin of release 1.0. The hold delay cells have no
# sign-off figure, so make check-hold-cells counts them (at most 1,500).
[[goal]]
figure = "power_mw"
max = 116

[[goal]]
figure = "cell_area_um2"
max = 990000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.072

# Hot spots cleared: the worst static drop on each rail at the virus power, in mV. The figure is the worse
# of the two rails, so one bound holds both.
[[goal]]
figure = "ir_drop_mv"
max = 7.5

# Chip taps: TopMetal1 tap pads at 10, 30, 50, 70 and 90% of the die width, mid-height.
# The pads sit on the nearest TopMetal1 strap of each rail, as the power stage reports them
# for the outline of 3,673.44 x 937.44 um.
[power]
sources.VDD = [["TopMetal1", 369.35, 468.72], ["TopMetal1", 1104.05, 468.72], ["TopMetal1", 1838.75, 468.72], ["TopMetal1", 2573.45, 468.72], ["TopMetal1", 3308.15, 468.72]]
sources.VSS = [["TopMetal1", 361.67, 468.72], ["TopMetal1", 1096.37, 468.72], ["TopMetal1", 1831.07, 468.72], ["TopMetal1", 2565.77, 468.72], ["TopMetal1", 3300.47, 468.72]]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tarifa_sm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarifa_sm_shift.sdc"]

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan chains, their lockup latch and the scan output buffers are added after placement; the RTL declares the scan ports and ties test_so low"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from the clk tree to the ctrl_clk tree"

# Inputs that the interface guide leaves unused (Control registers)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the slave decodes address bits [11:2] and ignores bits [1:0]"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot"]
reason = "every register has the same access rights, so the protection type is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the widest writable field is MAG_THRESH [10:0]; write data above bit 10, and the strobes of bytes 2 and 3, reach no register"

# Outputs that the interface guide fixes at zero
[[allow]]
what = "constant_output"
names = ["res_data[4]", "res_data[5]"]
reason = "bits 5:4 of the result word are zero"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "read data bits that are zero in the ID value 0x54534D02 and lie above the fields of every other register"

# Reset synchronizers of each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted and released through the two-flop synchronizer of its own domain"

# In shift the tester drives the resets through the test-mode bypass
[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester holds the resets steady while it shifts"

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells. On the first routed probe the
# drc check took 6,876 s with them, one of the extra scripts alone 1 h 43 min, and the main and well rules
# about 20 minutes; the extra rules found nothing there. The main rules run in full.
[decks]
extra_rules = false
