# =============================================================================
# yucamane_irc_block.toml : sign-off settings shared by the sky130 layouts
# =============================================================================

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/yucamane_irc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yucamane_irc.sdc"]

# SRAM, with the antenna areas of its run-time LEF
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, which no sky130 cell meets at ss; each has a buf_8 of its own within 10 um"

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr1*"]
reason = "port 1 is tied off, so these pins hold a constant from tie cells across the edge margin and never switch"

# Scan ports outside shift, where the chains carry no data
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan, and the chains are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk to pix_clk; each holds the last reg_clk bit while reg_clk is high, so that the next pix_clk flip-flop takes it on the same shift edge"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bits 31:16, which the interface specification, section 2.3, ignores on write"

# Crossings between pix_clk and reg_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.hs_req"]
reason = "request level of the register handshake, into u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.hs_ack"]
reason = "acknowledge level of the register handshake, into u_reg_port.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hs_we", "u_reg_port.hs_addr", "u_reg_port.hs_wdata"]
reason = "held by the register side from the request until the acknowledge, and taken by the pixel side only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hs_rdata"]
reason = "held by the pixel side until the request falls, and taken by the register side only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers and the tester holds both reset ports inactive"
