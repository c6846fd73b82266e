include = ["signoff/tqr_slice.limits.toml", "signoff/tqr_slice_layout.toml"]
design = "designs/tqr_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/tqr_slice.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/tqr_slice.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }
