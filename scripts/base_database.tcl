# the base's routed layout as a database that sign-off's frozen check can
# read: the router's own database is of a newer schema
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(BASE_DEF)
write_db $::env(BASE_ODB)
