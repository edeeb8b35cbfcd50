# ============================================================================
# picture.tcl : layout picture of one stage's database
# ============================================================================

read_db $::env(FLOW_PICTURE_DB)

# Supply nets hidden, so the cells show. At 0.25 um a pixel every row is drawn.
save_image -resolution 0.25 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
