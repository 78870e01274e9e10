# Synthesis with gatesyn for both kits; KIT selects the libraries (run by tools/flow.mk)

set kit $::env(KIT)
set platform_dir $::env(PLATFORM_DIR)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Libraries at the slow corner
switch $kit {
  asap7 {
    # Flops and clock gates come from the RVT sequential library alone, logic from RVT and LVT.
    set lib_dir $platform_dir/lib/NLDM
    set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
    foreach vt {RVT LVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
      }
    }
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef \
      $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
      $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]

    # The platform's own bars, and every flop without a plain scan twin: only DFFHQN maps to SDFH.
    set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
    set tie_high {TIEHIx1_ASAP7_75t_R H}
    set tie_low {TIELOx1_ASAP7_75t_R L}
  }
  ihp {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
    set dont_use {sg13g2_IOPad* sg13g2_lgcp* sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_dlhq* sg13g2_dllr* sg13g2_dllrq* sg13g2_dlhr* sg13g2_dlhrq* sg13g2_dfrbpq_2 sg13g2_sighold}
    set tie_high {sg13g2_tiehi L_HI}
    set tie_low {sg13g2_tielo L_LO}
  }
  default {
    error "KIT must be asap7 or ihp, not '$kit'"
  }
}

read_liberty $libraries
read_lef $lefs
flow_source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low

# Registers as written
# signoff's register check pairs every register of the RTL with one of the netlist, and the
# scan chains need each of them, so none is joined, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Module paths in cell names
# Borders are kept only to name the cells by the module instance that they serve, which the
# placement guides look up. Logic is still optimised across them, and the netlist is flat.
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Aim at 0.8 of the period with high effort
# At the period itself the netlist missed it by 20 ps (ASAP7) and 0.7 ns (IHP) before layout;
# the margin pays for the scan flops, OCV and the clock tree that layout adds.
set_layout_estimate -figures {aim 0.8}
synthesize -effort high -stages $::env(SYNTH_STAGES)

# Results and counts
write_netlist -flat -paths $::env(SYNTH_NETLIST)
write_register_record -flat [file rootname $::env(SYNTH_NETLIST)].registers.tsv

set cells [get_cells *]
set registers [all_registers -edge_triggered -cells]
set clock_gates [get_cells -quiet -filter {ref_name =~ ICG* || ref_name =~ sg13g2_slgcp*} *]
set counts [open $reports/synth_counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "registers [llength $registers]"
puts $counts "buffers [llength [get_cells -quiet -filter is_buffer==1 *]]"
puts $counts "inverters [llength [get_cells -quiet -filter is_inverter==1 *]]"
puts $counts "clock_gates [llength $clock_gates]"
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
puts $counts [format "area_um2 %.1f" $area]
close $counts

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt
