# Synthesis of tmr_hub for the ASAP7 slow corner
# Words: output folder, then the RTL files in order

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries
# RVT comes first and sets the units (ps, fF). LVT gives the clock gates. The SRAM views come last.
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells
# DFFHQx4 has no scan twin, and the scan flops come in only after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)

# Design
read_rtl -top $::env(DESIGN_NAME) $rtl_files
set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and their stored polarity, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Payload registers get inferred gates; the root gates of the RTL stay as written.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 8

read_sdc -read_dir /opt/signoff $::env(SDC_COMMON)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
set_dont_touch [get_cells -hierarchical *u_gate*]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_netlist $out_dir/$::env(DESIGN_NAME).synth.v
