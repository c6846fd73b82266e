include = ["signoff/tqr_slice_1000.limits.toml", "signoff/tqr_slice_layout.toml"]
design = "designs/tqr_slice_1000.json"

[[mode]]
name = "func"
sdc = ["constraints/tqr_slice.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tqr_slice.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }
