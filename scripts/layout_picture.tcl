# openroad -no_init -exit scripts/layout_picture.tcl, with LAYOUT_DEF, LAYOUT_LEFS and LAYOUT_PNG set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# supply straps hide the cells, so they are left out
save_image -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
