# The router stops at any constraint that matches nothing and at any guessed setting.
PNR_FLAGS := --no-guess
PNR_HOOKS := tools/pnr_hooks.tcl
# An ECO on a routed database ends by its own checks. Its rewired nets lose the start's
# extracted wiring as each pin joins them (STA-3192); the stage times them only after it has
# routed and extracted them again.
ECO_HOOKS := tools/eco_hooks.tcl
ECO_PNR_FLAGS := --no-guess --allow STA-3192
