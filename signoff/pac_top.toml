include = "signoff/pac_top.limits.toml"
design = "design.json"
