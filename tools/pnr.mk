# The router stops at any constraint that matches nothing and at any guessed setting.
PNR_FLAGS := --no-guess
PNR_HOOKS := tools/pnr_hooks.tcl
# An ECO on a routed database ends by its own checks.
ECO_HOOKS := tools/eco_hooks.tcl
