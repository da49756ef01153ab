# wurren-rtp change order 1: the shared-pool floor, a script on the routed base revision
include = "signoff/rtp_top.common.toml"
design = "build/eco1/design.json"

[vars]
layout = "build/eco1/rtp_top"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Pins, outline, clock tree and placement of the start stay. The cells of
# the start's credits compare that nothing reads after the edit are
# removed.
[frozen]
start = "build/rtp_top/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_080480_", "_080481_", "_080482_", "_084935_", "_084936_", "_085387_", "_090906_", "_090911_"]
reason = "change order 1 is applied by a script on the routed database of its start, and replaces the credits compare, whose eight cells are removed"

# The statement of work's limit on each change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
