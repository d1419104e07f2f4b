include = "signoff/hte_channel.limits.toml"
design = "designs/hte_channel.json"
