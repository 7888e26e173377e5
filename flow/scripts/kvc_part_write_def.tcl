# Stage layout as DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(PART_LEFS) {
  read_lef $lef
}
read_db $::env(PART_DB)
write_def $::env(PART_BUILD)/def/$::env(PART_STAGE).def
