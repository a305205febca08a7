include = "signoff/dsirx_top.limits.toml"
design = "designs/dsirx_top.json"
