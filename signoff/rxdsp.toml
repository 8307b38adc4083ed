include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp_common.toml"]

# POWER
[power]
workload = "test=workload"
