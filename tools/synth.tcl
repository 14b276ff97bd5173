# gatesyn script: gatesyn tools/synth.tcl
# Everything comes from the environment that tools/tools.mk exports:
#   SYNTH_TOP, SYNTH_RTL (files), SYNTH_SDC, SYNTH_OUT (folder), PLATFORM_DIR, SYNTH_THREADS

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# LVT first, so that its units (ps, fF) hold; the macros come last.
set_thread_count $::env(SYNTH_THREADS)
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# The platform's weak cells stay out for timing. DFFHQx4 has no scan twin, and scan flops
# and clock gates come only from the RTL and the scan insertion. FAx1 stays out as well: the
# kit update bans FA, HA, XOR2xp5 and XNOR2xp5, and the last three are already weak cells, so
# the frozen netlist then holds none of the four.
set_dont_use {FAx1_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7*}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Register arrays such as the hot-set fields and the tail table are built from flops; the
# SRAMs are macros behind their wrappers.
set_memory_limit 65536

# Registers keep their names, polarity and number, so that sign-off and the equivalence
# check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the names only: logic is optimised across them and then grouped back.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist -flat -paths $out/$top.v
write_netlist $out/${top}_hier.v
write_register_record -flat $out/registers.tsv
