[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray_q", "u_deskew.read_gray_q", "u_lane_rx*.wr_using_q", "u_lane_rx*.writing_q", "u_lane_rx*.locked_q", "u_lane_rx*.order_alarm_q", "u_lane_rx*.overflow_q", "u_deskew.rd_ready_q", "u_deskew.rd_using_q"]
reason = "lane FIFO handshake: Gray pointers and single-bit levels, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_request", "u_regs.acknowledge_q", "u_regs.ready_q"]
reason = "ring access handshake: request, acknowledge and core_ready levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write", "u_ring.access_address", "u_ring.access_write_data"]
reason = "held by the ring engine while its request level is high, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q", "u_regs.error_q"]
reason = "held by the core while its acknowledge level is high, and taken by the ring engine only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "each asynchronous reset enters only its domain's reset synchronizer in functional mode"
