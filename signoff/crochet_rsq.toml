include = ["signoff/crochet_rsq.limits.toml", "signoff/crochet_rsq_common.toml"]
design = "design.json"
patience = 3

# Release 1.0
[files]
synth = "build/crochet_rsq/synth.v"
def = "build/crochet_rsq/final.def"
gds = "build/crochet_rsq/final.gds"
