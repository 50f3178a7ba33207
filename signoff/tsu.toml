include = "signoff/tsu.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
build = "build"

[files]
synth = "$build/synth/tsu.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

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
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = [
  "sub_data[82]", "sub_data[83]", "sub_data[84]", "sub_data[85]", "sub_data[86]", "sub_data[87]",
  "sub_data[88]", "sub_data[89]", "sub_data[90]", "sub_data[91]", "sub_data[92]", "sub_data[93]",
  "sub_data[94]", "sub_data[95]", "sub_data[96]", "sub_data[97]", "sub_data[98]", "sub_data[99]",
  "sub_data[100]", "sub_data[101]", "sub_data[102]", "sub_data[103]", "sub_data[104]", "sub_data[105]",
  "sub_data[106]", "sub_data[107]", "sub_data[108]", "sub_data[109]", "sub_data[110]", "sub_data[111]",
  "sub_data[112]", "sub_data[113]", "sub_data[114]", "sub_data[115]", "sub_data[116]", "sub_data[117]",
  "sub_data[118]", "sub_data[119]", "sub_data[120]", "sub_data[121]", "sub_data[122]", "sub_data[123]",
  "sub_data[124]", "sub_data[125]"
]
reason = "bits 125:82 of a submission command carry no field in either command format and are ignored"

[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[7]", "axi_wdata[8]",
  "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]",
  "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
  "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
  "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]",
  "axi_wstrb[2]", "axi_wstrb[3]"
]
reason = "the AXI4-Lite registers decode by word and hold no bit above 6, so the byte address, write data 31:7 and strobes 3:1 change nothing"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# Committed text views, each equal to the one that make handoff built
[[rebuilt]]
committed = "views/tsu.lef"
built = "$build/layout/tsu.lef"

[[rebuilt]]
committed = "views/tsu_*.lib"
built = "$build/layout/tsu_*.lib"

[[rebuilt]]
committed = "views/tsu_*.sdc"
built = "$build/layout/tsu_*.sdc"

[[rebuilt]]
committed = "views/tsu_pins.csv"
built = "$build/layout/tsu_pins.csv"
