# TESTS
# The test command of the project: the model's checks, the unit benches, the bench with coverage
# and mutants, the lock, design and bench checks of every configuration, the bench's long run, both
# levels through placement with their early sign-off and floorplan check, equivalence of the placed
# netlists, the four-state reset simulation and the proofs of the mutant survivors.

.PHONY: test test-model test-units test-bench test-long equiv xprop

test: test-model test-units test-bench test-long ci equiv xprop formal

test-model:
	python3 model/test_model.py

test-units:
	tests/unit/run_fp_units.sh
	tests/unit/run_slice_unit.sh
	tests/unit/run_io_units.sh
	tests/unit/run_landing_units.sh
	tests/unit/run_engine_smoke.sh

# Sign-off's function checks on the sources; a miss listed in tb/pending leaves the verdict open.
# The goals are judged in the whole runs only, since the die-area goal needs a layout. Here the
# bench itself fails on any loop or kernel latency other than the specification's.
test-bench:
	$(SIGNOFF_RUN) run signoff/tqr_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/test_engine
	$(SIGNOFF_RUN) run signoff/tqr_slice.toml --only lock,design,bench -j 4 --out build/signoff/test_slice
	$(SIGNOFF_RUN) run signoff/tqr_engine_1000.toml --only lock,design,bench -j 4 --out build/signoff/test_engine_1000
	$(SIGNOFF_RUN) run signoff/tqr_slice_1000.toml --only lock,design,bench -j 4 --out build/signoff/test_slice_1000

# Testbench runs beyond the sign-off bench: tall is too long for its time budget, onetile stands
# outside its twelve runs, while reset_power repeats its stimulus on the netlists, the late
# sweep moves test=late's held tiles over every offset from 2 cycles before the completion, and
# the chain bench lands a panel tile shortly before a TSMQR completes, with trace on and off
test-long:
	tests/bench/run_bench.sh tall
	tests/bench/run_bench.sh onetile
	tests/bench/late_sweep.sh
	tests/bench/run_chain.sh

equiv: $(SLICE)/4_place.odb $(TOP)/4_place.odb
	$(EQUIV_RUN)

xprop:
	$(XPROP_RUN)

# OWN CHECKS OF THE ROUTED LEVELS
# make signoff runs them after the command, on the same layouts.

# The seam to the next engine, set in MX below the top: the kit's DRC deck on a band along the
# south edge of the pair and of the engine alone, and the nets that meet there. $(1) folder of the levels
ASAP7_DIR ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
top_lefs = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeram7_256x256.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef $(1)/tqr_slice/abstract/tqr_slice.lef
SEAM_JOBS ?= 12
seam_command = python3 flow/seam.py $(1)/tqr_engine/8_final.gds tqr_engine --def $(1)/tqr_engine/8_final.def \
    --lefs "$(call top_lefs,$(1))" --lyt $(ASAP7_DIR)/KLayout/asap7.lyt --deck $(ASAP7_DIR)/drc/asap7.lydrc --jobs $(SEAM_JOBS)
SEAM = $(call seam_command,$(BUILD))

# Each grade's flat timing and clock report read that grade's sign-off runs, at its period. The
# runs extract the same layouts.
grade_runs    = $(if $(filter 900,$(1)),SIGNOFF_SLICE_RUN=slice_full SIGNOFF_TOP_RUN=top_full,SIGNOFF_SLICE_RUN=slice_1000 SIGNOFF_TOP_RUN=top_1000)
grade_env     = GRADE=$(1) CLOCK_PERIOD_PS=$(call grade_period,$(1)) $(call grade_runs,$(1))

# Flat timing, one session a grade, corner and mode; make -k runs the rest past a failing one
flat_runs = $(foreach grade,$(GRADES),$(foreach corner,SS FF,$(foreach mode,func shift,flat-timing-$(grade)-$(corner)-$(mode))))
clock_runs = $(foreach grade,$(GRADES),clock-report-$(grade))

.PHONY: own-checks scan-flush flat-timing $(flat_runs) clock-report $(clock_runs) xprop-final check-final seam

own-checks: scan-flush flat-timing clock-report xprop-final check-final seam

xprop-final: $(addprefix $(BUILD)/,tqr_slice/8_final.v tqr_engine/8_final.v)
	XPROP_DIR=$(BUILD)/xprop $(XPROP_RUN) final

# The routed levels held to the floorplan, utilization, SLVT and scan targets, and their layouts
# to the shapes that each edge allows
check-final: $(addprefix $(BUILD)/,$(foreach file,8_final.odb 8_final.gds,tqr_slice/$(file) tqr_engine/$(file)))
	$(call run,tqr_slice,check_final,STAGE=8_final $(CHECK_RUN) flow/check_floorplan.tcl)
	$(call run,tqr_engine,check_final,STAGE=8_final $(CHECK_RUN) flow/check_floorplan.tcl)
	$(call run,tqr_slice,check_edges,python3 flow/edges.py check $(SLICE)/8_final.gds tqr_slice)
	$(call run,tqr_engine,check_edges,python3 flow/edges.py check $(TOP)/8_final.gds tqr_engine)
	@grep -h "^check" $(SLICE)/logs/check_final.log $(TOP)/logs/check_final.log \
	    $(SLICE)/logs/check_edges.log $(TOP)/logs/check_edges.log

seam: $(addprefix $(BUILD)/,tqr_engine/8_final.gds tqr_engine/8_final.def)
	$(call run,tqr_engine,seam,$(SEAM) --out $(BUILD)/seam)
	@grep -h -E "^(seam|nets)" $(TOP)/logs/seam.log

scan-flush: $(addprefix $(BUILD)/,tqr_slice/8_final.v tqr_engine/8_final.v)
	SCAN_DIR=$(BUILD)/scan tests/scan/run_scan_flush.sh slice final
	SCAN_DIR=$(BUILD)/scan tests/scan/run_scan_flush.sh top final

flat-timing: $(flat_runs)
$(flat_runs): grade = $(word 1,$(subst -, ,$*))
$(flat_runs): corner = $(word 2,$(subst -, ,$*))
$(flat_runs): mode = $(word 3,$(subst -, ,$*))
$(flat_runs): flat-timing-%: $(addprefix $(BUILD)/,tqr_slice/8_final.spef tqr_engine/8_final.spef)
	$(call run,tqr_engine,flat_$*,CORNER=$(corner) SIGNOFF_MODE=$(mode) $(call grade_env,$(grade)) FLAT_DIR=$(BUILD)/flat $(FLAT_RUN) flow/flat_timing.tcl)
	@grep "^flat timing" $(TOP)/logs/flat_$*.log

clock-report: $(clock_runs)
$(clock_runs): clock-report-%: $(addprefix $(BUILD)/,tqr_slice/8_final.spef tqr_engine/8_final.spef)
	$(call run,tqr_slice,clock_$*_SS,CORNER=SS $(call grade_env,$*) CLOCK_DIR=$(BUILD)/clock $(CLOCK_RUN) flow/clock_report.tcl)
	$(call run,tqr_slice,clock_$*_FF,CORNER=FF $(call grade_env,$*) CLOCK_DIR=$(BUILD)/clock $(CLOCK_RUN) flow/clock_report.tcl)
	$(call run,tqr_engine,clock_$*_SS,CORNER=SS $(call grade_env,$*) CLOCK_DIR=$(BUILD)/clock $(CLOCK_RUN) flow/clock_report.tcl)
	$(call run,tqr_engine,clock_$*_FF,CORNER=FF $(call grade_env,$*) CLOCK_DIR=$(BUILD)/clock $(CLOCK_RUN) flow/clock_report.tcl)
	@cat $(BUILD)/clock/*_$*_*.rpt

# OWN CHECKS ON BAD INPUTS
# Each own check of the routed levels runs once on a bad input made from the real results, and
# must fail there with its own message.
BAD := $(BUILD)/bad_inputs
EXPECT_FAILURE := tests/bad_inputs/expect_failure.sh
.PHONY: bad-inputs bad-bench bad-bench-busy bad-scan bad-flat bad-clock bad-floorplan bad-edges bad-seam

bad-inputs: bad-bench bad-bench-busy bad-scan bad-flat bad-clock bad-floorplan bad-edges bad-seam bad-handoff

# Kernel lists whose first panel kernel has one zero-sigma column more or less than the model
# found, on the port timing of test=onetile and on the trace records of test=tall, an RTL copy
# that dispatches while the trace queue is full, one whose reflector bank loses address bit 7,
# one whose scoreboard orders the updates of a tile by tile state alone, one that ranks kernels by a
# stale top-tile count, one that leaves an arriving tile's kernel to the scan, one that dispatches
# past an arriving kernel's offer (under the offset sweep of test=late), one whose arrival check
# starts once the tile's last word is written (under test=late and the chain bench), one that
# holds the dispatch only in the offer's cycle (under the scoreboard's landing test), an input port
# that reports a landing at any tlast (under its landing test), one that
# dispatches into a full output buffer, FMAs that miscount the
# addend's trailing zeros, and a scale multiplier whose zero test reads exponent 1
bad-bench:
	rm -rf $(BAD)/bench && mkdir -p $(BAD)/bench/cases
	cp -r tests/cases/onetile tests/cases/tall $(BAD)/bench/cases/
	python3 tests/bad_inputs/shift_zero_sigma.py tests/cases/onetile/kernels.hex $(BAD)/bench/cases/onetile/kernels.hex
	python3 tests/bad_inputs/shift_zero_sigma.py tests/cases/tall/kernels.hex $(BAD)/bench/cases/tall/kernels.hex
	$(EXPECT_FAILURE) "bench, port timing" "onetile port time .* specified" $(BAD)/bench/onetile.log \
	    env BENCH_DIR=$(BAD)/bench/out tests/bench/run_bench.sh onetile +cases=$(BAD)/bench/cases/
	$(EXPECT_FAILURE) "bench, trace latency" "(GEQRT|TSQRT)[(].* latency [0-9]+ .* specified" $(BAD)/bench/tall.log \
	    env BENCH_DIR=$(BAD)/bench/out tests/bench/run_bench.sh tall +cases=$(BAD)/bench/cases/
	python3 tests/bad_inputs/free_trace_queue.py rtl $(BAD)/bench/rtl
	$(EXPECT_FAILURE) "bench, trace queue" "while the trace queue was full" $(BAD)/bench/queue.log \
	    env RTL_DIR=$(BAD)/bench/rtl BENCH_DIR=$(BAD)/bench/out_queue tests/bench/run_bench.sh tall
	python3 tests/bad_inputs/stick_tau_address.py rtl $(BAD)/bench/rtl_tau
	$(EXPECT_FAILURE) "bench, reflector bank address bit 7" "tau packet [(]0,0[)], beat [0-9]+ differs" $(BAD)/bench/tau.log \
	    env RTL_DIR=$(BAD)/bench/rtl_tau BENCH_DIR=$(BAD)/bench/out_tau tests/bench/run_bench.sh upper
	python3 tests/bad_inputs/order_by_tile_state.py rtl $(BAD)/bench/rtl_order
	$(EXPECT_FAILURE) "bench, kernel order on one tile" "TSMQR[(]2,0,1[)] dispatched at [0-9]+ before it was ready" $(BAD)/bench/order.log \
	    env RTL_DIR=$(BAD)/bench/rtl_order BENCH_DIR=$(BAD)/bench/out_order tests/bench/run_bench.sh reverse
	python3 tests/bad_inputs/stale_top_count.py rtl $(BAD)/bench/rtl_top_count
	$(EXPECT_FAILURE) "bench, dispatch priority" "UNMQR[(]0,1[)] dispatched at [0-9]+ ahead of TSQRT[(]2,0[)]" $(BAD)/bench/priority.log \
	    env RTL_DIR=$(BAD)/bench/rtl_top_count BENCH_DIR=$(BAD)/bench/out_priority tests/bench/run_bench.sh dense
	python3 tests/bad_inputs/skip_arrival_check.py rtl $(BAD)/bench/rtl_arrival
	$(EXPECT_FAILURE) "bench, dispatch from idle" "GEQRT[(]0[)] dispatched at [0-9]+, [0-9]+ cycles after the last beat" $(BAD)/bench/arrival_idle.log \
	    env RTL_DIR=$(BAD)/bench/rtl_arrival BENCH_DIR=$(BAD)/bench/out_arrival tests/bench/run_bench.sh dense
	$(EXPECT_FAILURE) "bench, late panel tile" "UNMQR[(]0,1[)] dispatched at [0-9]+ ahead of TSQRT[(]1,0[)]" $(BAD)/bench/arrival_late.log \
	    env RTL_DIR=$(BAD)/bench/rtl_arrival BENCH_DIR=$(BAD)/bench/out_arrival tests/bench/run_bench.sh late
	python3 tests/bad_inputs/dispatch_past_offer.py rtl $(BAD)/bench/rtl_past_offer
	$(EXPECT_FAILURE) "bench, offer in a dispatch cycle" "UNMQR[(]0,1[)] dispatched at [0-9]+ ahead of TSQRT[(][12],0[)]" $(BAD)/bench/past_offer.log \
	    env RTL_DIR=$(BAD)/bench/rtl_past_offer BENCH_DIR=$(BAD)/bench/out_past_offer tests/bench/late_sweep.sh
	python3 tests/bad_inputs/land_at_write.py rtl $(BAD)/bench/rtl_land
	$(EXPECT_FAILURE) "bench, panel tile whose last word waits" "UNMQR[(]0,1[)] dispatched at [0-9]+ ahead of TSQRT[(]2,0[)]" $(BAD)/bench/land_late.log \
	    env RTL_DIR=$(BAD)/bench/rtl_land BENCH_DIR=$(BAD)/bench/out_land tests/bench/run_bench.sh late
	$(EXPECT_FAILURE) "chain bench, panel tile whose last word waits" "TSMQR[(]1,0,3[)] dispatched at [0-9]+ ahead of TSQRT[(]2,0[)]" $(BAD)/bench/land_chain.log \
	    env RTL_DIR=$(BAD)/bench/rtl_land BENCH_DIR=$(BAD)/bench/out_land_chain tests/bench/run_chain.sh
	python3 tests/bad_inputs/land_on_any_tlast.py rtl $(BAD)/bench/rtl_any_tlast
	$(EXPECT_FAILURE) "input port landing test, report at any tlast" "report of tile [0-9]+, expected -1" $(BAD)/bench/any_tlast.log \
	    env RTL_DIR=$(BAD)/bench/rtl_any_tlast BUILD_DIR=$(BAD)/bench/out_any_tlast tests/unit/run_landing_units.sh
	python3 tests/bad_inputs/drop_late_hold.py rtl $(BAD)/bench/rtl_late_hold
	$(EXPECT_FAILURE) "scoreboard landing test, no hold while the offer is late" "UNMQR[(]0,1[)] dispatched at [0-9]+ ahead of TSQRT[(]1,0[)]" $(BAD)/bench/late_hold.log \
	    env RTL_DIR=$(BAD)/bench/rtl_late_hold BUILD_DIR=$(BAD)/bench/out_late_hold tests/unit/run_landing_units.sh
	python3 tests/bad_inputs/ignore_trace_room.py rtl $(BAD)/bench/rtl_room
	$(EXPECT_FAILURE) "bench, full trace queue in test=upper" "TSQRT[(]5,0[)] dispatched at [0-9]+ while the trace queue was full" $(BAD)/bench/room.log \
	    env RTL_DIR=$(BAD)/bench/rtl_room BENCH_DIR=$(BAD)/bench/out_room tests/bench/run_bench.sh upper
	python3 tests/bad_inputs/miscount_addend_zeros.py rtl $(BAD)/bench/rtl_zeros_mask mask
	$(EXPECT_FAILURE) "bench, addend zeros in slice 1" "matrix 16, result tile [(]0,0[)], beat 5 differs" $(BAD)/bench/zeros_mask.log \
	    env RTL_DIR=$(BAD)/bench/rtl_zeros_mask BENCH_DIR=$(BAD)/bench/out_zeros_mask tests/bench/run_bench.sh edge
	python3 tests/bad_inputs/miscount_addend_zeros.py rtl $(BAD)/bench/rtl_zeros_swap swap
	$(EXPECT_FAILURE) "bench, addend zeros in slice 0" "matrix 16, result tile [(]0,0[)], beat 1 differs" $(BAD)/bench/zeros_swap.log \
	    env RTL_DIR=$(BAD)/bench/rtl_zeros_swap BENCH_DIR=$(BAD)/bench/out_zeros_swap tests/bench/run_bench.sh edge
	python3 tests/bad_inputs/miscount_addend_zeros.py rtl $(BAD)/bench/rtl_high high
	$(EXPECT_FAILURE) "bench, trailing zeros of slice 2" "matrix 17, result tile [(][01],0[)], beat [0-9]+ differs" $(BAD)/bench/high.log \
	    env RTL_DIR=$(BAD)/bench/rtl_high BENCH_DIR=$(BAD)/bench/out_high tests/bench/run_bench.sh edge
	python3 tests/bad_inputs/miscount_addend_zeros.py rtl $(BAD)/bench/rtl_low low
	$(EXPECT_FAILURE) "bench, trailing zeros of slice 4" "matrix 17, result tile [(][01],0[)], beat [0-9]+ differs" $(BAD)/bench/low.log \
	    env RTL_DIR=$(BAD)/bench/rtl_low BENCH_DIR=$(BAD)/bench/out_low tests/bench/run_bench.sh edge
	python3 tests/bad_inputs/zero_scale_exponent.py rtl $(BAD)/bench/rtl_scale
	$(EXPECT_FAILURE) "bench, zero test of the scale multiplier" "matrix 17, result tile [(]0,0[)], beat [0-9]+ differs" $(BAD)/bench/scale.log \
	    env RTL_DIR=$(BAD)/bench/rtl_scale BENCH_DIR=$(BAD)/bench/out_scale tests/bench/run_bench.sh edge

# An input port that holds a configuration on the port while a matrix loads, as release 1.1 did,
# under the bench's errors run and the input port's unit bench
bad-bench-busy:
	rm -rf $(BAD)/bench_busy && mkdir -p $(BAD)/bench_busy/root
	cp -r rtl $(BAD)/bench_busy/rtl
	patch -d $(BAD)/bench_busy -p1 --quiet --no-backup-if-mismatch < tests/bad_inputs/hold_configuration.patch
	$(EXPECT_FAILURE) "bench, configuration while loading" \
	    "configuration [0-9a-f]+ offered at cycle [0-9]+ while matrix [0-9]+ is loading: no s_axis_tready within [0-9]+ cycles" \
	    $(BAD)/bench_busy/busy.log \
	    env RTL_DIR=$(BAD)/bench_busy/rtl BENCH_DIR=$(BAD)/bench_busy/out tests/bench/run_bench.sh errors +busy
	ln -s $(abspath $(BAD)/bench_busy/rtl) $(BAD)/bench_busy/root/rtl
	for folder in tb model tests tools; do ln -s $(CURDIR)/$$folder $(BAD)/bench_busy/root/$$folder; done
	$(EXPECT_FAILURE) "unit bench of the input port, configuration while loading" "stream stalled with [0-9]+ beats left" \
	    $(BAD)/bench_busy/units.log env SEEDS=1 $(BAD)/bench_busy/root/tests/unit/run_io_units.sh

# A partition netlist whose first scan flop has its clock pin tied low
bad-scan: $(SLICE)/8_final.v
	rm -rf $(BAD)/scan && mkdir -p $(BAD)/scan/tqr_slice/reports
	python3 tests/bad_inputs/unclock_flop.py $(SLICE)/8_final.v $(BAD)/scan/tqr_slice/8_final.v
	cp $(SLICE)/reports/scan_chains.txt $(BAD)/scan/tqr_slice/reports/
	$(EXPECT_FAILURE) "scan flush" "MISMATCH|failed" $(BAD)/scan/check.log \
	    env BUILD=$(BAD)/scan SCAN_DIR=$(BAD)/scan/out tests/scan/run_scan_flush.sh slice final

# The partition's parasitics with every capacitance ten times too large
bad-flat: $(SLICE)/8_final.spef $(TOP)/8_final.spef
	rm -rf $(BAD)/flat && mkdir -p $(BAD)/flat/tqr_slice $(BAD)/flat/tqr_engine
	ln -s $(abspath $(TOP)/8_final.v $(TOP)/8_final.spef) $(BAD)/flat/tqr_engine/
	ln -s $(abspath $(SLICE)/8_final.v) $(BAD)/flat/tqr_slice/
	python3 tests/bad_inputs/scale_spef.py $(SLICE)/8_final.spef $(BAD)/flat/tqr_slice/8_final.spef 10
	$(EXPECT_FAILURE) "flat timing" "FAIL" $(BAD)/flat/check.log \
	    env DESIGN=tqr_engine CORNER=SS SIGNOFF_MODE=func BUILD=$(BAD)/flat SIGNOFF_RUNS=$(BAD)/none \
	    $(FLAT_RUN) flow/flat_timing.tcl

# The partition's parasitics with the capacitance of every odd-numbered leaf clock net 30 times
# too large, which skews the registers behind them
bad-clock: $(SLICE)/8_final.spef
	rm -rf $(BAD)/clock && mkdir -p $(BAD)/clock/tqr_slice
	ln -s $(abspath $(SLICE)/8_final.v $(SLICE)/8_final.def) $(BAD)/clock/tqr_slice/
	python3 tests/bad_inputs/scale_spef.py $(SLICE)/8_final.spef $(BAD)/clock/tqr_slice/8_final.spef 30 \
	    '^clknet_leaf_[0-9]*[13579]_clk$$'
	$(EXPECT_FAILURE) "clock report" "FAIL, port registers" $(BAD)/clock/check.log \
	    env DESIGN=tqr_slice CORNER=SS BUILD=$(BAD)/clock SIGNOFF_RUNS=$(BAD)/none CLOCK_DIR=$(BAD)/clock/out \
	    $(CLOCK_RUN) flow/clock_report.tcl

# The placed partition with every other cell in its SLVT flavour and 4,000 large buffers stacked on a row
bad-floorplan: $(SLICE)/4_place.odb
	rm -rf $(BAD)/floorplan && mkdir -p $(BAD)/floorplan
	DESIGN=tqr_slice BAD_DB=$(BAD)/floorplan/bad.odb $(CHECK_RUN) tests/bad_inputs/break_floorplan.tcl \
	    > $(BAD)/floorplan/break.log 2>&1 || (tail -20 $(BAD)/floorplan/break.log; exit 1)
	$(EXPECT_FAILURE) "floorplan check, SLVT share" "check FAIL +slvt_share" $(BAD)/floorplan/check.log \
	    env DESIGN=tqr_slice STAGE=4_place CHECK_DB=$(BAD)/floorplan/bad.odb $(CHECK_RUN) flow/check_floorplan.tcl
	@grep -qE "check FAIL +utilization" $(BAD)/floorplan/check.log \
	    || (echo "bad input, floorplan check: utilization did not fail"; exit 1)
	@echo "bad input, floorplan check, utilization: $$(grep -m1 -E 'check FAIL +utilization' $(BAD)/floorplan/check.log)"
	@grep -qE "check FAIL +outline" $(BAD)/floorplan/check.log \
	    || (echo "bad input, floorplan check: outline did not fail"; exit 1)
	@echo "bad input, floorplan check, outline: $$(grep -m1 -E 'check FAIL +outline' $(BAD)/floorplan/check.log)"

# The top's layout with an M5 box 0.5 um beyond its north edge, one on M7 0.1 um beyond its south
# edge, and the partition's with an M2 box 0.05 um beyond its west edge
bad-edges: $(SLICE)/8_final.gds $(TOP)/8_final.gds
	rm -rf $(BAD)/edges && mkdir -p $(BAD)/edges
	python3 tests/bad_inputs/break_edges.py $(TOP)/8_final.gds $(BAD)/edges/north.gds tqr_engine 50/0 300 160 301 161.012
	$(EXPECT_FAILURE) "edge check, north edge" "check FAIL +edge_north .*M5" $(BAD)/edges/north.log \
	    python3 flow/edges.py check $(BAD)/edges/north.gds tqr_engine
	python3 tests/bad_inputs/break_edges.py $(TOP)/8_final.gds $(BAD)/edges/south.gds tqr_engine 70/0 300 -0.1 300.1 1
	$(EXPECT_FAILURE) "edge check, south edge" "check FAIL +edge_south .*M7" $(BAD)/edges/south.log \
	    python3 flow/edges.py check $(BAD)/edges/south.gds tqr_engine
	python3 tests/bad_inputs/break_edges.py $(SLICE)/8_final.gds $(BAD)/edges/west.gds tqr_slice 20/0 -0.05 10 1 10.018
	$(EXPECT_FAILURE) "edge check, partition's west edge" "check FAIL +edge_west .*M2" $(BAD)/edges/west.log \
	    python3 flow/edges.py check $(BAD)/edges/west.gds tqr_slice

# The neighbour set in R0 below the engine, and in MX shifted by 2.6 um, the distance from a VDD
# strap on M9 to the next VSS strap
bad-seam: $(TOP)/8_final.gds $(TOP)/8_final.def
	rm -rf $(BAD)/seam && mkdir -p $(BAD)/seam
	$(EXPECT_FAILURE) "seam, neighbour in R0" "seam FAIL.* [1-9][0-9]* net faults" $(BAD)/seam/r0.log \
	    $(SEAM) --out $(BAD)/seam/r0 --neighbour R0
	$(EXPECT_FAILURE) "seam, neighbour shifted" "short M9 VDD to the neighbour's VSS" $(BAD)/seam/shift.log \
	    $(SEAM) --out $(BAD)/seam/shift --shift 2.6

# FORMAL
# Proofs on the units that mutants 105 and 100 of sign-off's mutant check change no output, and
# that mutant 98 changes the partition's partial port only during a reset and the five cycles
# after it. The miters m98_partition and m90_partition are not proofs and are run by hand.
FORMAL_PROOFS := m105 m100_sequencer m100_slice m98_window
.PHONY: formal bad-formal

formal: $(addprefix formal-,$(FORMAL_PROOFS))

formal-%:
	tests/formal/run_proof.sh $*

# Each miter on a copy that the bench tells from the design, with an environment that lets the
# copy see an operation the design does not, or with a window one cycle too short, must end in
# a counterexample.
bad-formal:
	$(EXPECT_FAILURE) "formal, delay line bit" "counterexample" $(BAD)/formal/m105_bad.log \
	    tests/formal/run_proof.sh m105_bad
	$(EXPECT_FAILURE) "formal, panel ALPHA column" "counterexample" $(BAD)/formal/m100_sequencer_bad.log \
	    tests/formal/run_proof.sh m100_sequencer_bad
	$(EXPECT_FAILURE) "formal, valid on a DOT" "counterexample" $(BAD)/formal/m100_slice_bad.log \
	    tests/formal/run_proof.sh m100_slice_bad
	$(EXPECT_FAILURE) "formal, partial window of 4" "counterexample" $(BAD)/formal/m98_window_bad.log \
	    tests/formal/run_proof.sh m98_window_bad
