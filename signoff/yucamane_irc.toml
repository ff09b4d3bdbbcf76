# =============================================================================
# yucamane_irc.toml : sign-off of the sky130 block
# =============================================================================

include = "signoff/yucamane_irc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/yucamane_irc.v"
def   = "build/flow/placed.def"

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
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, which no sky130 cell meets at ss; each has a buf_8 of its own within 10 um"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan, and the chains are stitched after placement"
