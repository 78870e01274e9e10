# Leakage of a final layout at one corner, without activity: LIB_FILES, LEF_FILES, LAYOUT_DEF

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
report_power
