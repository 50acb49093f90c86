# Layout of a metal-only change, from its DEF

source flow/settings/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $::env(TILE_LEF)]] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(STAGE_OUTPUT).odb
