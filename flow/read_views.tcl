set view_dir $::env(VIEW_DIR)
set corners {slow fast}
set modes {func mbist shift}

# A step that failed states what it still read as a note.
proc found {kind text} {
  if {$kind eq "fail"} {
    set ::failed 1
  } elseif {$kind eq "read" && $::failed} {
    set kind note
  }
  puts "$kind: $text"
}

# Runs a command at the top level and hands back what it printed. Any error or warning in it
# ends the step.
proc quiet {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    set first [regexp -inline -line {^\[ERROR [A-Z]+-[0-9]+\].*$} $text]
    found fail "$what: [expr {[llength $first] ? [lindex $first 0] : $message}]"
    exit 1
  }
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
  if {[llength $warnings]} {
    puts $text
    found fail "$what: [lindex $warnings 0] ([llength $warnings] warnings in all)"
    exit 1
  }
  return $text
}

proc read_kit {libraries} {
  foreach lef $::env(KIT_LEFS) {
    quiet [file tail $lef] [list read_lef $lef]
  }
  foreach library $libraries {
    quiet [file tail $library] [list read_liberty $library]
  }
}

proc corner_libraries {corner} {
  return $::env([string toupper $corner]_LIBS)
}

proc write_names {step names} {
  set file [open $::env(LOG_DIR)/$step.ports w]
  puts $file [join [lsort $names] "\n"]
  close $file
}

# STEPS
# The LEF abstract and a Liberty view beside the kit, through a wrapper with kit flip-flops
# on one port of each clock each way.
proc read_abstract {corner} {
  set view_dir $::env(VIEW_DIR)
  read_kit [corner_libraries $corner]
  quiet bpe.lef [list read_lef $view_dir/bpe.lef]
  quiet bpe_$corner.lib [list read_liberty $view_dir/bpe_$corner.lib]

  set master [[ord::get_db] findMaster bpe]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    found fail "bpe.lef holds no block bpe"
    exit 1
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set cell [get_lib_cells -quiet bpe_$corner/bpe]
  if {$cell eq ""} {
    found fail "bpe_$corner.lib holds no cell bpe"
    exit 1
  }
  set liberty_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [get_property $port name] in {VDD VSS}} continue
    dict set liberty_pins [get_property $port name] [get_property $port direction]
  }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $liberty_pins]]] {
    set lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]
    set liberty [expr {[dict exists $liberty_pins $name] ? [dict get $liberty_pins $name] : "none"}]
    if {$lef ne $liberty} {
      lappend differ "$name ($lef in the LEF, $liberty in the Liberty)"
    }
  }
  if {[llength $differ]} {
    found fail "bpe.lef and bpe_$corner.lib differ in [llength $differ] pins, first: [lindex $differ 0]"
  }
  write_names abstract_$corner [dict keys $lef_pins]

  set wrapper $::env(LOG_DIR)/bpe_wrapper.v
  set file [open $wrapper w]
  puts $file {module bpe_wrapper (clk, ring_clk, rst_n, ring_rst_n, hit_in, res_out, ring_in, ring_out);
  input clk, ring_clk, rst_n, ring_rst_n, hit_in, ring_in;
  output res_out, ring_out;
  wire hit_valid, res_valid, ring_in_valid, ring_out_valid;
  sg13g2_dfrbpq_1 hit_launch (.CLK(clk), .RESET_B(rst_n), .D(hit_in), .Q(hit_valid));
  sg13g2_dfrbpq_1 res_capture (.CLK(clk), .RESET_B(rst_n), .D(res_valid), .Q(res_out));
  sg13g2_dfrbpq_1 ring_launch (.CLK(ring_clk), .RESET_B(ring_rst_n), .D(ring_in), .Q(ring_in_valid));
  sg13g2_dfrbpq_1 ring_capture (.CLK(ring_clk), .RESET_B(ring_rst_n), .D(ring_out_valid), .Q(ring_out));
  bpe block (.clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .hit_valid(hit_valid),
             .res_valid(res_valid), .ring_in_valid(ring_in_valid), .ring_out_valid(ring_out_valid));
endmodule}
  close $file
  quiet bpe_wrapper.v [list read_verilog $wrapper]
  quiet "bpe_wrapper.v linked" {link_design bpe_wrapper}

  create_clock -name clk -period 8.316 [get_ports clk]
  create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
  set_input_delay 0 -clock clk [get_ports hit_in]
  set_output_delay 0 -clock clk [get_ports res_out]
  set_input_delay 0 -clock ring_clk [get_ports ring_in]
  set_output_delay 0 -clock ring_clk [get_ports ring_out]
  set slacks {}
  foreach pin {hit_valid res_valid ring_in_valid ring_out_valid} {
    foreach side {max min} {
      set paths [find_timing_paths -through [get_pins block/$pin] -path_delay $side]
      if {![llength $paths]} {
        found fail "no $side path through the block's $pin with bpe_$corner.lib"
        continue
      }
      lappend slacks [format "%s %s %.3f" $pin [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property [lindex $paths 0] slack]]
      report_checks -through [get_pins block/$pin] -path_delay $side -digits 3
    }
  }
  found read "bpe.lef and bpe_$corner.lib: block of [format %.2f [ord::dbu_to_microns [$master getWidth]]]\
    x [format %.2f [ord::dbu_to_microns [$master getHeight]]] um, [dict size $lef_pins] signal pins alike;\
    through the block in a wrapper ([join $slacks {, }] ns)"
}

# The netlist with the kit's cells and SRAMs.
proc read_netlist {} {
  set view_dir $::env(VIEW_DIR)
  read_kit [corner_libraries slow]
  quiet bpe_final.v [list read_verilog $view_dir/bpe_final.v]
  quiet "bpe_final.v linked" {link_design bpe}

  set cells 0
  set known {}
  set unresolved {}
  foreach instance [get_cells *] {
    incr cells
    set name [get_property $instance ref_name]
    if {![dict exists $known $name]} {
      dict set known $name [expr {[get_lib_cells -quiet */$name] ne ""}]
    }
    if {![dict get $known $name]} {
      lappend unresolved "[get_full_name $instance] ($name)"
    }
  }
  if {[llength $unresolved]} {
    found fail "bpe_final.v: [llength $unresolved] instances have no Liberty cell, first: [lindex $unresolved 0]"
    exit 1
  }
  set ports [lmap port [get_ports *] { get_full_name $port }]
  write_names netlist $ports
  found read "bpe_final.v: $cells instances, each of a kit Liberty cell, [llength $ports] ports"
}

proc read_layout {} {
  set view_dir $::env(VIEW_DIR)
  read_kit {}
  quiet bpe_final.def [list read_def $view_dir/bpe_final.def]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend pins [$bterm getName]
  }
  write_names layout $pins
  found read "bpe_final.def: design [$block getName], die [format %.2f [ord::dbu_to_microns [$die dx]]]\
    x [format %.2f [ord::dbu_to_microns [$die dy]]] um, [llength [$block getInsts]] instances with fill,\
    [llength $pins] signal pins"
}

# Every driver pin without a load and without parasitics must be one that the netlist's own trace
# (scripts/unloaded_pins.py, UNLOADED_LIST) names as a spare's or a macro's open output; input
# ports carry their pins' capacitance in the SPEF and are not among them.
proc trace_open_pins {open_pins what} {
  if {![info exists ::env(UNLOADED_LIST)] || ![file readable $::env(UNLOADED_LIST)]} {
    found fail "$what: the trace of unloaded pins (UNLOADED_LIST) cannot be read"
    return
  }
  set file [open $::env(UNLOADED_LIST)]
  set traced {}
  set kinds {}
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line kind instance master pin
    if {$kind eq "input"} continue
    set name [string map {\\ ""} "$instance/$pin"]
    dict set traced $name $kind
    dict incr kinds $kind
  }
  close $file
  set untraced {}
  set seen [dict create]
  foreach name $open_pins {
    dict set seen $name 1
    if {![dict exists $traced $name]} {
      lappend untraced $name
    }
  }
  set unseen {}
  foreach name [dict keys $traced] {
    if {![dict exists $seen $name]} {
      lappend unseen $name
    }
  }
  if {[llength $untraced]} {
    found fail "$what: [llength $untraced] open driver pins are not in the trace of unloaded pins, first: [lindex $untraced 0]"
  }
  if {[llength $unseen]} {
    found fail "$what: [llength $unseen] traced unloaded pins are not open here, first: [lindex $unseen 0]"
  }
  if {![llength $untraced] && ![llength $unseen]} {
    found read "$what: the [llength $open_pins] open driver pins are the traced ones\
      ([join [lmap {kind count} $kinds { list $count $kind }] {, }])"
  }
}

# A hand-off SDC with its corner's SPEF on the netlist, as the chip's timing run reads them.
proc read_constraints {mode corner} {
  set view_dir $::env(VIEW_DIR)
  set sdc $view_dir/bpe_${mode}_$corner.sdc
  if {![file readable $sdc]} {
    found fail "[file tail $sdc] cannot be read"
    exit 1
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s} $text] || [regexp {mean_clock_arrival|at_mean_arrival} $text]} {
    found fail "[file tail $sdc] reads another file or calls a procedure that is not SDC"
    exit 1
  }

  read_kit [corner_libraries $corner]
  quiet "bpe_final.v for [file tail $sdc]" [list read_verilog $view_dir/bpe_final.v]
  quiet "bpe_final.v linked for [file tail $sdc]" {link_design bpe}
  quiet "bpe_$corner.spef for [file tail $sdc]" [list read_spef $view_dir/bpe_$corner.spef]

  # Outputs of the SRAMs that feed nothing carry no net in the SPEF.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial] || $partial} {
    found fail "bpe_$corner.spef leaves drivers partly unannotated"
  }
  set open 0
  set open_pins {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      incr open
      lappend open_pins [string map {\\ ""} $name]
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      found fail "bpe_$corner.spef has no parasitics for $name, which drives [llength $loads] pins"
    } else {
      incr open
      lappend open_pins [string map {\\ ""} $name]
    }
  }
  trace_open_pins $open_pins [file tail $sdc]

  quiet [file tail $sdc] [list read_sdc $sdc]

  # Spare flip-flops have their clock tied low, so they alone may stand unclocked.
  with_output_to_variable unclocked { check_setup -verbose -no_clock }
  set spares 0
  set others {}
  foreach line [lrange [split [string trim $unclocked] "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne "" && [string match "$::env(SPARE_PREFIX)*" $pin]} {
      incr spares
    } else {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    found fail "[file tail $sdc]: check_setup: [llength $others] unclocked register pins, first: [lindex $others 0]"
  } elseif {$spares} {
    found note "[file tail $sdc]: $spares spare flip-flops unclocked, their clocks tied low"
  }
  with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  }
  if {[string trim $setup] ne ""} {
    found fail "[file tail $sdc]: check_setup: [lindex [split [string trim $setup] "\n"] 0]"
    puts $setup
  }

  # A port without an input delay must still be bounded, as the resets are by set_max_delay.
  with_output_to_variable inputs { check_setup -verbose -no_input_delay }
  set unbounded {}
  set bounded {}
  foreach line [lrange [split [string trim $inputs] "\n"] 1 end] {
    set port [string trim $line]
    if {$port eq ""} continue
    if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
      lappend bounded $port
    } else {
      lappend unbounded $port
    }
  }
  if {[llength $unbounded]} {
    found fail "[file tail $sdc]: no input delay and no bound on [join $unbounded {, }]"
  }

  report_checks -path_delay max -group_path_count 3 -format end -digits 3
  report_checks -path_delay min -group_path_count 3 -format end -digits 3
  report_checks -path_delay max -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set summary [format "setup %.3f ns, hold %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -max]]
  if {!$::failed} {
    append summary ", check_setup clean"
  }
  found read "[file tail $sdc] with bpe_$corner.spef: $summary; $open driver pins with no load and no\
    parasitics; without input delay but bounded: [join $bounded {, }]"
}

# STEP
# The abstract, the netlist and the DEF each need a design of their own, so this script runs
# itself once for every step with READ_STEP set. A step prints its findings on lines that begin
# with "read:", "note:" or "fail:", and the first session gathers them into the report.
if {[info exists ::env(READ_STEP)]} {
  set ::failed 0
  set step [split $::env(READ_STEP) _]
  switch [lindex $step 0] {
    abstract { read_abstract [lindex $step 1] }
    netlist { read_netlist }
    layout { read_layout }
    constraints { read_constraints [lindex $step 1] [lindex $step 2] }
  }
  exit $::failed
}

# VIEWS PRESENT
set report {}
set failed 0
set expected {bpe_final.gds bpe_final.def bpe_final.v bpe.lef}
foreach corner $corners {
  lappend expected bpe_$corner.lib bpe_$corner.spef
  foreach mode $modes {
    lappend expected bpe_${mode}_$corner.sdc
  }
}
foreach name $expected {
  if {![file isfile $view_dir/$name] || [file size $view_dir/$name] == 0} {
    lappend report "fail: $name is missing or empty"
    set failed 1
  }
}

# The GDS has no reader in this tool, so only its first record is checked.
set gds $view_dir/bpe_final.gds
if {[file isfile $gds]} {
  set file [open $gds rb]
  binary scan [read $file 4] SS length type
  close $file
  if {$length == 6 && $type == 2} {
    lappend report "note: bpe_final.gds not read, [file size $gds] bytes that begin with a GDS header"
  } else {
    lappend report "fail: bpe_final.gds does not begin with a GDS header"
    set failed 1
  }
}

# SESSIONS
set steps [list netlist layout]
foreach corner $corners {
  lappend steps abstract_$corner
}
foreach corner $corners {
  foreach mode $modes {
    lappend steps constraints_${mode}_$corner
  }
}
set threads [expr {[info exists ::env(READ_THREADS)] ? $::env(READ_THREADS) : 4}]
file mkdir $::env(LOG_DIR)
file delete {*}[glob -nocomplain $::env(LOG_DIR)/*.ports]
foreach step $steps {
  set log $::env(LOG_DIR)/$step.log
  set ::env(READ_STEP) $step
  set status [catch {exec [info nameofexecutable] -no_splash -no_init -threads $threads -exit [info script] >& $log}]
  unset ::env(READ_STEP)
  set file [open $log]
  set lines [regexp -all -inline -line {^(read|note|fail): .*$} [read $file]]
  close $file
  set lines [lsearch -all -inline -regexp $lines {^(read|note|fail): }]
  if {$status && ![llength [lsearch -all -regexp $lines {^fail: }]]} {
    lappend lines "fail: $step ended without a finding, see [file tail $log]"
  }
  if {$status || [llength [lsearch -all -regexp $lines {^fail: }]]} {
    set failed 1
  }
  lappend report {*}$lines
}

# PORTS ALIKE
set lists {}
foreach step {abstract_slow netlist layout} {
  set path $::env(LOG_DIR)/$step.ports
  if {[file isfile $path]} {
    set file [open $path]
    dict set lists $step [read $file]
    close $file
  }
}
if {[dict size $lists] == 3} {
  if {[llength [lsort -unique [dict values $lists]]] == 1} {
    lappend report "read: the LEF pins, the netlist ports and the DEF pins are the same [llength [dict get $lists netlist]] names"
  } else {
    lappend report "fail: the LEF pins, the netlist ports and the DEF pins differ"
    set failed 1
  }
}

# THE FINAL DATABASE
# The views against the facts of the final database (flow/dump_database.tcl, FACTS).
if {![info exists ::env(FACTS)] || ![file readable $::env(FACTS)]} {
  lappend report "fail: the facts of the final database (FACTS) cannot be read, so no view was held to it"
  set failed 1
} else {
  set compare [file join [file dirname [file normalize [info script]]] .. scripts views_vs_db.py]
  set status [catch {exec python3 $compare --facts $::env(FACTS) --lef $view_dir/bpe.lef \
    --liberty {*}[lmap corner $corners { string cat $view_dir/bpe_$corner.lib }] --netlist $view_dir/bpe_final.v \
    --spef {*}[lmap corner $corners { string cat $view_dir/bpe_$corner.spef }] 2>@1} output]
  set lines [lsearch -all -inline -regexp [split $output "\n"] {^(read|note|fail): }]
  if {$status && ![llength [lsearch -all -regexp $lines {^fail: }]]} {
    lappend lines "fail: views_vs_db.py ended without a finding: [lindex [split $output "\n"] end]"
  }
  if {$status || [llength [lsearch -all -regexp $lines {^fail: }]]} {
    set failed 1
  }
  lappend report {*}$lines
}

set file [open $::env(READ_REPORT) w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
if {$failed} {
  puts "read_views: a view could not be read, see $::env(READ_REPORT)"
  exit 1
}
