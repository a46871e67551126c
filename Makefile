# ------------------------------------------------------------------
# Makefile
# Synthesis and layout of santee_rx
# ------------------------------------------------------------------

include tools/tools.mk

DESIGN    = santee_rx
CI_CORES  = 15
SYNTH_DIR = build/synth
AREA_DIR  = build/area
FLOW_DIR  = build/flow
STAMP     = scripts/stamp.sh

RTL_FILES ?= $(wildcard rtl/rx_pkg.sv) $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST    = $(SYNTH_DIR)/$(DESIGN).v
SDC_FILES  = $(wildcard constraints/*.sdc)
FLOW_BASE  = flow/settings.tcl flow/common.tcl

.PHONY: all ci ci-function ci-layout synth area floorplan pdn place equivalence equivalence-bad check-floorplan check-floorplan-bad check-outline-bad early picture timing clean FORCE
all: place

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTHESIS) $(DESIGN) $@ $(SYNTH_DIR)/stages constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Cells, registers and area by unit, from a synthesis that keeps every module
area: $(AREA_DIR)/units.txt

$(AREA_DIR)/units.txt: $(SYNTH_DIR)/inputs.sha256 scripts/area_by_unit.py
	@mkdir -p $(AREA_DIR)
	$(AREA_SYNTHESIS) $(DESIGN) $(AREA_DIR)/$(DESIGN).v $(AREA_DIR)/stages constraints/func.sdc $(RTL_FILES) \
	    > $(AREA_DIR)/synth.log 2>&1 || { tail -20 $(AREA_DIR)/synth.log; exit 1; }
	python3 scripts/area_by_unit.py $(AREA_DIR)/$(DESIGN).cells.rpt > $@
	@cat $@

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

# Each stage runs again only when the content of its inputs has changed
define stage
$(FLOW_DIR)/$(1).sha256: $(3) FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $$@ $(3) $(4)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	$(ROUTER) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),$(FLOW_BASE) flow/scan.tcl flow/pins.tcl flow/floorplan.tcl))
$(eval $(call stage,2_pdn,pdn,$(FLOW_DIR)/1_floorplan.odb,$(FLOW_BASE) flow/pdn.tcl))
$(eval $(call stage,3_1_global,global_place,$(FLOW_DIR)/2_pdn.odb,$(FLOW_BASE) $(SDC_FILES) flow/pins.tcl flow/global_place.tcl))
$(eval $(call stage,3_2_scan,scan_spares,$(FLOW_DIR)/3_1_global.odb,$(FLOW_BASE) $(SDC_FILES) flow/scan.tcl flow/spares.tcl flow/scan_spares.tcl))
$(eval $(call stage,3_3_detail,detail_place,$(FLOW_DIR)/3_2_scan.odb,$(FLOW_BASE) flow/scan.tcl flow/spares.tcl flow/detail_place.tcl))

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_3_detail.odb timing picture

# Constraint checks and slow-corner timing by mode
timing: $(FLOW_DIR)/reports/3_3_detail.func.summary $(FLOW_DIR)/reports/3_3_detail.bist.summary

$(FLOW_DIR)/reports/3_3_detail.%.summary: $(FLOW_DIR)/3_3_detail.odb $(SDC_FILES) flow/report_timing.tcl
	FLOW_STAGE=3_3_detail FLOW_MODE=$* $(TIMING_REPORT) > $(FLOW_DIR)/report_timing.$*.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/report_timing.$*.log; exit 1; }
	@cat $@

picture: $(FLOW_DIR)/3_3_detail.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/3_3_detail.odb
	CHECK_DEF=$(FLOW_DIR)/3_3_detail.def CHECK_STAGE=placed $(CHECK_FLOORPLAN)

# The check must refuse a copy of the placed design with one macro mirrored
check-floorplan-bad: $(FLOW_DIR)/3_3_detail.odb
	sed '/^ *- u_sb_p0_a[./]u_macro /s/ N + HALO/ FS + HALO/' $(FLOW_DIR)/3_3_detail.def > $(FLOW_DIR)/flipped_macro.def
	! CHECK_DEF=$(FLOW_DIR)/flipped_macro.def CHECK_STAGE=placed $(CHECK_FLOORPLAN)

# The check must refuse a copy whose die keeps its 2:1 ratio but grows by 1 x 0.5 um
check-outline-bad: $(FLOW_DIR)/3_3_detail.odb
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2767960 1383980 ) ;/' $(FLOW_DIR)/3_3_detail.def > $(FLOW_DIR)/grown_die.def
	! CHECK_DEF=$(FLOW_DIR)/grown_die.def CHECK_STAGE=placed $(CHECK_FLOORPLAN)

# Placed netlist against the RTL, with scan held off
equivalence: $(FLOW_DIR)/3_3_detail.v
	$(EQUIVALENCE) $< build/equivalence $(SYNTH_DIR)/stages $(RTL_FILES) > build/equivalence.log 2>&1 \
	    || { tail -20 build/equivalence.log; exit 1; }
	@tail -1 build/equivalence.log

# The check must find the fault in a copy whose first AND gate on a register
# of the configuration block is turned into an OR, and exit with 1 for it.
# The budget is raised because its trace (18 frames) took up to 193 s.
equivalence-bad: $(FLOW_DIR)/3_3_detail.v
	@mkdir -p build/equivalence_bad
	perl -0pe 's/\n sg13g2_and2_1 (_\w+_ \([^;]*\\u_config\.)/\n sg13g2_or2_1 $$1/' $< > build/equivalence_bad/and_as_or.v
	! cmp -s $< build/equivalence_bad/and_as_or.v
	EQUIVALENCE_BUDGET=900 $(EQUIVALENCE) build/equivalence_bad/and_as_or.v build/equivalence_bad/run $(SYNTH_DIR)/stages $(RTL_FILES) \
	    > build/equivalence_bad.log 2>&1; status=$$?; tail -1 build/equivalence_bad.log; test $$status -eq 1

$(FLOW_DIR)/3_3_detail.v: $(FLOW_DIR)/3_3_detail.odb flow/write_netlist.tcl
	FLOW_STAGE=3_3_detail $(ROUTER) flow/write_netlist.tcl > $(FLOW_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/write_netlist.log; exit 1; }

early: $(FLOW_DIR)/3_3_detail.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/3_3_detail.def

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The function checks run beside the rules, placement and equivalence,
# which keep four threads busy
CI_LAYOUT_CORES = 4

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	    -j $(shell expr $(CI_CORES) - $(CI_LAYOUT_CORES)) --out build/signoff/ci-function

ci-layout:
	$(MAKE) rules
	$(MAKE) place
	$(MAKE) equivalence
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/3_3_detail.def --out build/signoff/ci-early
	$(MAKE) check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(AREA_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.log \
	    $(FLOW_DIR)/*.sha256 $(FLOW_DIR)/*.png $(FLOW_DIR)/*.rpt $(FLOW_DIR)/reports build/equivalence build/equivalence.log

# ------------------------------------------------------------------
# Back end and own checks
# ------------------------------------------------------------------

include flow/backend.mk
include scripts/checks.mk
include eco/eco.mk
