# Workload power from recorded activity

# Read the cells and macros of one corner, the netlist and the functional constraints
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
if {$::env(POWER_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: read parasitics $::env(POWER_SPEF)"
} else {
    puts "power: no parasitics, wires count only their pins"
}

# Report each workload in turn
# Every workload's activity file names the same pins, so each read replaces
# the whole of the previous one.
foreach {workload activity report} $::env(POWER_RUNS) {
    puts "power: workload $workload"
    read_saif -scope acs_tb/dut $activity
    report_activity_annotation
    report_power -format json -digits 6 > $report
    puts "power: wrote $report"
    if {[info exists ::env(POWER_SPARES)] && $::env(POWER_SPARES) ne ""} {
        set spare_report "[file rootname $report]_spares.json"
        report_power -instances [get_cells $::env(POWER_SPARES)] -format json -digits 6 > $spare_report
        puts "power: wrote $spare_report"
    }
}
