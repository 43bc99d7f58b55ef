# =============================================================================
# picture.tcl : layout picture of one slice database
# =============================================================================

read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
save_image -resolution 1.0 $env(PICTURE_PNG)
