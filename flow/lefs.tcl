# Technology, cell and SRAM views
# The technology and cell LEFs are the flow platform's, which sign-off reads too; its via rules differ from the kit's copy.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_sizes {64x64 256x64 512x64 512x16}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size $sram_sizes {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
