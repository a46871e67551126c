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

.PHONY: checks reset-check reset-check-bad scan-shift scan-shift-bad utilization utilization-bad \
        clock-report clock-report-bad spare-reach spare-reach-bad

checks: reset-check scan-shift utilization clock-report spare-reach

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
