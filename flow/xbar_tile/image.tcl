# Tile picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(TILE_DEF)
# The viewer marks each port with a triangle outside the outline; no shape of
# the layout lies there, so the markers are left out.
save_image -width 600 -display_option {{Shape Types/Pins} false} $::env(TILE_IMAGE)
