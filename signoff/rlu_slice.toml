include = ["signoff/rlu_slice.limits.toml", "signoff/rlu_slice.common.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/rlu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlu_slice.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# RELEASE 3.0 TARGETS
# Bounds of the power and area recovery against release 2.0 (runs respin and respin-record),
# measured as there: cells at TT under the virus. The sign-off's power less the macros' own
# is the cells' power, 18.72 mW in 2.0, which must fall by 8%. The sign-off power bound is
# 2.0's macro figure (80.56 mW, Liberty power plus the configured rule) plus the cells'
# bound, 97.76 mW: the 99.29 mW of 2.0 less the 1.52 mW saved. The virus fills a cache way
# on every miss, as in 2.0, so the cache ways' configured write rate is 2.0's again. Cell area
# with the spares falls 3% from 6,608.4 um2, and 20 ps of setup slack at SS is kept as design
# margin.
[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
max = 17.20

[[goal]]
figure = "power_mw"
max = 97.76

[[goal]]
figure = "cell_area_um2"
max = 6410.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

# MACRO POWER
# Each macro draws 4 mW at one access a cycle, scaled by the access rate of its ports over
# the virus window of +test=virus (scripts/macro_access.sv, make macro-access): a cache way
# is read 0.893 and written 0.223 times a cycle, a node bank read 0.446 and written 0.029
# times. The virus keys avoid the uncached destinations, which the RTL answers without a
# fill since release 3.0, so every miss writes a way. These are estimates.
[power]
macro_mw.fakeregfile_128x64 = 4.465
macro_mw.fakeram_256x64 = 1.90
