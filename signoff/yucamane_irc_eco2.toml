# =============================================================================
# yucamane_irc_eco2.toml : sign-off of the sky130 block after ECO 2
# =============================================================================

# ECO 2 changes only supply metal, not the block's name, logic or limits
name    = "yucamane_irc"
include = ["signoff/yucamane_irc.limits.toml", "signoff/yucamane_irc_block.toml"]
design  = "build/flow/eco1/design.json"

# The ECO's build folder, in the flow's build folder
[vars]
build = "build/flow/eco2"

# The netlist is ECO 1's: ECO 2 writes the same file, which make compares
[files]
synth = "build/flow/eco1/synth/yucamane_irc.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ECO 2 moves the supply via stacks at the die's north and south edges inside
# the die and cuts the met4 straps and met1 rails at the edge. A stack joins
# a met1 rail to a met4 strap, so the ECO's shapes lie on met1 to met4 and
# the cuts between them. The frozen check holds the wires, vias and fill of
# the layers that it lists, so it lists every routing and cut layer that the
# ECO does not touch; the cells and fill stay through base_layers.
[frozen]
start  = "build/flow/eco1/final.def"
keep   = ["base_layers", "netlist", "logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "met1 to met4 and the cuts via, via2 and via3 are left out: the supply via stacks from the edge rails to the met4 straps, and the straps' and rails' ends, lie on them"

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
