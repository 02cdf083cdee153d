include = "signoff/align_cluster.limits.toml"
design = "designs/align_cluster.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
