# gatesyn script; make sets the SYNTH_* variables (tools/tools.mk).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth.tcl: $name is not set" }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set lanes [setting SYNTH_LANES]
set out [setting SYNTH_OUT]
set reports [file join $out reports]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS]

# LIBRARIES

set kit [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# The standard cells go first, since the first library sets the units.
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [file join $kit sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}

# Without LEF the library's wire-load model is used, which doubles a block of this size.
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [file join $kit sg13g2_sram lef $macro.lef]
}

# YIELD-APPROVED LIST

set channel [open [setting SYNTH_DONT_USE] r]
set removed [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
if {![llength $removed]} { error "synth.tcl: the don't-use list is empty" }
set_dont_use $removed

# REGISTERS

# Registers keep their source names, polarity and count, so that the RTL check at sign-off and the equivalence
# check can pair them. Constant and duplicate registers stay until the outline is frozen.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred clock gates use the scan-enabled gate. gatesyn ties their SCE pin low, and make joins it to
# scan_en after this run (scripts/clock_gate_scan.tcl), then keeps one gate per enable group
# (scripts/clock_gate_merge.py), which gatesyn splits over gates of at most eight flops.
# Clock gating plan (specification, Clock gating): an enable group of under eight bits keeps its multiplexer, and
# the registers on clk_lite get no gate of their own, since the AXI4-Lite gate already stands in front of them.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -except {
    u_regs.s_axil_* u_regs.ch_config* u_regs.coef_low* u_regs.coef_high* u_regs.coef_addr* u_regs.coef_req*
    u_regs.coef_done_lite* u_regs.decay* u_regs.sticky* u_regs.clear_request* u_regs.flush_request*
    u_regs.flush_pending_lite* u_regs.core_ready_lite* u_regs.write_ready* u_clock_reset.u_lite_sync.*
}

# DESIGN

set channel [open [setting SYNTH_RTL_LIST] r]
set sources [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
read_rtl -top $top -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages [file join $out stages]
write_hints [file join $out hints]

# RESULTS

write_netlist [file join $out $top.v]
write_register_record [file join $reports registers.tsv]
report_results > [file join $reports results.txt]
report_cell_usage -flat > [file join $reports cells.txt]
report_estimate -path_count 4 > [file join $reports estimate.txt]
report_checks -path_count 10 -format end > [file join $reports endpoints.txt]
report_checks -path_count 3 > [file join $reports paths.txt]
report_check_types > [file join $reports electrical.txt]
report_self_check > [file join $reports self_check.txt]
