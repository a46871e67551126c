# ------------------------------------------------------------------
# registers.tcl
# gatesyn register record of an RTL design
# ------------------------------------------------------------------

# Arguments: top, record, then the RTL files
lassign $argv top record
set rtl   [lrange $argv 2 end]
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach shape {256x32 512x64 512x32 256x16 64x64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${shape}_c2_bm_bist_slow_1p08V_125C.lib
}

# Every register as written, so that each source bit keeps its line
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl
synthesize -effort low
write_register_record -declared $record
