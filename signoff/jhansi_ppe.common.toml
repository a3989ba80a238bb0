# Jhansi-PPE core: the tables that both speed grades share

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Structure
[[allow]]
what = "constant_output"
names = ["map_req_data[109]", "map_req_data[110]", "map_req_data[111]", "map_req_data[112]", "map_req_data[113]", "map_req_data[114]", "map_req_data[115]", "map_req_data[116]", "map_req_data[117]", "map_req_data[118]", "map_req_data[119]", "map_req_data[120]", "map_req_data[121]", "map_req_data[122]", "map_req_data[123]", "map_req_data[124]", "map_req_data[125]", "map_req_data[126]", "map_req_data[127]"]
reason = "bits 127:109 of a map request are zero by the interface specification"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.port_request", "u_cfg_port.access_done"]
reason = "four-phase request and acknowledge between cfg_clk and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_target", "u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.read_hold"]
reason = "the access and its read data are held until the other side has seen the synchronised request or acknowledge"

# Memory test handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_mbist.run_done"]
reason = "start and done between tap_tck and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_inject", "u_mbist.run_fail", "u_mbist.run_first_fail"]
reason = "the fault-injection bit and the result stand still while the synchronised start or done is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "the core and register-port reset inputs each enter their first domain through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset.held"]
modes = ["func", "mbist"]
reason = "the register port's core half takes its reset from the cfg_clk half's synchronised reset, through two flops of clk"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["func", "mbist"]
reason = "the test reset clears the TAP's flops asynchronously, as IEEE 1149.1 has TRST* act without TCK; it is released with TMS high, so the controller stays in Test-Logic-Reset at whichever edge first sees the release, and the BIST request stays low"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "tap_trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in scan, so the tester drives each domain's reset directly"

# Scan chains, stitched by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after synthesis and stitches the chains with an AND gate on scan_en at each end, and functional mode holds scan_en and test_mode low"
