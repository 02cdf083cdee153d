include = "signoff/align_lane.limits.toml"
design = "designs/align_lane.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
