# Port timing of the hand-off netlist or its timing model

source flow/config.tcl
set_thread_count $::env(NUM_CORES)
set side $::env(PORT_TIMING_SIDE)

# Read the netlist with its parasitics, or the model inside a wrapper
read_lef $TECH_LEF
if {$side eq "netlist"} {
    read_lef $SC_LEF
    foreach lef $ADDITIONAL_LEFS {
        read_lef $lef
    }
} else {
    read_lef $::env(PORT_TIMING_ABSTRACT)
}
foreach lib $::env(PORT_TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_TIMING_VERILOG)
if {$side eq "netlist"} {
    link_design $DESIGN_NAME
    read_spef $::env(PORT_TIMING_SPEF)
} else {
    if {![llength [get_lib_cells -quiet */$DESIGN_NAME]]} {
        error "ports: the model $::env(PORT_TIMING_LIBS) holds no cell $DESIGN_NAME"
    }
    link_design ${DESIGN_NAME}_model_top
}
read_sdc $::env(PORT_TIMING_SDC)
set out [open $::env(PORT_TIMING_OUT) w]

# Write the worst late and early check of each port
# A path that stops at a pin held by case analysis has no clock at its end
# and is passed over, because it ends at no check that a model could hold.
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $option $port -path_delay $delay -group_path_count 20 \
            -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        foreach end $ends {
            if {[get_property $end endpoint_clock] ne ""} {
                set worst $end
                break
            }
        }
        if {$worst eq ""} {
            set result [expr {[llength $ends] ? "unclocked" : "none"}]
            puts $out [join [list port $name $direction $delay $result] \t]
            continue
        }
        puts $out [join [list port $name $direction $delay [format %.6f [get_property $worst slack]] \
            [get_full_name [get_property $worst endpoint]]] \t]
    }
}
puts "ports: [llength [get_ports *]] ports timed"

# Write the clock arrival at every register and macro of the netlist
# Clock gates drive clocks themselves and are no sinks of the tree.
if {$side eq "netlist"} {
    set sinks 0
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set drives_clock 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[get_property $output is_clock]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} {
                continue
            }
            set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macro" : "register"}]
            puts $out [join [list sink $clock_name [get_full_name $pin] $kind \
                [format %.6f [get_property $pin arrival_min_rise]] \
                [format %.6f [get_property $pin arrival_max_rise]]] \t]
            incr sinks
        }
    }
    puts "ports: $sinks clock sinks written"
}

puts $out end
close $out
