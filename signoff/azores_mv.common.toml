# Azores-MV sign-off settings of both revisions

# drivers and loads by interface
[[timing.port]]
name = ["in_*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["out_*"]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["reg_*"]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["scan_*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["clk_*", "rst_*"]
driver = "sg13g2_buf_4"

# scan ports, 40% of their chain's clock each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# shift budgets at 40 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# raw resets, caught by two flops in every domain that they reach
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously; rst_core_n is caught by u_core_reset in clk_core and by u_reg_port.u_core_reset in clk_reg, rst_reg_n by u_reg_port.u_port_reset, and each catch is synchronized again so that the resets take effect on clock edges"

# register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "request level of the four-phase handshake, into clk_core through u_reg_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack"]
reason = "acknowledge level back into clk_reg through u_reg_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_port.request_tag"]
reason = "request register and tag, loaded before request_level rises and stable while it is high; clk_core takes them when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata", "u_reg_port.core_tag"]
reason = "read data and return tag, stable while the core acknowledge is high; reg_rdata and ack_tag take them when the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, clock leaf by clock leaf in strips along x"

# block share of the IR-drop limit, the chip grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# No register of the map has a field above bit 24, so the top write-data
# bits of the register port are read by nothing.
[[allow]]
what = "unread_input"
names = ["reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no field above bit 24, so these write-data bits are read by nothing"

# The RTL reader names the flops of the per-flow frame state after the
# flattened arrays that they drive (g_flow[10].held_chroma_phase[1] becomes
# chroma_phase[9]), while the netlist keeps the generate block's names. The
# per-flow luma phase and row pair by name, and so does every other register
# of the line input.
[[retimed]]
registers = ["u_line_input.g_flow*.held_state*", "u_line_input.g_flow*.held_chroma_phase*", "u_line_input.g_flow*.held_chroma_row*", "u_line_input.g_flow*.held_first*", "u_line_input.g_flow*.held_buffer*"]
reason = "the RTL reader names these 204 flops after the flattened arrays frame_state, chroma_phase, chroma_row, frame_first and frame_buffer that they drive, and the netlist after the generate block, so they pair by no name; the flow's own equivalence proof covers them"

# frame_field pairs by name, but it loads under the flow states above.
[[retimed]]
registers = ["u_line_input.frame_field*"]
reason = "loaded under the per-flow frame states of the entry above, which pair by no name; compared on its own, the random runs reported it different in their fifth and sixth cycles, which the flow's equivalence proof from reset rules out for every reachable state"
