# =============================================================================
# yucamane_irc.toml : sign-off of the sky130 block as frozen
# =============================================================================

include = ["signoff/yucamane_irc.limits.toml", "signoff/yucamane_irc_block.toml"]
design  = "design.json"

# The build folder of the flow, BUILD in the Makefile
[vars]
build = "build/flow"

[files]
synth = "$build/synth/yucamane_irc.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# The testbench with the check of every macro's select against the slot
# schedule, bound into the SRAM model and the top. The design's bench may not
# reach inside the block, so the check runs as a bench of its own, in the
# runs whose frames have no line after the 960th ("Yucamane-IRC top-level
# testbench", section 8).
[[extra_bench]]
top      = "yucamane_irc_tb"
files    = ["tb/irc_tb_pkg.sv", "tb/yucamane_irc_tb.sv", "tb/irc_schedule_check.sv"]
inc      = ["tb"]
plusargs = ["+test=workload",
            "+test=resets +seed=3 +verilator+rand+reset+2",
            "+test=vblank_min +seed=4 +verilator+rand+reset+2",
            "+test=windows +seed=5 +verilator+rand+reset+2",
            "+test=tables +seed=8 +verilator+rand+reset+2"]
