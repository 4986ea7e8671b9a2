include = "signoff/pac_slice.limits.toml"
design = "designs/pac_slice.json"
