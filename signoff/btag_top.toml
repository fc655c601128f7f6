include = ["signoff/btag_top.limits.toml", "signoff/btag_top_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/btag_top/1_synth.v"
odb = "build/btag_top/6_final.odb"
gds = "build/btag_top/6_final.gds"
