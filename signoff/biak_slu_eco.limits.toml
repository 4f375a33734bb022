include = "signoff/biak_slu.limits.toml"
