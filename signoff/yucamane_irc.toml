# =============================================================================
# yucamane_irc.toml : sign-off of the sky130 block
# =============================================================================

include = ["signoff/yucamane_irc.limits.toml", "signoff/yucamane_irc_block.toml"]
design  = "design.json"

# The build folder
[vars]
build = "build/flow"

[files]
synth = "$build/synth/yucamane_irc.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# The testbench with the check of every macro's select against the slot
# schedule, bound into the SRAM model and the top, in every run of the bench
[[extra_bench]]
top      = "yucamane_irc_tb"
files    = ["tb/irc_tb_pkg.sv", "tb/yucamane_irc_tb.sv", "tb/irc_schedule_check.sv"]
inc      = ["tb"]
plusargs = ["+test=workload",
            "+test=resets +seed=3 +verilator+rand+reset+2",
            "+test=vblank_min +seed=4 +verilator+rand+reset+2",
            "+test=windows +seed=5 +verilator+rand+reset+2",
            "+test=geometry +seed=6 +verilator+rand+reset+2",
            "+test=tables +seed=8 +verilator+rand+reset+2",
            "+test=regs +seed=9 +verilator+rand+reset+2",
            "+test=short_blank +seed=10 +verilator+rand+reset+2"]

# The table reset bench: table writes right after a reset of either domain,
# and a downward fill of every entry. It counts for coverage and mutants,
# not at a release; its second run starts every register at random
[[extra_bench]]
top      = "table_reset_tb"
files    = ["tests/table_reset_tb.sv"]
plusargs = ["", "+verilator+rand+reset+2"]

# Power in the workload at tt, the SRAM allowance included: release 1.2's
# target, about 15% below release 1.1's 77.8 mW (specification, section 10.4)
[[goal]]
figure = "power_mw"
max    = 66.0
