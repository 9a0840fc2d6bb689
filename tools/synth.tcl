# ARGUMENTS
lassign $argv out_dir source_list constraints
set parameters [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

# CELLS
# Delay cells are left to hold repair.
set_dont_use {sg13g2_sighold sg13g2_dlygate*}
set_tie_cells -per_port

# TIMING MARGIN
# Register paths get a margin of 5% over the constraints' own derate, because setup reads worse
# after placement than it does once the layout is repaired.
set_layout_estimate -figures {derate 0.05}

# SOURCES
# The list holds one source a line, with +incdir+ folders and // comments, relative to the repository.
set sources {}
set include_dirs {}
set list_file [open $source_list]
foreach line [split [read $list_file] \n] {
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folders]} {
        foreach folder [split [string trimright $folders +] +] { lappend include_dirs $folder }
    } else {
        lappend sources $line
    }
}
close $list_file
set read_options [list -top bpe]
foreach folder $include_dirs { lappend read_options -include $folder }
foreach parameter $parameters { lappend read_options -parameter $parameter }
read_rtl {*}$read_options $sources

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones are not merged, so that
# the netlist pairs register by register with the RTL in equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $constraints

# KIT CELLS IN THE RTL
# The clock gates and the reset multiplexers that the RTL places stay as they are, also where an
# input is constant, so that each clock and reset tree starts at a known cell.
set kept_cells {}
set reset_muxes 0
foreach cell [get_cells -hierarchical *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq ""} { continue }
    set cell_name [get_name $library_cell]
    if {$cell_name eq "sg13g2_mux2_1"} { incr reset_muxes }
    if {$cell_name in {sg13g2_slgcp_1 sg13g2_mux2_1}} { lappend kept_cells $cell }
}
if {$reset_muxes != 2} {
    error "synthesis: expected the 2 reset multiplexers of the RTL, found $reset_muxes"
}
set_dont_touch $kept_cells

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_checks -path_count 10 -format end > $out_dir/endpoints.txt
report_check_types -max_fanout -violators > $out_dir/fanout.txt
write_register_record $out_dir/registers.tsv

# CELL COUNTS
set standard_cells 0
set standard_area 0.0
set buffers 0
set ties 0
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr standard_cells
    set standard_area [expr {$standard_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match sg13g2_tie* [get_name [get_property $cell liberty_cell]]]} { incr ties }
}
set summary [open $out_dir/summary.txt w]
puts $summary "macros $macros"
puts $summary "standard_cells $standard_cells"
puts $summary [format "standard_cell_area_um2 %.1f" $standard_area]
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "logic_cells [expr {$standard_cells - $buffers - $ties}]"
close $summary

# NETLIST
write_netlist $out_dir/bpe.v
