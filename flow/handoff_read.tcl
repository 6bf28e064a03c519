set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# TECHNOLOGY AND CELLS
# The router's own database format is not read here, so the level comes from its DEF once these and the
# partitions' abstracts are in.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach abstract $::env(ABSTRACT_LEFS) {
  read_lef $abstract
}
