# ------------------------------------------------------------------
# tools.mk
# Commands of the synthesis, layout and picture tools
# ------------------------------------------------------------------

# Synthesis: script, top, netlist, stages folder, SDC, RTL files
SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# The same synthesis with every module kept, for the area by unit
AREA_SYNTHESIS = SYNTH_KEEP_HIERARCHY=1 gatesyn --run-record $(AREA_DIR)/run.json tools/synth.tcl

# Place and route; --no-guess stops at a constraint that matches nothing.
# STA-9760 names the inputs without an input delay: the flow's own check
# lets only the asynchronous resets through.
ROUTER    = laypnr --no-guess --allow STA-9760 -threads 4 -no_splash -exit

# Timing reports of a placed stage, which ends on its own checks alone
TIMING_REPORT = $(ROUTER) tools/report_hook.tcl

# Equivalence of a layout netlist with the RTL: netlist, work folder, RTL
EQUIVALENCE = tools/equivalence.sh

# Pictures come from OpenROAD's own viewer
PICTURE   = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit
