# ------------------------------------------------------------------
# checks.mk
# Reset, scan, utilization and clock checks of santee_rx
# ------------------------------------------------------------------

include tools/checks.mk

CHECKS_DIR  = build/checks
FLOW_DIR   ?= build/flow
RTL_FILES  ?= $(wildcard rtl/rx_pkg.sv) $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_TOOL  = timeout 900 openroad -no_splash -no_init -exit

# Inputs, overridable on the command line
SCAN_NETLIST    ?= $(FLOW_DIR)/3_3_detail.v
LAST_DEF         = $(lastword $(sort $(wildcard $(FLOW_DIR)/[3-9]_*.def)))
UTILIZATION_DEF ?= $(LAST_DEF)
CLOCK_DEF       ?= $(LAST_DEF)
PLACED_DEF      ?= $(FLOW_DIR)/3_3_detail.def

.PHONY: checks reset-check reset-check-bad scan-shift scan-shift-bad scan-capture scan-capture-bad \
        utilization utilization-bad \
        clock-report clock-report-bad spare-reach spare-reach-bad check-models check-models-bad fourstate fourstate-bad \
        port-trace port-trace-bad side-by-side side-by-side-bad rules rules-bad rules-bad-yield rules-bad-peak \
        rules-bad-bist-read rules-bad-read-gate rules-bad-survivor-gate

checks: reset-check scan-shift scan-capture utilization clock-report spare-reach check-models rules

# ------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------

reset-check:
	SIMULATE='$(call RTL_SIMULATION,$(CHECKS_DIR)/reset/files.f,reset_check_tb)' \
	    scripts/reset_check.sh $(CHECKS_DIR)/reset $(RTL_FILES)

# The check must refuse a copy of the output stream whose m_axis_tvalid
# register has lost its reset
RESET_BAD_FILE = $(CHECKS_DIR)/reset_bad/rx_out_stream.sv

reset-check-bad:
	@mkdir -p $(CHECKS_DIR)/reset_bad
	sed '/if (!rst_n) begin/,/end else/{/^ *m_axis_tvalid *<= *1.b0;/d}' rtl/rx_out_stream.sv > $(RESET_BAD_FILE)
	! cmp -s rtl/rx_out_stream.sv $(RESET_BAD_FILE)
	SIMULATE='$(call RTL_SIMULATION,$(CHECKS_DIR)/reset_bad/files.f,reset_check_tb)' \
	    scripts/reset_check.sh $(CHECKS_DIR)/reset_bad $(patsubst rtl/rx_out_stream.sv,$(RESET_BAD_FILE),$(RTL_FILES)) \
	    > $(CHECKS_DIR)/reset_bad/verdict.txt; test $$? -eq 1
	@cat $(CHECKS_DIR)/reset_bad/verdict.txt
	grep -q "m_axis_tvalid is" $(CHECKS_DIR)/reset_bad/verdict.txt

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

scan-shift: $(SCAN_NETLIST)
	SIMULATE='$(call NETLIST_SIMULATION,$(CHECKS_DIR)/scan/files.f,scan_shift_tb)' \
	    scripts/scan_shift.sh $(CHECKS_DIR)/scan $(SCAN_NETLIST)

# The check must refuse a netlist copy whose first listed chain flop has
# its scan enable tied low, which cuts that chain for the shift while its
# wiring still traces whole
SCAN_BAD_NETLIST = $(CHECKS_DIR)/scan_bad/cut_chain.v

scan-shift-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	awk '!done && /^ sg13g2_sdf/ && !/^ sg13g2_sdf[a-z0-9_]* spare_/ { inside = 1 } \
	     inside && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)"); inside = 0; done = 1 } \
	     { print }' $(SCAN_NETLIST) > $(SCAN_BAD_NETLIST)
	! cmp -s $(SCAN_NETLIST) $(SCAN_BAD_NETLIST)
	SIMULATE='$(call NETLIST_SIMULATION,$(CHECKS_DIR)/scan_bad/files.f,scan_shift_tb)' \
	    scripts/scan_shift.sh $(CHECKS_DIR)/scan_bad $(SCAN_BAD_NETLIST) \
	    > $(CHECKS_DIR)/scan_bad/verdict.txt; test $$? -eq 1
	@cat $(CHECKS_DIR)/scan_bad/verdict.txt
	grep -Eq "chain [0-9]+ (never returns|returns the pattern after)" $(CHECKS_DIR)/scan_bad/verdict.txt

# ------------------------------------------------------------------
# Scan capture
# ------------------------------------------------------------------

# Every clock gate enable stuck at 0 and at 1, each fault in a run of its
# own, compared with the fault-free run over CAPTURE_PATTERNS patterns
CAPTURE_NETLIST  ?= $(FLOW_DIR)/final/santee_rx.v
CAPTURE_PATTERNS ?= 160
CAPTURE_GATES    ?= 74
CAPTURE_JOBS     ?= 8

# $(1) work folder, $(2) netlist
define run_capture
CAPTURE_PATTERNS=$(CAPTURE_PATTERNS) CAPTURE_GATES=$(CAPTURE_GATES) CAPTURE_JOBS=$(CAPTURE_JOBS) \
SIMULATE='$(call NETLIST_SIMULATION,$(abspath $(1))/files.f,scan_capture_tb)' \
	    scripts/scan_capture.sh $(1) $(2)
endef

scan-capture scan-capture-bad: SIMULATION_THREADS = 1

scan-capture: $(CAPTURE_NETLIST)
	$(call run_capture,$(CHECKS_DIR)/capture,$(CAPTURE_NETLIST))

# The check must refuse the final netlist of release 1.4, whose clock gates
# take test_mode as a test enable, so that they are open in every capture
RELEASE_1_4_DIR     = build/release_1_4
RELEASE_1_4_NETLIST = $(RELEASE_1_4_DIR)/build/flow/final/santee_rx.v

$(RELEASE_1_4_NETLIST):
	@mkdir -p $(RELEASE_1_4_DIR)
	git archive 9982a71 | tar -x -C $(RELEASE_1_4_DIR)
	$(MAKE) -C $(RELEASE_1_4_DIR) views

scan-capture-bad: $(RELEASE_1_4_NETLIST)
	@mkdir -p $(CHECKS_DIR)/capture_bad
	$(call run_capture,$(CHECKS_DIR)/capture_bad,$(RELEASE_1_4_NETLIST)) \
	    > $(CHECKS_DIR)/capture_bad/verdict.txt; test $$? -eq 1
	@cat $(CHECKS_DIR)/capture_bad/verdict.txt
	grep -q "^scan capture: 0 of 148 faults detected" $(CHECKS_DIR)/capture_bad/verdict.txt

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# Runs one of the OpenROAD scripts and passes only on its own pass line:
# $(1) script, $(2) environment, $(3) log, $(4) pass line
define run_check
	@mkdir -p $(dir $(3))
	$(2) $(CHECK_TOOL) $(1) > $(3) 2>&1; status=$$?; \
	    grep -E "^[a-z ]+: " $(3); \
	    test $$status -eq 0 && grep -qx "$(4)" $(3) || { grep -q ": FAIL: " $(3) || tail -3 $(3); exit 1; }
endef

utilization:
	$(call run_check,scripts/utilization.tcl,UTILIZATION_DEF=$(UTILIZATION_DEF),$(CHECKS_DIR)/utilization.log,utilization: pass)

# The check must refuse a copy of the layout whose core lost its top fifth
# of rows
UTILIZATION_BAD_DEF = $(CHECKS_DIR)/utilization_bad/shrunk_core.def

utilization-bad:
	@mkdir -p $(CHECKS_DIR)/utilization_bad
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } \
	     !($$1 == "ROW" && $$5 > 0.8 * top)' $(UTILIZATION_DEF) $(UTILIZATION_DEF) > $(UTILIZATION_BAD_DEF)
	! $(MAKE) -f scripts/checks.mk utilization UTILIZATION_DEF=$(UTILIZATION_BAD_DEF) CHECKS_DIR=$(CHECKS_DIR)/utilization_bad
	grep -q "FAIL: .* is above" $(CHECKS_DIR)/utilization_bad/utilization.log

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

clock-report:
	$(call run_check,scripts/clock_tree_report.tcl,CLOCK_DEF=$(CLOCK_DEF),$(CHECKS_DIR)/clock_report.log,clock report: pass)

# The check must refuse the placed design, which has no tree yet
clock-report-bad:
	! $(MAKE) -f scripts/checks.mk clock-report CLOCK_DEF=$(PLACED_DEF) CHECKS_DIR=$(CHECKS_DIR)/clock_report_bad
	grep -q "FAIL: no clock tree" $(CHECKS_DIR)/clock_report_bad/clock_report.log

# ------------------------------------------------------------------
# Spare reach
# ------------------------------------------------------------------

SPARE_DEF ?= $(LAST_DEF)

spare-reach:
	SPARE_DEF=$(SPARE_DEF) $(CHECK_TOOL) scripts/spare_reach.tcl

# The check must refuse a copy whose even-numbered spare clusters are all
# moved to the die's corner
SPARE_BAD_DEF = $(CHECKS_DIR)/spare_bad/moved_spares.def

spare-reach-bad:
	@mkdir -p $(CHECKS_DIR)/spare_bad
	sed -E 's/^( *- spare_[0-9]*[02468]_[^ ]+ [^ ]+ \+ PLACED \( )[0-9]+ [0-9]+/\10 0/' $(SPARE_DEF) > $(SPARE_BAD_DEF)
	! cmp -s $(SPARE_DEF) $(SPARE_BAD_DEF)
	SPARE_DEF=$(SPARE_BAD_DEF) $(CHECK_TOOL) scripts/spare_reach.tcl > $(CHECKS_DIR)/spare_bad/verdict.txt; test $$? -eq 1
	@tail -1 $(CHECKS_DIR)/spare_bad/verdict.txt
	grep -q "spare_reach: FAIL" $(CHECKS_DIR)/spare_bad/verdict.txt

# ------------------------------------------------------------------
# Four-state bench
# ------------------------------------------------------------------

# Every +test= run of design.json on the RTL and on the final netlist,
# two runs side by side at two threads each
FOURSTATE_DIR     = build/fourstate
FOURSTATE_NETLIST ?= $(FLOW_DIR)/final/santee_rx.v
FOURSTATE_JOBS    ?= 2
BENCH_TOP          = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# $(1) work folder, $(2) bench override
define run_fourstate
FOURSTATE_JOBS=$(FOURSTATE_JOBS) \
SIMULATE_RTL='$(call RTL_SIMULATION,$(abspath $(1))/snap/rtl.f,$(BENCH_TOP))' \
SIMULATE_NETLIST='$(call NETLIST_SIMULATION,$(abspath $(1))/snap/netlist.f,$(BENCH_TOP))' \
	    scripts/fourstate.sh $(1) $(FOURSTATE_NETLIST) $(2)
endef

fourstate fourstate-bad: SIMULATION_THREADS = 2

fourstate:
	$(call run_fourstate,$(FOURSTATE_DIR))

# The check must refuse a bench copy that expects another IDCODE, on the
# RTL and on the netlist alike
FOURSTATE_BAD_BENCH = $(FOURSTATE_DIR)/bad/santee_rx_tb.sv

fourstate-bad:
	@mkdir -p $(FOURSTATE_DIR)/bad
	sed "s/IDCODE *= 32'h0A5E_E14B;/IDCODE          = 32'h0A5E_E14C;/" tb/santee_rx_tb.sv > $(FOURSTATE_BAD_BENCH)
	! cmp -s tb/santee_rx_tb.sv $(FOURSTATE_BAD_BENCH)
	FOURSTATE_TESTS=tap $(call run_fourstate,$(FOURSTATE_DIR)/bad,$(FOURSTATE_BAD_BENCH)) \
	    > $(FOURSTATE_DIR)/bad/verdict.txt; test $$? -eq 1
	@cat $(FOURSTATE_DIR)/bad/verdict.txt
	grep -Eq "^tap +rtl +FAIL" $(FOURSTATE_DIR)/bad/summary.txt
	grep -Eq "^tap +netlist +FAIL" $(FOURSTATE_DIR)/bad/summary.txt
	grep -q "IDCODE after trst_n reads 0a5ee14b" $(FOURSTATE_DIR)/bad/logs/tap.rtl.log
	grep -q "IDCODE after trst_n reads 0a5ee14b" $(FOURSTATE_DIR)/bad/logs/tap.netlist.log

# ------------------------------------------------------------------
# Outputs against the last release
# ------------------------------------------------------------------

# Every +test= run of design.json on the RTL of PORT_TRACE_REFERENCE and on
# the work tree's RTL, with the same bench; the outputs must agree cycle for
# cycle in every run
PORT_TRACE_DIR       = build/port_trace
PORT_TRACE_REFERENCE ?= v1.5

# $(1) work folder, $(2) change to the work tree's copy
define run_port_trace
SIMULATE_RTL='$(call RTL_SIMULATION,sources.f,$(BENCH_TOP))' \
	    scripts/port_trace.sh $(1) $(PORT_TRACE_REFERENCE) $(2)
endef

port-trace port-trace-bad: SIMULATION_THREADS = 2

port-trace:
	$(call run_port_trace,$(PORT_TRACE_DIR))

# The check must find a copy whose scan outputs are tied to 1 in place of
# 0, which no bench run checks in functional mode. It compares with the
# checkout's own commit, on which every run of the bench passes.
port-trace-bad: PORT_TRACE_REFERENCE = HEAD
port-trace-bad:
	$(call run_port_trace,$(PORT_TRACE_DIR)/bad,"rtl/santee_rx.sv:s/assign scan_out = 8'd0;/assign scan_out = 8'hff;/") \
	    > $(PORT_TRACE_DIR)/bad.txt; test $$? -eq 1
	@cat $(PORT_TRACE_DIR)/bad.txt
	grep -Eq "^config +PASS +PASS +outputs differ" $(PORT_TRACE_DIR)/bad/summary.txt

# ------------------------------------------------------------------
# Registers against the last release
# ------------------------------------------------------------------

# Every +test= run of design.json on the work tree's RTL with the RTL of
# SIDE_BY_SIDE_REFERENCE beside it on the same inputs; every register of
# both designs must agree on every clk and tck cycle
SIDE_BY_SIDE_DIR       = build/side_by_side
SIDE_BY_SIDE_REFERENCE ?= v1.5

# $(1) work folder, $(2) change to the work tree's copy
define run_side_by_side
SIMULATE_RTL='$(call RTL_SIMULATION,sources.f,$(BENCH_TOP))' LIST_REGISTERS='$(REGISTER_LIST)' \
	    scripts/side_by_side.sh $(1) $(SIDE_BY_SIDE_REFERENCE) $(2)
endef

side-by-side side-by-side-bad: SIMULATION_THREADS = 2

side-by-side:
	$(call run_side_by_side,$(SIDE_BY_SIDE_DIR))

# The check must find a copy whose deinterleaver loads its incoming value
# registers, which have no reset, on every cycle its gate is open, reset
# cycles included. Nothing reads them then, so the outputs and the bench's
# own checks stay as they were. The config run is the shortest.
SIDE_BY_SIDE_FAULT = rtl/rx_deinterleaver.sv:s/if (soft_valid) begin/if (1'b1) begin/

side-by-side-bad: SIDE_BY_SIDE_REFERENCE = HEAD
side-by-side-bad:
	@mkdir -p $(SIDE_BY_SIDE_DIR)
	SIDE_BY_SIDE_TESTS=config \
	    $(call run_side_by_side,$(SIDE_BY_SIDE_DIR)/bad,"$(SIDE_BY_SIDE_FAULT)") \
	    > $(SIDE_BY_SIDE_DIR)/bad.txt; test $$? -eq 1
	@cat $(SIDE_BY_SIDE_DIR)/bad.txt
	grep -Eq "^config +PASS( +[0-9]+){3} +[1-9][0-9]* +0 .* clk cycle [0-9]+ u_deinterleaver\.in_(position|value)$$" \
	    $(SIDE_BY_SIDE_DIR)/bad/summary.txt

# ------------------------------------------------------------------
# Specification rules
# ------------------------------------------------------------------

# Every +test= run of design.json on the RTL with the checkers of
# scripts/rules/ bound in, four runs side by side: the FFT schedule, the
# impulse profile update and the SRAM wrappers' enables and read gates
RULES_DIR = build/checks/rules

# $(1) work folder, $(2) changes to the copy of the RTL
define run_rules
SIMULATE_BUILD='$(call COMPILED_SIMULATION,files.f,$(BENCH_TOP),build)' \
	    scripts/rules.sh $(1) $(2)
endef

rules:
	$(call run_rules,$(RULES_DIR))

# Each planted fault must fail its own rule in the resets and tap runs,
# which take every assertion through at least one event. The faults in
# shared modules are limited to one instance by a parameter set on that
# instance.
RULES_BAD_TESTS = resets tap

# $(1) name, $(2) changes, $(3) rule, $(4) failure line, $(5) failing run
define rules_bad
	@mkdir -p $(RULES_DIR)
	RULES_TESTS="$(RULES_BAD_TESTS)" $(call run_rules,$(RULES_DIR)/bad_$(1),$(2)) \
	    > $(RULES_DIR)/bad_$(1).txt; test $$? -eq 1
	@cat $(RULES_DIR)/bad_$(1).txt
	grep -Eq "^$(5) +PASS .* rule $(3) failed;" $(RULES_DIR)/bad_$(1)/summary.txt
	grep -Eq "^  RULE $(3) FAIL: $(4)" $(RULES_DIR)/bad_$(1)/summary.txt
endef

rules-bad: rules-bad-yield rules-bad-peak rules-bad-bist-read rules-bad-read-gate rules-bad-survivor-gate

# The FFT parks an urgent transform for the next urgent job and lets a
# sync-search transform run on
RULES_YIELD_FAULT = "rtl/rx_fft.sv:s/running && !current_urgent && /running \&\& current_urgent \&\& /"

rules-bad-yield:
	$(call rules_bad,yield,$(RULES_YIELD_FAULT),1,urgent job .* (suspended|not accepted),resets)

# Phase 0's front end clears its slot peak on every output step
RULES_PEAK_FAULT = "rtl/rx_front_end.sv:s/if (profile_update) begin/if (profile_update || (PHASE == 0)) begin/"

rules-bad-peak:
	$(call rules_bad,peak,$(RULES_PEAK_FAULT),2,.*g_phase\[0\].*P\[[0-9]+\] is,resets)

# u_di_p1 raises its macro's BIST read enable on every cycle
RULES_BIST_READ_FAULT = \
	"rtl/rx_sram_512x32.sv:s/^module rx_sram_512x32 (/module rx_sram_512x32 \#(parameter bit STUCK_BIST_READ = 1'b0) (/" \
	"rtl/rx_sram_512x32.sv:s/assign bist_read  = bist_enable & ~bist_we;/assign bist_read  = STUCK_BIST_READ ? 1'b1 : (bist_enable \& ~bist_we);/" \
	"rtl/santee_rx.sv:s/rx_sram_512x32 u_di_p1 (/rx_sram_512x32 \#(.STUCK_BIST_READ(1'b1)) u_di_p1 (/"

rules-bad-bist-read:
	$(call rules_bad,bist_read,$(RULES_BIST_READ_FAULT),3,.*u_di_p1.*: access: write and read enables both high,tap)

# u_nm_p2's read register gate is held open
RULES_READ_GATE_FAULT = \
	"rtl/rx_sram_512x64.sv:s/^module rx_sram_512x64 (/module rx_sram_512x64 \#(parameter bit STUCK_READ_GATE = 1'b0) (/" \
	"rtl/rx_sram_512x64.sv:s/(read_pending | ~rst_n),/(STUCK_READ_GATE ? 1'b1 : (read_pending | ~rst_n)),/" \
	"rtl/santee_rx.sv:s/rx_sram_512x64 u_nm_p2 (/rx_sram_512x64 \#(.STUCK_READ_GATE(1'b1)) u_nm_p2 (/"

rules-bad-read-gate:
	$(call rules_bad,read_gate,$(RULES_READ_GATE_FAULT),3,.*u_nm_p2.*: gate: read register gate open without a read,resets)

# The survivor RAM's read register gate is held open (one instance)
RULES_SURVIVOR_GATE_FAULT = "rtl/rx_sram_64x64.sv:s/(read_pending | ~rst_n),/(1'b1 | ~rst_n),/"

rules-bad-survivor-gate:
	$(call rules_bad,survivor_gate,$(RULES_SURVIVOR_GATE_FAULT),3,.*u_sv.*: gate: read register gate open without a read,resets)

# ------------------------------------------------------------------
# Layout tables of the integration notes
# ------------------------------------------------------------------

.PHONY: integration-tables integration-tables-bad

INTEGRATION_DIR  = build/integration
INTEGRATION_DEF ?= $(FLOW_DIR)/final/santee_rx.def

integration-tables:
	python3 scripts/integration_tables.py $(INTEGRATION_DEF) doc/integration_tables.rst

# The generator must refuse a copy of the final DEF whose PINS entry of
# clk is cut, and write no tables for it
INTEGRATION_BAD_DEF = $(INTEGRATION_DIR)/cut_pin.def

integration-tables-bad:
	@mkdir -p $(INTEGRATION_DIR)
	awk '/^PINS /{ pins = 1 } /^END PINS/{ pins = 0 } pins && /^ *- clk /{ cut = 1 } \
	     cut { if ($$0 ~ /; *$$/) cut = 0; next } { print }' $(INTEGRATION_DEF) > $(INTEGRATION_BAD_DEF)
	! cmp -s $(INTEGRATION_DEF) $(INTEGRATION_BAD_DEF)
	rm -f $(INTEGRATION_DIR)/cut_pin.rst
	python3 scripts/integration_tables.py $(INTEGRATION_BAD_DEF) $(INTEGRATION_DIR)/cut_pin.rst \
	    > $(INTEGRATION_DIR)/cut_pin.log 2>&1; test $$? -eq 1
	@cat $(INTEGRATION_DIR)/cut_pin.log
	grep -q "FAIL: port clk has no pin shape" $(INTEGRATION_DIR)/cut_pin.log
	test ! -e $(INTEGRATION_DIR)/cut_pin.rst

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# Folder of the netlist and parasitics, folder of the Liberty models
MODEL_VIEWS   ?= $(FLOW_DIR)/final
MODEL_LIBS    ?= $(MODEL_VIEWS)
MODEL_CHECK   ?= $(CHECKS_DIR)/models
MODEL_CORNERS ?= slow typ fast
CHECK_STA      = CHECK_DIR=$(MODEL_CHECK) CHECK_VIEWS=$(MODEL_VIEWS) CHECK_MODELS=$(MODEL_LIBS) \
                 CHECK_SDC=constraints/func.sdc timeout 900 sta -no_init -no_splash -exit scripts/check_models.tcl

# Each corner's model and flat sessions run side by side
check-models:
	@mkdir -p $(MODEL_CHECK)
	@for corner in $(MODEL_CORNERS); do \
	    CHECK_SIDE=model CHECK_CORNER=$$corner $(CHECK_STA) > $(MODEL_CHECK)/$$corner.model.log 2>&1 & model=$$!; \
	    CHECK_SIDE=flat CHECK_CORNER=$$corner $(CHECK_STA) > $(MODEL_CHECK)/$$corner.flat.log 2>&1; flat=$$?; \
	    wait $$model && test $$flat -eq 0 || { tail -3 $(MODEL_CHECK)/$$corner.*.log; \
	        echo "check_models: FAIL: the $$corner sessions did not finish"; exit 1; }; \
	done
	CHECK_SIDE=compare CHECK_CORNER="$(MODEL_CORNERS)" $(CHECK_STA) > $(MODEL_CHECK)/compare.txt 2>&1; \
	    status=$$?; cat $(MODEL_CHECK)/compare.txt; exit $$status

# The check must refuse a copy of the slow model whose rising setup table
# at afe0_valid promises 0.3 ns more than the layout gives
MODEL_BAD = $(CHECKS_DIR)/models_bad

check-models-bad:
	@mkdir -p $(MODEL_BAD)/libs
	perl -p -e '$$state = 1 if /pin\("afe0_valid"\)/; $$state = 2 if $$state == 1 && /timing_type : setup_rising/;' \
	    -e '$$state = 3 if $$state == 2 && /values\(/;' \
	    -e 'if ($$state == 3) { s/(-?[0-9]+\.[0-9]+)/sprintf("%.5f", $$1 - 0.3)/ge; $$state = 4 if /\);/ }' \
	    $(MODEL_VIEWS)/$(DESIGN)_slow.lib > $(MODEL_BAD)/libs/$(DESIGN)_slow.lib
	! cmp -s $(MODEL_VIEWS)/$(DESIGN)_slow.lib $(MODEL_BAD)/libs/$(DESIGN)_slow.lib
	! $(MAKE) -f scripts/checks.mk check-models MODEL_CORNERS=slow MODEL_LIBS=$(MODEL_BAD)/libs \
	    MODEL_VIEWS=$(MODEL_VIEWS) MODEL_CHECK=$(MODEL_BAD) CHECKS_DIR=$(CHECKS_DIR)
	grep -q "FAIL: afe0_valid" $(MODEL_BAD)/compare.txt

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

.PHONY: worst-paths

# Ten worst setup endpoints in func, bist and shift at the slow corner and
# ten worst hold endpoints in func and shift at the fast corner, each in a
# session of its own, with scan_en's paths apart in the shift mode
WORST_PATHS = $(CHECKS_DIR)/worst_paths.rpt
PATHS_TOOL  = openroad -no_splash -no_init -exit scripts/worst_paths.tcl

worst-paths:
	@mkdir -p $(CHECKS_DIR)
	PATHS_CORNER=slow PATHS_MODE=func PATHS_CHECK=setup PATHS_SPEF=$(FLOW_DIR)/final/$(DESIGN)_max.spef \
	    $(PATHS_TOOL) > $(CHECKS_DIR)/paths_func_setup.log 2>&1
	PATHS_CORNER=slow PATHS_MODE=bist PATHS_CHECK=setup PATHS_SPEF=$(FLOW_DIR)/final/$(DESIGN)_max.spef \
	    $(PATHS_TOOL) > $(CHECKS_DIR)/paths_bist_setup.log 2>&1
	PATHS_CORNER=fast PATHS_MODE=func PATHS_CHECK=hold PATHS_SPEF=$(FLOW_DIR)/final/$(DESIGN)_min.spef \
	    $(PATHS_TOOL) > $(CHECKS_DIR)/paths_func_hold.log 2>&1
	PATHS_CORNER=slow PATHS_MODE=shift PATHS_CHECK=setup PATHS_SPEF=$(FLOW_DIR)/final/$(DESIGN)_max.spef \
	    $(PATHS_TOOL) > $(CHECKS_DIR)/paths_shift_setup.log 2>&1
	PATHS_CORNER=fast PATHS_MODE=shift PATHS_CHECK=hold PATHS_SPEF=$(FLOW_DIR)/final/$(DESIGN)_min.spef \
	    $(PATHS_TOOL) > $(CHECKS_DIR)/paths_shift_hold.log 2>&1
	grep -h -A 40 "^worst " $(CHECKS_DIR)/paths_func_setup.log $(CHECKS_DIR)/paths_bist_setup.log \
	    $(CHECKS_DIR)/paths_func_hold.log $(CHECKS_DIR)/paths_shift_setup.log $(CHECKS_DIR)/paths_shift_hold.log \
	    > $(WORST_PATHS)
	grep -c "from scan_en to" $(WORST_PATHS) | grep -qx 6
	@cat $(WORST_PATHS)

# ------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------

.PHONY: idle-power idle-power-bad idle-power-workload power-classes-bad

# Sign-off run folder whose final netlist, layout and parasitics are
# measured; the idle activity comes from a gate-level run of
# scripts/idle/idle_tb.sv on its netlist
IDLE_RUN      ?= $(SIGNOFF_DIR)
IDLE_DIR       = build/power/idle
WORKLOAD_DIR   = build/power/workload

idle-power:
	SIMULATE='$(call ACTIVITY_SIMULATION,$(abspath $(IDLE_DIR))/files.f,idle_tb,$(abspath $(IDLE_DIR))/build)' \
	    scripts/idle_power.sh $(IDLE_RUN) $(IDLE_DIR)

# The same power step with the run's own workload activity, whose total
# can be held against the run's instance table
idle-power-workload:
	scripts/idle_power.sh $(IDLE_RUN) $(WORKLOAD_DIR) $(IDLE_RUN)/activity/activity.tcl
	python3 scripts/power_classes.py $(IDLE_RUN)/power/instances.tsv > $(WORKLOAD_DIR)/run_classes.txt
	@echo "own table:     $$(grep -m1 '^total' $(WORKLOAD_DIR)/classes.txt)"
	@echo "run's table:   $$(grep -m1 '^total' $(WORKLOAD_DIR)/run_classes.txt)"

# The power step must refuse a workload activity from which every pin
# of one clock gate is missing
IDLE_BAD_DIR = build/power/idle_bad

idle-power-bad:
	@mkdir -p $(IDLE_BAD_DIR)
	grep -v 'activity(u_fft_gate\.u_cell\.' $(IDLE_RUN)/activity/activity.tcl > $(IDLE_BAD_DIR)/activity.tcl
	! cmp -s $(IDLE_RUN)/activity/activity.tcl $(IDLE_BAD_DIR)/activity.tcl
	scripts/idle_power.sh $(IDLE_RUN) $(IDLE_BAD_DIR) $(IDLE_BAD_DIR)/activity.tcl \
	    > $(IDLE_BAD_DIR)/verdict.txt; test $$? -eq 1
	@tail -3 $(IDLE_BAD_DIR)/verdict.txt
	grep -q "FAIL: 4 connected pins have no activity" $(IDLE_BAD_DIR)/power.log

# The class table must refuse a copy of the run's instance table in which
# one register's total no longer matches its parts
CLASSES_BAD_DIR = build/power/classes_bad

power-classes-bad:
	@mkdir -p $(CLASSES_BAD_DIR)
	awk -F '\t' 'BEGIN { OFS = FS } !done && $$2 ~ /dfrbp/ { $$6 = 2 * $$6; done = 1 } { print }' \
	    $(IDLE_RUN)/power/instances.tsv > $(CLASSES_BAD_DIR)/instances.tsv
	! cmp -s $(IDLE_RUN)/power/instances.tsv $(CLASSES_BAD_DIR)/instances.tsv
	python3 scripts/power_classes.py $(CLASSES_BAD_DIR)/instances.tsv > $(CLASSES_BAD_DIR)/verdict.txt 2>&1; \
	    test $$? -eq 1
	@cat $(CLASSES_BAD_DIR)/verdict.txt
	grep -q "FAIL: .* has a total of" $(CLASSES_BAD_DIR)/verdict.txt

# ------------------------------------------------------------------
# Logic around the macros that scan capture misses
# ------------------------------------------------------------------

.PHONY: macro-shadow macro-shadow-bad

SHADOW_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN).v
SHADOW_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SHADOW_LIBS     = $(SHADOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach shape,256x32 512x64 512x32 256x16 64x64, \
                      $(SHADOW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(shape)_c2_bm_bist_slow_1p08V_125C.lib)
SHADOW_REPORT   = $(CHECKS_DIR)/macro_shadow.txt

macro-shadow:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(SHADOW_REPORT)
	python3 scripts/macro_shadow.py $(SHADOW_NETLIST) $(SHADOW_LIBS) > $(SHADOW_REPORT).part
	mv $(SHADOW_REPORT).part $(SHADOW_REPORT)
	@sed -n '/^Totals$$/,$$p' $(SHADOW_REPORT)

# The count must refuse a netlist copy in which the first NAND2 has an
# unknown cell type
SHADOW_BAD_DIR = $(CHECKS_DIR)/macro_shadow_bad

macro-shadow-bad:
	@mkdir -p $(SHADOW_BAD_DIR)
	awk '!done && /^ sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nand2_3"); done = 1 } { print }' \
	    $(SHADOW_NETLIST) > $(SHADOW_BAD_DIR)/unknown_cell.v
	! cmp -s $(SHADOW_NETLIST) $(SHADOW_BAD_DIR)/unknown_cell.v
	python3 scripts/macro_shadow.py $(SHADOW_BAD_DIR)/unknown_cell.v $(SHADOW_LIBS) \
	    > $(SHADOW_BAD_DIR)/verdict.txt 2>&1; test $$? -eq 1
	@cat $(SHADOW_BAD_DIR)/verdict.txt
	grep -q "FAIL: .* has an unknown cell type sg13g2_nand2_3" $(SHADOW_BAD_DIR)/verdict.txt
