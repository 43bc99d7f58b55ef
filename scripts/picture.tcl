# =============================================================================
# picture.tcl : small layout picture for the documents
# =============================================================================

read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Microns per pixel, so the picture stays small in the repository
save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
