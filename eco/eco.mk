# ------------------------------------------------------------------
# eco.mk
# ZC_INVERT metal-only ECO on the frozen layout
# ------------------------------------------------------------------

ECO_DIR     = build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_SYNTH   = $(ECO_DIR)/synth
ECO_PATCH   = eco/zc_invert.patch
ECO_SIGNOFF = build/signoff/eco
ECO_FINAL   = $(ECO_DIR)/final
ECO_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BENCH   = $(wildcard tb/*)

.PHONY: eco eco-signoff eco-compare-bad eco-views eco-lef-compare eco-lef-compare-bad update-eco-views

eco: $(ECO_SYNTH)/$(DESIGN).v $(ECO_DIR)/$(DESIGN).gds $(ECO_DIR)/base_layers.rpt

# ------------------------------------------------------------------
# Patched RTL, bench and interface document
# ------------------------------------------------------------------

# The change is applied to a copy, so the checkout keeps the frozen sources
$(ECO_SRC)/patched: $(ECO_PATCH) $(RTL_FILES) $(ECO_BENCH) doc/interface.rst
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb doc $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Reference netlist of the patched RTL for the equivalence checks
$(ECO_SYNTH)/$(DESIGN).v: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SRC)/patched $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH)
	$(SYNTHESIS) $(DESIGN) $@ $(ECO_SYNTH)/stages constraints/func.sdc $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

$(ECO_DIR)/start.odb: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(ECO_DIR)/reports
	cp $(FINAL_DIR)/$(DESIGN).odb $@

# Fill is drawn again on the signal metals only
$(ECO_DIR)/fill_rules.json: flow/fill_rules.json
	@mkdir -p $(ECO_DIR)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	    rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name.startswith("Metal")}; \
	    json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/start.odb $(ECO_DIR)/fill_rules.json eco/eco.tcl $(BACKEND_BASE)
	FLOW_RESULTS=$(ECO_DIR) $(BACKEND_ROUTER) eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/$(DESIGN).odb flow/gds.py
	klayout -zz -rd def_file=$(ECO_DIR)/$(DESIGN).def -rd gds_file=$@ -rd top_name=$(DESIGN) \
	    -r flow/gds.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# ------------------------------------------------------------------
# Base layers against the frozen GDS
# ------------------------------------------------------------------

# Frozen GDS, changed GDS
COMPARE_BASE = klayout -zz -rd top_name=$(DESIGN) -rd frozen=$(1) -rd changed=$(2) -r eco/compare_base.py

$(ECO_DIR)/base_layers.rpt: $(ECO_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).gds eco/compare_base.py
	$(call COMPARE_BASE,$(FINAL_DIR)/$(DESIGN).gds,$<) > $@.part 2>&1 \
	    || { cat $@.part; exit 1; }
	mv $@.part $@
	@tail -1 $@

# The comparison must refuse a layout whose first NAND2 moved by one site,
# merged from a copy of the ECO's DEF
eco-compare-bad: $(ECO_DIR)/$(DESIGN).gds
	perl -pe 'if (!$$done && /^ *- \S+ sg13g2_nand2_1 \+ PLACED \( (\d+) (\d+) \)/) { ($$x, $$y) = ($$1, $$2); $$moved = $$x + 480; s/\( $$x $$y \)/( $$moved $$y )/; $$done = 1 }' \
	    $(ECO_DIR)/$(DESIGN).def > $(ECO_DIR)/moved_cell.def
	! cmp -s $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/moved_cell.def
	klayout -zz -rd def_file=$(ECO_DIR)/moved_cell.def -rd gds_file=$(ECO_DIR)/moved_cell.gds -rd top_name=$(DESIGN) \
	    -r flow/gds.py > $(ECO_DIR)/moved_cell.log 2>&1 || { tail -20 $(ECO_DIR)/moved_cell.log; exit 1; }
	$(call COMPARE_BASE,$(FINAL_DIR)/$(DESIGN).gds,$(ECO_DIR)/moved_cell.gds) > $(ECO_DIR)/moved_cell.rpt 2>&1; status=$$?; tail -3 $(ECO_DIR)/moved_cell.rpt; test $$status -eq 1

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The views are made as for the frozen layout, from a folder of their own
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_DIR)/$(DESIGN).gds
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_DIR)/$(DESIGN).odb $(ECO_DIR)/$(DESIGN).def $(ECO_FINAL)/
	cp $< $@

$(eval $(call views,$(ECO_FINAL),eco-views,update-eco-views))

eco-views: $(addprefix $(ECO_FINAL)/,$(VIEW_FILES)) eco-lef-compare

update-eco-views: eco-views
	@mkdir -p views/$(DESIGN)_eco
	cp $(addprefix $(ECO_FINAL)/,$(COMMITTED_VIEWS)) views/$(DESIGN)_eco/

# The ECO rewires spare cells inside the block, so the chip must see the
# frozen abstract unchanged. The first line, which names the make target,
# is left out: frozen LEF, changed LEF, report.
LEF_COMPARE = diff -I '^\#' $(1) $(2) > $(3); status=$$?; \
    if [ $$status -eq 0 ]; then echo "abstract: $(2) equals $(1)"; \
    else head -20 $(3); echo "abstract: $(2) differs from $(1)"; exit 1; fi

eco-lef-compare: $(ECO_FINAL)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN).lef
	@$(call LEF_COMPARE,$(FINAL_DIR)/$(DESIGN).lef,$<,$(ECO_FINAL)/lef_compare.rpt)

# The comparison must refuse a copy of the ECO's abstract whose first pin
# rectangle loses 0.48 um at its left edge
eco-lef-compare-bad: $(ECO_FINAL)/$(DESIGN).lef
	perl -pe 'if (!$$done && /^( *RECT +)([0-9.]+)( .*)$$/) { $$_ = $$1 . sprintf("%.3f", $$2 + 0.48) . "$$3\n"; $$done = 1 }' \
	    $< > $(ECO_FINAL)/moved_pin.lef
	! cmp -s $< $(ECO_FINAL)/moved_pin.lef
	! ( $(call LEF_COMPARE,$(FINAL_DIR)/$(DESIGN).lef,$(ECO_FINAL)/moved_pin.lef,$(ECO_FINAL)/moved_pin.rpt) )

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

eco-signoff: eco eco-views
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF) -j 6
