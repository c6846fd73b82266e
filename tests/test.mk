# TESTS
# The test command of the project: the model's checks, the unit benches, the bench with coverage
# and mutants, both levels through placement with their early sign-off and floorplan check,
# equivalence of the placed netlists and the four-state reset simulation.

.PHONY: test test-model test-units test-bench equiv xprop

test: test-model test-units test-bench ci equiv xprop

test-model:
	python3 model/test_model.py

test-units:
	tests/unit/run_fp_units.sh
	tests/unit/run_slice_unit.sh
	tests/unit/run_io_units.sh
	tests/unit/run_engine_smoke.sh

# Sign-off's function checks on the sources; a miss listed in tb/pending leaves the verdict open
test-bench:
	$(SIGNOFF_RUN) run signoff/tqr_engine.toml --only lock,design,bench,coverage,mutants,goals -j 4 --out build/signoff/test_engine
	$(SIGNOFF_RUN) run signoff/tqr_slice.toml --only lock,design,bench -j 4 --out build/signoff/test_slice

equiv: $(SLICE)/4_place.odb $(TOP)/4_place.odb
	$(EQUIV_RUN)

xprop:
	$(XPROP_RUN)

# OWN CHECKS OF THE ROUTED LEVELS
.PHONY: scan-flush flat-timing clock-report

scan-flush: $(SLICE)/8_final.v $(TOP)/8_final.v
	tests/scan/run_scan_flush.sh slice final
	tests/scan/run_scan_flush.sh top final

# One session a corner and mode; make -k runs the rest past a failing one
flat-timing: flat-timing-SS-func flat-timing-SS-shift flat-timing-FF-func flat-timing-FF-shift
flat-timing-%: corner = $(firstword $(subst -, ,$*))
flat-timing-%: mode = $(lastword $(subst -, ,$*))
flat-timing-%: $(SLICE)/8_final.spef $(TOP)/8_final.spef
	$(call run,tqr_engine,flat_$*,CORNER=$(corner) SIGNOFF_MODE=$(mode) $(FLAT_RUN) flow/flat_timing.tcl)
	@grep "^flat timing" $(TOP)/logs/flat_$*.log

clock-report: $(SLICE)/8_final.spef $(TOP)/8_final.spef
	$(call run,tqr_slice,clock_SS,CORNER=SS $(CLOCK_RUN) flow/clock_report.tcl)
	$(call run,tqr_slice,clock_FF,CORNER=FF $(CLOCK_RUN) flow/clock_report.tcl)
	$(call run,tqr_engine,clock_SS,CORNER=SS $(CLOCK_RUN) flow/clock_report.tcl)
	$(call run,tqr_engine,clock_FF,CORNER=FF $(CLOCK_RUN) flow/clock_report.tcl)
	@cat $(BUILD)/clock/*.rpt
