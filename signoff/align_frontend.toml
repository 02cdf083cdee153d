include = "signoff/align_frontend.limits.toml"
design = "designs/align_frontend.json"

[[macro]]
name = "fakeram_256x128"
