# Routed layout picture

read_lef $::env(LEF_DIR)/sg13g2_tech.lef
read_lef $::env(LEF_DIR)/sg13g2_stdcell.lef
read_lef $::env(LEF_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $::env(LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Draw the placement density in 40 um bins with the SRAMs, keep-outs and
# pins, and leave out the cells, fill and wires, to keep the picture small.
# The pins of each lane stand beside its strip.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
save_image -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal3 true} \
  -display_option {Layers/Metal4 true} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_FILE)
