# LEVEL rlu_slice_1200: the 1.2 GHz grade of the slice, judged on the same layout as level
# rlu_slice. Its design description is design.json with the core clock at 0.833 ns, which the
# bench then runs at (+period_ns=0.833), written by make grade-design.
include = ["signoff/rlu_slice_1200.limits.toml", "signoff/rlu_slice.common.toml"]
design = "build/grade/design_1200.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/rlu_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlu_slice_1200.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]

# RELEASE 4.0 TARGETS OF THE GRADE
# Energy per cycle must not grow, so the power bounds of level rlu_slice scale by 943/833 at
# this period: cells under the virus 17.20 -> 19.47 mW, sign-off power 97.76 -> 110.67 mW.
# Cell area is that of the one layout, with the same bound. 10 ps of setup slack at SS is
# kept as design margin at 833 ps.
[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
max = 19.47

[[goal]]
figure = "power_mw"
max = 110.67

[[goal]]
figure = "cell_area_um2"
max = 6410.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# MACRO POWER
# The rule is an energy per access, so at 833 ps each macro draws 4 x 943/833 = 4.528 mW at
# one access a cycle, scaled by the access rate of its ports over the virus window of this
# level's run at 833 ps (make macro-access with POWER_PERIOD_NS=0.833): a cache way is read
# 0.892 and written 0.223 times a cycle, a node bank read 0.446 and written 0.026 times. The
# ring writes the banks at 250 MHz in both grades, so a bank takes fewer writes a core cycle
# than at 943 ps (0.029), and its figure is 0.6% under level rlu_slice's scaled by 943/833
# (2.151 mW). These are estimates.
[power]
macro_mw.fakeregfile_128x64 = 5.050
macro_mw.fakeram_256x64 = 2.137
