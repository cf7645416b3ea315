lassign $argv out_dir top sdc_file file_list
set overrides [lrange $argv 4 end]
if {$file_list eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR TOP SDC FILE_LIST \[NAME=VALUE ..\]"
}
file mkdir $out_dir

set kit [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
# Standard cells come first because the first library sets the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {1024x32 256x32 256x16} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan cells are swapped in after the floorplan, so synthesis maps to plain flip-flops
set_dont_use {sg13g2_sdf* sg13g2_sighold}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set channel [open $file_list]
set sources [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel

set options [list -top $top]
foreach override $overrides {
    lappend options -parameter $override
}
read_rtl {*}$options {*}$sources
link_design

# KEPT LOGIC
# Kit clock gates stay even where an enable is constant
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Synchronizers (instances named u_*_sync) keep their own logic. Merged into
# later gates, the test-mode bypass of a reset synchronizer no longer meets
# test_mode in one gate, and case analysis then fails to cut it.
set synchronizers [get_cells -quiet {u_*_sync *.u_*_sync}]
if {[llength $synchronizers]} {
    set_dont_touch $synchronizers
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 -digits 3 > $out_dir/paths.rpt
report_checks -format end -path_count 200 -digits 3 > $out_dir/endpoints.rpt

set total 0
set buffers 0
set inverters 0
set ties 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr total
    set area [expr {$area + [get_property $cell area]}]
    set kind [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match sg13g2_tie* $kind]} {
        incr ties
    }
}
set channel [open $out_dir/cells.rpt w]
puts $channel [format "%-40s %10d" "cells" $total]
puts $channel [format "%-40s %10d" "macros" $macros]
puts $channel [format "%-40s %10d" "buffers" $buffers]
puts $channel [format "%-40s %10d" "inverters" $inverters]
puts $channel [format "%-40s %10d" "ties" $ties]
puts $channel [format "%-40s %10d" "cells without buffers and ties" [expr {$total - $buffers - $ties}]]
puts $channel [format "%-40s %10d" "cells without buffers, inverters, ties" [expr {$total - $buffers - $inverters - $ties}]]
puts $channel [format "%-40s %10.1f" "area um2" $area]
puts $channel [format "%-40s %10.1f" "macro area um2" $macro_area]
puts $channel [format "%-40s %10.1f" "standard cell area um2" [expr {$area - $macro_area}]]
puts $channel [format "%-40s %10.3f" "worst setup slack ns" [worst_slack -max]]
close $channel

# UNITS
# Worst setup endpoint among the registers of each top-level instance
set unit_pins [dict create]
foreach pin [get_pins -quiet {u_*/D}] {
    set name [get_full_name $pin]
    dict lappend unit_pins [lindex [split $name .] 0] $pin
}
set channel [open $out_dir/units.rpt w]
file delete $out_dir/unit_paths.rpt
puts $channel [format "%-22s %9s %9s  %s" unit registers slack endpoint]
dict for {unit pins} $unit_pins {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst_slack} {
            set worst $pin
            set worst_slack $slack
        }
    }
    set shown [expr {$worst_slack > 1e29 ? "untimed" : [format %.3f $worst_slack]}]
    puts $channel [format "%-22s %9d %9s  %s" $unit [llength $pins] $shown [get_full_name $worst]]
    if {$worst_slack < 1e29} {
        report_checks -to $worst -digits 3 >> $out_dir/unit_paths.rpt
    }
}
close $channel

# NETLIST
write_netlist -flat $out_dir/$top.v
