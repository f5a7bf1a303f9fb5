# Picture of a level's layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
if {$::env(LEVEL) eq "esker_vpu"} {
    read_lef $::env(LANE_LEF)
}
read_def $::env(RESULTS)/$::env(STAGE).def
save_image -width 1000 $::env(RESULTS)/$::env(STAGE).png
