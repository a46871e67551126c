# ------------------------------------------------------------------
# backend.mk
# Clock tree, routing, fill, GDS, views and sign-off
# ------------------------------------------------------------------

include tools/backend.mk

BACKEND_BASE = $(FLOW_BASE) flow/backend.tcl $(SDC_FILES)
FINAL_DIR    = $(FLOW_DIR)/final
SIGNOFF_DIR  = build/signoff/full
CORNERS      = slow typ fast
MODES        = func shift bist

.PHONY: cts route fill gds views signoff

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

# The stage macro takes the router command as it stands at each call
FLOW_ROUTER := $(ROUTER)
ROUTER      := $(BACKEND_ROUTER)

$(eval $(call stage,4_cts,cts,$(FLOW_DIR)/3_3_detail.odb,$(BACKEND_BASE) flow/pins.tcl flow/cts.tcl))
$(eval $(call stage,5_1_grt,global_route,$(FLOW_DIR)/4_cts.odb,$(BACKEND_BASE) flow/scan.tcl flow/global_route.tcl))
$(eval $(call stage,5_2_route,detail_route,$(FLOW_DIR)/5_1_grt.odb,$(BACKEND_BASE) flow/detail_route.tcl))
$(eval $(call stage,5_3_eco,eco,$(FLOW_DIR)/5_2_route.odb,$(BACKEND_BASE) flow/eco.tcl))
$(eval $(call stage,6_1_fill,fill,$(FLOW_DIR)/5_3_eco.odb,$(BACKEND_BASE) flow/fill_rules.json flow/fill.tcl))

ROUTER      := $(FLOW_ROUTER)

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.png
fill: $(FLOW_DIR)/6_1_fill.odb

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

GDS_MERGE = klayout -zz -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd gds_file=$(FINAL_DIR)/$(DESIGN).gds \
    -rd top_name=$(DESIGN) -r flow/gds.py

gds: $(FINAL_DIR)/$(DESIGN).gds

$(FLOW_DIR)/6_final.sha256: $(FLOW_DIR)/6_1_fill.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/6_1_fill.def flow/gds.py

$(FINAL_DIR)/$(DESIGN).gds: $(FLOW_DIR)/6_final.sha256
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_DIR)/6_1_fill.odb $(FINAL_DIR)/$(DESIGN).odb
	cp $(FLOW_DIR)/6_1_fill.def $(FINAL_DIR)/$(DESIGN).def
	$(GDS_MERGE) > $(FLOW_DIR)/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Each corner's timing model comes from a session of its own, with only
# that corner's libraries loaded
VIEWS = $(FINAL_DIR)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).lib) \
        $(foreach mode,$(MODES),$(FINAL_DIR)/$(DESIGN)_$(mode).sdc)

views: $(VIEWS)

$(FINAL_DIR)/$(DESIGN).lef: $(FINAL_DIR)/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	VIEW=abstract $(BACKEND_ROUTER) flow/views.tcl > $(FLOW_DIR)/views_abstract.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/views_abstract.log; exit 1; }

$(FINAL_DIR)/$(DESIGN)_%.lib: $(FINAL_DIR)/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	VIEW=$* $(BACKEND_ROUTER) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }

$(FINAL_DIR)/$(DESIGN)_%.sdc: $(FINAL_DIR)/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	VIEW=$* $(BACKEND_ROUTER) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The whole sign-off, then the project's own checks and the ECO's sign-off,
# stopping at the first failure
signoff: views
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) -j 8
	$(MAKE) checks
	$(MAKE) eco-signoff
