include = ["signoff/crochet_rsq.limits.toml", "signoff/crochet_rsq_common.toml"]
name = "crochet_rsq-rev1"
design = "eco/design.json"
patience = 3

# Release 1.1: revision 1 as an ECO on Release 1.0's routed layout
[files]
synth = "build/eco/crochet_rsq/synth.v"
def = "build/eco/crochet_rsq/final.def"
gds = "build/eco/crochet_rsq/final.gds"

[frozen]
start = "build/crochet_rsq/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
reason = "revision 1 changes only the logic of context word 3's counters and the identification, on Release 1.0's routed layout"
