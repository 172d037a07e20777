include = ["signoff/spgemm_cluster.limits.toml", "signoff/spgemm_cluster_narrow.power.toml"]
design = "designs/spgemm_cluster.json"
patience = 6

# the narrowed revision's work folder and the base's; -D work=build/OTHER/cluster_narrow judges another run
[vars]
work = "build/cluster_narrow"
base = "build/cluster"
engine = "build/engine"

[files]
synth = "$work/results/1_2_yosys.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

# The east pins move with the east edge and keep their order, layer and
# height, which pin_order and the target check hold. The revision stitches
# the base's scan chains, so that its logic matches the base's layout but for
# buffers and sizes. files.synth is the copy of the base's netlist that the
# revision starts from, so equiv proves the layout against it.
[frozen]
start = "$base/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "logic"]
except = ["desc_*", "cpl_*"]
reason = "the narrowed revision keeps the base's RTL, synthesized netlist and pins; the descriptor and completion pins (desc_*, cpl_*) stand on the east edge, which moves west by 8% of the base width"

[[mode]]
name = "func"
sdc = ["constraints/spgemm_cluster.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/spgemm_cluster.scan_shift.sdc"]

# the scan ports keep their west-edge budget in functional mode too
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "spgemm_engine"
lef = "$engine/results/spgemm_engine.lef"
lib = { slow = "$engine/results/spgemm_engine_slow.lib", typical = "$engine/results/spgemm_engine_typical.lib", fast = "$engine/results/spgemm_engine_fast.lib" }
gds = "$engine/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# constant outputs and unread inputs of the top, each with its reason
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every burst moves 32-byte beats (AxSIZE = 5) from beat-aligned addresses, so address bits 4:0 are zero (interface, section AXI4 master)"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "no read is longer than eight beats: the dispatcher's read length is a three-bit beat count and a cache fill is two beats, ARLEN = 1 (interface, section AXI4 master, table Transaction IDs)"

[[allow]]
what = "constant_output"
names = ["m_axi_awid[0]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "every write of the write-back collector uses ID 0 (interface, section AXI4 master, table Transaction IDs)"

[[allow]]
what = "constant_output"
names = ["cpl_data[11]"]
reason = "a reserved bit of the completion, zero (interface, section Job port, table Completion fields)"

[[allow]]
what = "unread_input"
names = ["desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved bits of the descriptor, ignored (interface, section Job port, table Descriptor fields)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[0]", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]"]
reason = "every write uses ID 0, so a write response's ID tells nothing (interface, section AXI4 master, table Transaction IDs)"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "responses 2 (SLVERR) and 3 (DECERR) are errors and 1 (EXOKAY) is taken as OKAY, so bit 1 alone decides (interface, section AXI4 master)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32 bits wide at word addresses and paddr[1:0] is ignored (interface, section APB3 registers)"

# the crossings between clk and pclk, and the resets (specification, section Clocking and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_dispatcher.cfg_ack", "u_dispatcher.cfg_pull", "u_desc_port.u_done.req", "u_desc_port.u_error.req", "u_apb_regs.u_sync_done.q", "u_apb_regs.u_sync_error.q"]
reason = "the configuration handshake (cfg_req, cfg_ack, cfg_pull) and the interrupt events' requests and acknowledges, each level through a two-flop synchronizer (specification, section Clocking and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.image_a_ptr", "u_apb_regs.image_a_ent", "u_apb_regs.image_b_ptr", "u_apb_regs.image_b_ent", "u_apb_regs.image_c_base", "u_apb_regs.image_c_end", "u_apb_regs.cfg_b_rows", "u_apb_regs.cfg_ncols", "u_apb_regs.cfg_slice_limit"]
reason = "the committed configuration, which changes only on the pclk edge where cfg_req rises; cfg_req rises again only after cfg_ack has fallen, or at least five pclk periods after presetn dropped it, and the core copies the fields within a few clk cycles of seeing cfg_req through its synchronizer (specification, section Clocking and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_axi_port_reset.stage1", "u_axi_port_reset.stage2", "u_job_port_reset.stage1", "u_job_port_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each clk domain's port (specification, section Clocking and resets)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in the pclk domain (specification, section Clocking and resets)"
