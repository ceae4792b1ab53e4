set top $env(LCS_TOP)
set reports $env(LCS_REPORTS)
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $env(LCS_SYNTH_THREADS)

# libraries, macro last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $env(LCS_PLATFORM)/${sram}_TT_1p8V_25C.lib

# and2_0 beside a decap or another narrow cell breaks the kit's npc.2 rule
set_dont_use sky130_fd_sc_hd__and2_0

# wires from the technology, not the library's wire load model
read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $env(LCS_PLATFORM)/$sram.lef

# registers as written
# every register keeps its name and stored polarity, so sign-off pairs netlist and RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# modules are kept for their names only: logic is still optimised across their borders
set_keep_hierarchy -all -across
# the quantizers keep their borders, since a later change replaces their logic alone
set_keep_hierarchy lcs_quantizer

read_rtl -top $top {*}$env(LCS_RTL)
link_design $top

# clock gates
# every gate is the cell u_cell of a clock gate wrapper; one whose enable turns out constant would be dropped
set_dont_touch [get_cells -hierarchical *u_cell]

read_sdc -read_dir /opt/signoff $env(LCS_SDC)
# port budgets count from the registers' mean clock arrival at sign-off, so the estimated tree
# must not lend its depth to input paths; a zero latency keeps the ports level with the registers
set_clock_latency 0 [all_clocks]

synthesize -stages $reports/stages

write_netlist -flat -paths $env(LCS_NETLIST)
write_register_record -flat $reports/registers.tsv
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_cell_usage > $reports/cells.txt
report_check_types > $reports/limits.txt
report_self_check > $reports/self_check.txt
