include = ["signoff/crochet_rsq.limits.toml", "signoff/crochet_rsq_common.toml"]
design = "design.json"
patience = 3

# The DOCSIS part at 85.77 MHz, on the layout that the flow builds at the
# EuroDOCSIS grade's 111.232 MHz
[files]
synth = "build/crochet_rsq/synth.v"
def = "build/crochet_rsq/final.def"
gds = "build/crochet_rsq/final.gds"

# frames accepted stopping at 255 like the other counts of context word 3
[[fault]]
patch = "signoff/faults/accepted_saturates.patch"
fails = "bench:run/test=counter_limits"

# the skew timer ignoring hold under pressure
[[fault]]
patch = "signoff/faults/hold_ignored.patch"
fails = "bench:run/test=timeouts"

# the skew timer ignoring the EuroDOCSIS select
[[fault]]
patch = "signoff/faults/euro_tick_ignored.patch"
fails = "bench:run/test=timeouts"

# the window's occupancy bitmaps kept through a core reset
[[fault]]
patch = "signoff/faults/held_slots_kept.patch"
fails = "bench:run/test=registers"

# a write of context word 0 waiting behind an insert that its own rewrite holds back
[[fault]]
patch = "signoff/faults/rewrite_waits_for_slot.patch"
fails = "bench:run/test=rewrite_wait"

# held frames keeping their release-queue entries
[[fault]]
patch = "signoff/faults/held_frames_take_entries.patch"
fails = "bench:run/test=held_admission"

# the lane writer's pointer passing a lane that only a held link write refused
[[fault]]
patch = "signoff/faults/writer_passes_refused_lane.patch"
fails = "bench:run/test=flush_line_rate"

# the skew timer continuing the old flow's guard age after a write of word 0
[[fault]]
patch = "signoff/faults/guard_age_kept.patch"
fails = "bench:run/test=rewrite_wait"

# egress's release queue back to 32 entries, so that a drain waits for egress
[[fault]]
patch = "signoff/faults/release_queue_short.patch"
fails = "bench:run/test=held_admission"

# modes
[[mode]]
name = "func"
sdc = ["constraints/crochet_rsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crochet_rsq_shift.sdc"]

# outline and pins of Release 1.1, written from its routed DEF by
# scripts/write_pin_def.py
[frozen]
start = "signoff/release_1_1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for the integrator: the same ports, pins, pin order and outline as Release 1.1"

# power on the workload at 11.659 ns and ss_100C_1v60, with 3.5 mW added to
# each SRAM; Release 1.2 drew 93.44 mW on the same workload, corner and
# convention
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 72.0
