# Release 1.2, made on the spare cells of release 1.1's routed layout.
# Nets are those of release 1.1's final netlist. Each is checked against its function before the patch is mapped.

# ring status bit 0 at the node's reset edge (register ring node, status words)

[[signal]]
name = "accept_n"
net = "_43591_"
roots = ["u_ring.access_request", "u_ring.access_write", "u_ring.last_done"]
function = "~(in_command & addressed & ~ring_in_frame & word_index_0 & word_index_1 & (op_0 ^ op_1) & core_ready & ~request & ~acknowledge)"
ports = { ring_in_frame = "ring_in_frame" }

[signal.registers]
in_command = "u_ring.in_command"
addressed = "u_ring.node_addressed"
word_index_0 = "u_ring.word_index[0]"
word_index_1 = "u_ring.word_index[1]"
op_0 = "u_ring.command_op[0]"
op_1 = "u_ring.command_op[1]"
core_ready = "u_ring.u_sync_core_ready.stage2_q"
request = "u_ring.access_request"
acknowledge = "u_ring.u_sync_acknowledge.stage2_q"

[[signal]]
name = "reset_n"
net = "_43590_"
roots = ["u_ring.access_request"]
function = "(test_mode & ring_rst_n) | (~test_mode & timed)"
ports = { test_mode = "test_mode", ring_rst_n = "ring_rst_n" }
registers = { timed = "u_ring_reset.timed_stage2_q" }

# ring_out[0] keeps its old next state unless an access is accepted on the reset edge, where it takes 0
[[gate]]
name = "ring_status_accepted"
kind = "ao22x1"
output = "u_ring.ring_out[0]/D"
pins = { A1 = "old:u_ring.ring_out[0]/D", A2 = "accept_n", B1 = "old:u_ring.ring_out[0]/D", B2 = "reset_n" }
function = "u_ring.ring_out[0] next state AND (access not accepted OR ring reset released)"
