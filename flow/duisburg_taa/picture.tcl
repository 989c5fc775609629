# Cells, partitions and pins without wires or the supply grid. Cells smaller than a pixel
# are not drawn, so the picture is taken at 0.15 um a pixel and scaled down afterwards.
read_db $::env(PICTURE_DB)
save_image -resolution 0.15 \
  -display_option {{*} false} \
  -display_option {{Instances/*} true} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Layers/*} true} \
  -display_option {{Nets/*} false} \
  -display_option {{Shape Types/Routing/*} false} \
  $::env(PICTURE_FILE)
