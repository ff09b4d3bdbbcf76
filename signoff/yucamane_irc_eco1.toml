# =============================================================================
# yucamane_irc_eco1.toml : sign-off of the sky130 block after ECO 1
# =============================================================================

# The ECO changes the block's layout, not its name or its limits
name    = "yucamane_irc"
include = ["signoff/yucamane_irc.limits.toml", "signoff/yucamane_irc_block.toml"]
design  = "build/flow/eco1/design.json"

# The ECO's build folder, in the flow's build folder
[vars]
build = "build/flow/eco1"

[files]
synth = "$build/synth/yucamane_irc.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ECO 1 changes the accumulator's requests and adds one register, so the
# netlist, the logic and the placement of the patched cells change. The
# outline, the ports and their pins must not, and the clock tree gains only
# the new register.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_sched.line_counted*"]
reason = "u_sched.line_counted is the register that ECO 1 adds, on the clock net of u_sched.landing[0]"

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
            "+test=regs +seed=9 +verilator+rand+reset+2"]
