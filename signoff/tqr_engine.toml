include = ["signoff/tqr_engine.limits.toml", "signoff/tqr_engine_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/tqr_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/tqr_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[macro]]
name = "tqr_slice"
lef = "build/flow/tqr_slice/abstract/tqr_slice.lef"
gds = "build/flow/tqr_slice/8_final.gds"
report = "build/signoff/slice_full/report.json"
lib = { slow = "build/flow/tqr_slice/abstract/tqr_slice_SS.lib", typical = "build/flow/tqr_slice/abstract/tqr_slice_TT.lib", fast = "build/flow/tqr_slice/abstract/tqr_slice_FF.lib" }
