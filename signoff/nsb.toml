include = "signoff/nsb.limits.toml"
design = "design.json"

# About 210,000 cells and 14 macros on a flat block: each tool gets four
# times its usual time-out.
patience = 4

[files]
synth = "build/nsb/1_synth.v"
odb = "build/nsb/6_final.odb"
gds = "build/nsb/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The fakeram views have typical timing only, so the one Liberty stands for every role.

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches 16 chains after global placement"

# STRUCTURE
# Outputs and inputs that the interface fixes (doc/interface.rst, AXI master
# and fatal errors).

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every burst starts on a 32-byte beat boundary by the interface, so the five low address bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "no burst is longer than 16 beats by the interface, so the four upper length bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst"]
reason = "the interface uses only INCR bursts of 32-byte beats: size 5 and burst 1 on both channels"

[[allow]]
what = "constant_output"
names = ["err_code[2]", "err_code[3]"]
reason = "the interface defines error codes 1h and 2h only; the upper two bits of the 4-bit field are reserved and read 0"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block treats SLVERR and DECERR alike, both of which have response bit 1 set; EXOKAY (bit 0 alone) is never asked for, as the block issues no exclusive access"

# POWER

[power]
mode = "func"
