# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage from its DEF
# ------------------------------------------------------------------

set def   $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach shape {256x32 512x64 512x32 256x16 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${shape}_c2_bm_bist.lef
}
read_def $def

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 1.5 $image
