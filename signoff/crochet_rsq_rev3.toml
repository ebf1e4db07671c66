include = ["signoff/crochet_rsq.limits.toml", "signoff/crochet_rsq_common.toml"]
name = "crochet_rsq-rev3"
design = "eco/design.json"
patience = 3

# Release 1.6: revision 3 in metal alone on Release 1.5's routed layout
[files]
synth = "build/eco/crochet_rsq/synth.v"
def = "build/metal/rev3/final.def"
gds = "build/metal/rev3/final.gds"

# Every cell, fill, tap and decap stays where it was, and li1, mcon, via4 and
# met5 stay as drawn, so only met1 to met4 and their vias change.
[frozen]
start = "build/crochet_rsq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "revision 3 is wired through spare cells of Release 1.5 in met1 to met4 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# make metal-estimate and the trial layout rerouted the 57 nets that the gate
# list touches, spare tie-offs among them
[[goal]]
figure = "nets_rerouted"
max = 57

# power on the workload at ss_100C_1v60, with 3.5 mW added to each SRAM, as
# for Release 1.5
[[goal]]
figure = "power_mw"
max = 72.0

# A deliberate test bug in revision 3's copy: the skew timer ignores the
# EuroDOCSIS select, so every tick lasts 8,577 cycles. The patch names
# build/eco/rev3, which make eco-copy writes. The faults check plants it in
# its copy of the project, where the build link becomes a folder of its own,
# so patch reaches the file there.
[[fault]]
patch = "eco/faults/euro_tick_ignored.patch"
fails = "bench:run/test=timeouts"
