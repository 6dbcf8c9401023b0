# Sign-off configuration of the 1.25 GHz speed grade: release 1.2's function, laid out anew on the kit update
include = ["signoff/fba_1g25.limits.toml"]
design = "designs/fba_1g25.json"
patience = 3

[files]
synth = "build/1g25/flow/results/asap7/fba/base/1_2_yosys.v"
def = "build/1g25/flow/results/asap7/fba/base/6_final.def"
gds = "build/1g25/flow/results/asap7/fba/base/6_final.gds"

# The kit update's extraction rules, which the layout used from its first step
[[corner]]
name = "SS"
rcx = "build/1g25/kit/rcx_slow.rules"

[[corner]]
name = "TT"
rcx = "build/1g25/kit/rcx_typical.rules"

[[corner]]
name = "FF"
rcx = "build/1g25/kit/rcx_fast.rules"

# functional mode first
[[mode]]
name = "func"
sdc = ["constraints/fba_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fba_shift.sdc"]
# own simulation models: plain writes, where the kit's models OR them
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained by placement"

# Each reset port enters the other domain only at its reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.meta", "u_core_rst_sync.held", "u_cdc.u_core_rst_sync.meta"]
modes = ["func"]
reason = "rst_n is the core's synchronous reset; the fabric side sees it through an asynchronously asserting reset synchronizer and a two-flop synchronizer behind it"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_rst_sync.meta", "u_fabric_rst_sync.held", "u_cdc.u_fabric_rst_sync.meta"]
modes = ["func"]
reason = "hresetn is the fabric's synchronous reset; the core side sees it through an asynchronously asserting reset synchronizer and a two-flop synchronizer behind it"

# Handshake and level signals through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.busy_clk", "u_cdc.result_ack_hclk", "u_cdc.result_req_clk", "u_cdc.start_ack_clk", "u_cdc.start_err_clk", "u_ctrl.irq", "u_regs.irq_clear", "u_regs.start_req"]
reason = "four-phase start and result handshakes, busy and interrupt levels, and the interrupt clear toggle"

# Words held stable under a synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_regs.irq_enable", "u_regs.job", "u_regs.width", "u_regs.height", "u_regs.base", "u_regs.stride", "u_regs.grid_origin_x", "u_regs.grid_origin_y", "u_regs.grid_step_x", "u_regs.grid_step_y", "u_regs.grid_count_x", "u_regs.grid_count_y", "u_regs.sad_threshold", "u_regs.texture_min", "u_regs.min_points", "u_regs.det_shift", "u_regs.norm", "u_regs.center_x", "u_regs.center_y", "u_regs.model"]
to = ["u_cdc.cfg_shadow"]
reason = "the configuration is held while the start request is up and is taken into the shadow once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.model_q", "u_ctrl.warp_pixels_q", "u_ctrl.warp_cycles_q", "u_ctrl.valid_points_q", "u_ctrl.range_error_q", "u_ctrl.pyr_pixels_q", "u_ctrl.pyr_cycles_q", "u_ctrl.match_cycles_q", "u_ctrl.fit_reason_q", "u_ctrl.fit_failed_q", "u_ctrl.fit_cycles_q", "u_ctrl.axi_error_q"]
to = ["u_regs.model", "u_regs.warp_pixels", "u_regs.warp_cycles", "u_regs.valid_points", "u_regs.range_error", "u_regs.pyr_pixels", "u_regs.pyr_cycles", "u_regs.match_cycles", "u_regs.fit_reason", "u_regs.fit_failed", "u_regs.fit_cycles", "u_regs.axi_error"]
reason = "the result is held while the result request is up and is recorded once the synchronized request arrives"

# The least that the SDC may give every port: a -min of 0 and a -max of at least 400 ps in and 450 ps out in func
# mode (the AXI budgets; AHB-Lite and irq get more), and 3 ns in shift mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Feed points of the SoC's supply bumps on the M9 straps, as make power-sources writes them from the floorplan
[power]
sources.VDD = [["M9", 312.560, 23.751], ["M9", 312.560, 66.951], ["M9", 312.560, 110.151], ["M9", 312.560, 153.351], ["M9", 312.560, 196.551], ["M9", 290.960, 23.751], ["M9", 290.960, 66.951], ["M9", 290.960, 110.151], ["M9", 290.960, 153.351], ["M9", 290.960, 196.551], ["M9", 269.360, 23.751], ["M9", 269.360, 66.951], ["M9", 269.360, 110.151], ["M9", 269.360, 153.351], ["M9", 269.360, 196.551], ["M9", 247.760, 23.751], ["M9", 247.760, 66.951], ["M9", 247.760, 110.151], ["M9", 247.760, 153.351], ["M9", 247.760, 196.551], ["M9", 226.160, 23.751], ["M9", 226.160, 66.951], ["M9", 226.160, 110.151], ["M9", 226.160, 153.351], ["M9", 226.160, 196.551], ["M9", 204.560, 23.751], ["M9", 204.560, 66.951], ["M9", 204.560, 110.151], ["M9", 204.560, 153.351], ["M9", 204.560, 196.551], ["M9", 182.960, 23.751], ["M9", 182.960, 66.951], ["M9", 182.960, 110.151], ["M9", 182.960, 153.351], ["M9", 182.960, 196.551], ["M9", 161.360, 23.751], ["M9", 161.360, 66.951], ["M9", 161.360, 110.151], ["M9", 161.360, 153.351], ["M9", 161.360, 196.551], ["M9", 139.760, 23.751], ["M9", 139.760, 66.951], ["M9", 139.760, 110.151], ["M9", 139.760, 153.351], ["M9", 139.760, 196.551], ["M9", 118.160, 23.751], ["M9", 118.160, 66.951], ["M9", 118.160, 110.151], ["M9", 118.160, 153.351], ["M9", 118.160, 196.551], ["M9", 96.560, 23.751], ["M9", 96.560, 66.951], ["M9", 96.560, 110.151], ["M9", 96.560, 153.351], ["M9", 96.560, 196.551], ["M9", 74.960, 23.751], ["M9", 74.960, 66.951], ["M9", 74.960, 110.151], ["M9", 74.960, 153.351], ["M9", 74.960, 196.551], ["M9", 53.360, 23.751], ["M9", 53.360, 66.951], ["M9", 53.360, 110.151], ["M9", 53.360, 153.351], ["M9", 53.360, 196.551], ["M9", 31.760, 23.751], ["M9", 31.760, 66.951], ["M9", 31.760, 110.151], ["M9", 31.760, 153.351], ["M9", 31.760, 196.551], ["M9", 10.160, 23.751], ["M9", 10.160, 66.951], ["M9", 10.160, 110.151], ["M9", 10.160, 153.351], ["M9", 10.160, 196.551]]
sources.VSS = [["M9", 309.960, 23.751], ["M9", 309.960, 66.951], ["M9", 309.960, 110.151], ["M9", 309.960, 153.351], ["M9", 309.960, 196.551], ["M9", 288.360, 23.751], ["M9", 288.360, 66.951], ["M9", 288.360, 110.151], ["M9", 288.360, 153.351], ["M9", 288.360, 196.551], ["M9", 266.760, 23.751], ["M9", 266.760, 66.951], ["M9", 266.760, 110.151], ["M9", 266.760, 153.351], ["M9", 266.760, 196.551], ["M9", 245.160, 23.751], ["M9", 245.160, 66.951], ["M9", 245.160, 110.151], ["M9", 245.160, 153.351], ["M9", 245.160, 196.551], ["M9", 223.560, 23.751], ["M9", 223.560, 66.951], ["M9", 223.560, 110.151], ["M9", 223.560, 153.351], ["M9", 223.560, 196.551], ["M9", 201.960, 23.751], ["M9", 201.960, 66.951], ["M9", 201.960, 110.151], ["M9", 201.960, 153.351], ["M9", 201.960, 196.551], ["M9", 180.360, 23.751], ["M9", 180.360, 66.951], ["M9", 180.360, 110.151], ["M9", 180.360, 153.351], ["M9", 180.360, 196.551], ["M9", 158.760, 23.751], ["M9", 158.760, 66.951], ["M9", 158.760, 110.151], ["M9", 158.760, 153.351], ["M9", 158.760, 196.551], ["M9", 137.160, 23.751], ["M9", 137.160, 66.951], ["M9", 137.160, 110.151], ["M9", 137.160, 153.351], ["M9", 137.160, 196.551], ["M9", 115.560, 23.751], ["M9", 115.560, 66.951], ["M9", 115.560, 110.151], ["M9", 115.560, 153.351], ["M9", 115.560, 196.551], ["M9", 93.960, 23.751], ["M9", 93.960, 66.951], ["M9", 93.960, 110.151], ["M9", 93.960, 153.351], ["M9", 93.960, 196.551], ["M9", 72.360, 23.751], ["M9", 72.360, 66.951], ["M9", 72.360, 110.151], ["M9", 72.360, 153.351], ["M9", 72.360, 196.551], ["M9", 50.760, 23.751], ["M9", 50.760, 66.951], ["M9", 50.760, 110.151], ["M9", 50.760, 153.351], ["M9", 50.760, 196.551], ["M9", 29.160, 23.751], ["M9", 29.160, 66.951], ["M9", 29.160, 110.151], ["M9", 29.160, 153.351], ["M9", 29.160, 196.551], ["M9", 7.560, 23.751], ["M9", 7.560, 66.951], ["M9", 7.560, 110.151], ["M9", 7.560, 153.351], ["M9", 7.560, 196.551]]

# Port bits that the protocol use of the block fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_awburst[0]", "m_axi_awburst[1]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts are full-width INCR beats at 32-byte aligned addresses, reads of at most 16 beats and writes of at most 4"

[[allow]]
what = "constant_output"
names = ["m_axi_wdata[10]", "m_axi_wdata[11]", "m_axi_wdata[12]", "m_axi_wdata[13]", "m_axi_wdata[14]", "m_axi_wdata[15]", "m_axi_wdata[26]", "m_axi_wdata[27]", "m_axi_wdata[28]", "m_axi_wdata[29]", "m_axi_wdata[30]", "m_axi_wdata[31]", "m_axi_wdata[42]", "m_axi_wdata[43]", "m_axi_wdata[44]", "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]", "m_axi_wdata[58]", "m_axi_wdata[59]", "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[74]", "m_axi_wdata[75]", "m_axi_wdata[76]", "m_axi_wdata[77]", "m_axi_wdata[78]", "m_axi_wdata[79]", "m_axi_wdata[90]", "m_axi_wdata[91]", "m_axi_wdata[92]", "m_axi_wdata[93]", "m_axi_wdata[94]", "m_axi_wdata[95]", "m_axi_wdata[106]", "m_axi_wdata[107]", "m_axi_wdata[108]", "m_axi_wdata[109]", "m_axi_wdata[110]", "m_axi_wdata[111]", "m_axi_wdata[122]", "m_axi_wdata[123]", "m_axi_wdata[124]", "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]", "m_axi_wdata[138]", "m_axi_wdata[139]", "m_axi_wdata[140]", "m_axi_wdata[141]", "m_axi_wdata[142]", "m_axi_wdata[143]", "m_axi_wdata[154]", "m_axi_wdata[155]", "m_axi_wdata[156]", "m_axi_wdata[157]", "m_axi_wdata[158]", "m_axi_wdata[159]", "m_axi_wdata[170]", "m_axi_wdata[171]", "m_axi_wdata[172]", "m_axi_wdata[173]", "m_axi_wdata[174]", "m_axi_wdata[175]", "m_axi_wdata[186]", "m_axi_wdata[187]", "m_axi_wdata[188]", "m_axi_wdata[189]", "m_axi_wdata[190]", "m_axi_wdata[191]", "m_axi_wdata[202]", "m_axi_wdata[203]", "m_axi_wdata[204]", "m_axi_wdata[205]", "m_axi_wdata[206]", "m_axi_wdata[207]", "m_axi_wdata[218]", "m_axi_wdata[219]", "m_axi_wdata[220]", "m_axi_wdata[221]", "m_axi_wdata[222]", "m_axi_wdata[223]", "m_axi_wdata[234]", "m_axi_wdata[235]", "m_axi_wdata[236]", "m_axi_wdata[237]", "m_axi_wdata[238]", "m_axi_wdata[239]", "m_axi_wdata[250]", "m_axi_wdata[251]", "m_axi_wdata[252]", "m_axi_wdata[253]", "m_axi_wdata[254]", "m_axi_wdata[255]"]
reason = "bits 15:10 of every 16-bit sample container are written as zero, so synthesis ties them"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "m_axi_bid[0]", "m_axi_bid[1]", "m_axi_rdata[10]", "m_axi_rdata[11]", "m_axi_rdata[12]", "m_axi_rdata[13]", "m_axi_rdata[14]", "m_axi_rdata[15]", "m_axi_rdata[26]", "m_axi_rdata[27]", "m_axi_rdata[28]", "m_axi_rdata[29]", "m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[42]", "m_axi_rdata[43]", "m_axi_rdata[44]", "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[74]", "m_axi_rdata[75]", "m_axi_rdata[76]", "m_axi_rdata[77]", "m_axi_rdata[78]", "m_axi_rdata[79]", "m_axi_rdata[90]", "m_axi_rdata[91]", "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]", "m_axi_rdata[95]", "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]", "m_axi_rdata[138]", "m_axi_rdata[139]", "m_axi_rdata[140]", "m_axi_rdata[141]", "m_axi_rdata[142]", "m_axi_rdata[143]", "m_axi_rdata[154]", "m_axi_rdata[155]", "m_axi_rdata[156]", "m_axi_rdata[157]", "m_axi_rdata[158]", "m_axi_rdata[159]", "m_axi_rdata[170]", "m_axi_rdata[171]", "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]", "m_axi_rdata[175]", "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]", "m_axi_rdata[190]", "m_axi_rdata[191]", "m_axi_rdata[202]", "m_axi_rdata[203]", "m_axi_rdata[204]", "m_axi_rdata[205]", "m_axi_rdata[206]", "m_axi_rdata[207]", "m_axi_rdata[218]", "m_axi_rdata[219]", "m_axi_rdata[220]", "m_axi_rdata[221]", "m_axi_rdata[222]", "m_axi_rdata[223]", "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "bits 15:10 of every sample are ignored on reads, B responses are counted per stream without their ID, and HTRANS bit 0 only tells SEQ from NONSEQ"
