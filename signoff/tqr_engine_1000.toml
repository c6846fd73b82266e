include = ["signoff/tqr_engine_1000.limits.toml", "signoff/tqr_engine_layout.toml"]
design = "designs/tqr_engine_1000.json"

[[mode]]
name = "func"
sdc = ["constraints/tqr_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tqr_engine.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[macro]]
name = "tqr_slice"
lef = "build/flow/tqr_slice/abstract/tqr_slice.lef"
gds = "build/flow/tqr_slice/8_final.gds"
report = "build/signoff/slice_1000/report.json"
lib = { slow = "build/flow/tqr_slice/abstract/tqr_slice_SS.lib", typical = "build/flow/tqr_slice/abstract/tqr_slice_TT.lib", fast = "build/flow/tqr_slice/abstract/tqr_slice_FF.lib" }
