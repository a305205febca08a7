include = "signoff/dsirx_trio.limits.toml"
design = "designs/dsirx_trio.json"
