# Placement picture

read_lef $::env(LEF_DIR)/sg13g2_tech.lef
read_lef $::env(LEF_DIR)/sg13g2_stdcell.lef
read_lef $::env(LEF_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $::env(LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Draw placement density in 40 um bins, with the SRAMs and keep-outs, instead
# of each cell, to keep the picture small
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
save_image -width 900 \
  -display_option {Layers/* false} \
  -display_option {Instances/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_FILE)
