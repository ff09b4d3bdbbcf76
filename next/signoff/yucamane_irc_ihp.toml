# =============================================================================
# yucamane_irc_ihp.toml : IHP reference netlist
# =============================================================================

include = "signoff/yucamane_irc_ihp.limits.toml"
design  = "next/designs/yucamane_irc_ihp.json"

[files]
synth = "build/next/synth_ihp/yucamane_irc.v"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/yucamane_irc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yucamane_irc.sdc"]

# SRAM
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
