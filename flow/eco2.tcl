# Engineering change 2 in metal on the routed release database

source flow/config.tcl
source flow/common.tcl
source flow/timing.tcl
if {[info exists ::env(NUM_CORES)]} {
    set NUM_CORES $::env(NUM_CORES)
}
set_thread_count $NUM_CORES
set START_DB $::env(ECO_START)
set TAPS_FILE $::env(ECO_TAPS)
set STITCH_LOG $::env(ECO_STITCH_LOG)

set ::clock_tree_built 1
define_corners slow fast
foreach lib $SLOW_LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $START_DB
read_constraints_strict
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco2: [dict size $before] cells in $START_DB"

global_route -start_incremental

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc um {value} {
    format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc register_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco2: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc input_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Find the design signals the change reads
# Each frame state holds three bits per path, with 0 for an idle frame.
set signals {}
for {set path 0} {$path < 4} {incr path} {
    set register [register_named "^u_path$path\\.sample_valid_q\\y"]
    dict set signals sample$path [[$register findITerm Q] getNet]
    dict set places sample$path [centre $register]
    set register [register_named "^u_mon\\.capturing\\\[$path\\\]"]
    dict set signals capturing$path [[$register findITerm Q] getNet]
    dict set places capturing$path [centre $register]
    for {set bit 0} {$bit < 3} {incr bit} {
        set register [register_named "^u_mon\\.frame_state\\\[[expr {3 * $path + $bit}]\\\]"]
        dict set signals state${path}_$bit [[$register findITerm Q] getNet]
        dict set places state${path}_$bit [centre $register]
    }
}

# Read the taps: frame-logic loads that see the stall as a restart
# The loads of one net form one tap and get one new driver.
set taps {}
set handle [open $TAPS_FILE]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line path net_name kind load_name pin
    set net [$block findNet $net_name]
    if {$kind eq "idle_state"} {
        if {$net eq "NULL"} {
            error "eco2: idle state net $net_name of path $path is not in $START_DB"
        }
        dict set signals idle_state$path $net
        continue
    }
    set load [$block findInst $load_name]
    if {$net eq "NULL" || $load eq "NULL" || [$load findITerm $pin] eq "NULL"} {
        error "eco2: tap $line names nothing in $START_DB"
    }
    if {[[$load findITerm $pin] getNet] ne $net} {
        error "eco2: $load_name/$pin is not on $net_name"
    }
    set key "$path $net_name $kind"
    if {![dict exists $taps $key]} {
        dict set taps $key {}
    }
    dict lappend taps $key [$load findITerm $pin]
}
close $handle
puts "eco2: [dict size $taps] taps read from $TAPS_FILE"

# List the change's logic
# Each entry gives a name, a kind, the anchor it is placed near and its
# inputs by spare pin. Inputs name a design signal, another entry's output
# (name/Q, name/Q_N or name), tie_high, or stay on the spare's tie. The list
# is in the order the spares are taken: the taps, then what must sit beside
# the monitor's frame registers in the north-west, whose three clusters hold
# three of each kind, then the column and the time base.
set logic {}

# Give each tap its stalled value
# A stall clears a tap that ANDs the enable bit in, and sets one that ORs the
# restart in; the multiplexer's other input goes to its cluster's tie-high cell.
set index 0
dict for {key loads} $taps {
    lassign $key path net_name kind
    set name tap$index
    dict set signals tap_in$index [$block findNet $net_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set places tap_in$index [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    if {$kind eq "or_stall"} {
        lappend logic [list $name mux2 tap_in$index [list A0 tie_high A1 tap_in$index S stall_n$path]]
    } else {
        lappend logic [list $name a21o tap_in$index [list A1 tap_in$index A2 stall_n$path]]
    }
    dict set tap_of $name $loads
    incr index
}
set taps_end [llength $logic]

# Find each path's idle frame beside its registers
# A path whose monitor already decodes an idle state needs one multiplexer;
# the others take two NORs and a NAND. An inverter then drives the result to
# the column.
for {set path 0} {$path < 4} {incr path} {
    if {[dict exists $signals idle_state$path]} {
        lappend logic [list idle$path mux2 capturing$path [list A0 idle_state$path S capturing$path]]
        continue
    }
    lappend logic [list idle_low$path nor capturing$path [list A capturing$path B state${path}_0]]
    lappend logic [list idle_high$path nor state${path}_1 [list A state${path}_1 B state${path}_2]]
    lappend logic [list busy$path nand2 idle_low$path [list A idle_low$path B idle_high$path]]
    lappend logic [list idle$path inv idle_low$path [list A busy$path]]
}

# Flag a sample or an idle frame per path, and find a stall
# The flag is set by the path's sample and held set while no frame of the
# path is in the monitor, so only an active frame can stall. A stall clears
# the taps' select, which needs no more than the flag, the sample and the wrap.
# This logic sits in the middle of the column, beside most taps, which lie
# ahead of the buffers that carry the restart and the enable bit from the
# column to the monitor.
dict set anchors column [list [expr {880 * $dbu}] [expr {700 * $dbu}]]
for {set path 0} {$path < 4} {incr path} {
    lappend logic [list seen$path flop column [list D seen_next$path]]
    lappend logic [list idle_or_sample$path a21o seen$path [list A1 idle$path A2 idle$path B1 sample$path]]
    lappend logic [list seen_next$path a21o seen$path [list A1 seen$path/Q A2 wrap/Q_N B1 idle_or_sample$path]]
    lappend logic [list quiet$path nor seen$path [list A seen$path/Q B sample$path]]
    lappend logic [list stall_n$path nand2 seen$path [list A quiet$path B wrap/Q]]
}

# Count the time base, and register its wrap
# The count runs on the monitor's clock; the carry chain alternates NAND and
# NOR on true and inverted outputs so that no inverter is needed. Its flops are
# taken bit by bit from the north-west corner along the north band and the
# column's north end, so that each carry crosses to the nearest cluster. It
# keeps to the north half, where the monitor's clock tree runs.
dict set anchors base [list [expr {125 * $dbu}] [expr {1190 * $dbu}]]
set base_floor [expr {500 * $dbu}]
lappend logic [list base0 flop base {D base0/Q_N}]
lappend logic [list base1 flop base0 {D base_sum1}]
lappend logic [list base_sum1 xor2 base1 {A base1/Q B base0/Q}]
set carry base0/Q
set inverted 0
for {set bit 1} {$bit < 9} {incr bit} {
    set next [expr {$bit + 1}]
    lappend logic [list base$next flop base$bit [list D base_sum$next]]
    if {!$inverted} {
        lappend logic [list base_carry$next nand2 base$bit [list A $carry B base$bit/Q]]
        lappend logic [list base_sum$next xor2 base$next [list A base$next/Q_N B base_carry$next]]
    } else {
        lappend logic [list base_carry$next nor base$bit [list A $carry B base$bit/Q_N]]
        lappend logic [list base_sum$next xor2 base$next [list A base$next/Q B base_carry$next]]
    }
    set carry base_carry$next
    set inverted [expr {!$inverted}]
}
lappend logic [list base_all a21o base9 [list A1 $carry A2 base9/Q]]
lappend logic [list wrap flop base9 {D base_all}]

# Name the registers of the RTL that the flops hold
for {set bit 0} {$bit < 10} {incr bit} {
    dict set register_of base$bit "u_mon.time_base_q\[$bit\]"
}
dict set register_of wrap u_mon.time_base_wrap_q
for {set path 0} {$path < 4} {incr path} {
    dict set register_of seen$path "u_mon.sample_seen_q\[$path\]"
}

# Find the full signals
# A register at the library's fanout limit of 8 is read through a spare buffer
# that also takes over its scan-chain load, so that the register keeps eight
# loads. The chain load is the one that can wait for the buffer.
set copies {}
set read {}
foreach entry $logic {
    foreach {pin source} [lindex $entry 3] {
        dict set read $source 1
    }
}
dict for {name net} $signals {
    if {![dict exists $read $name] || [input_count $net] < 8} {
        continue
    }
    set chain_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend chain_loads $iterm
        }
    }
    if {[llength $chain_loads] != 1} {
        error "eco2: [$net getName] is full and has [llength $chain_loads] scan-chain loads"
    }
    dict set copies $name [lindex $chain_loads 0]
    puts "eco2: [$net getName] is full, a spare buffer takes its chain load and the change's"
}

# Copy the full signals, right after the taps
set copy_entries {}
dict for {name chain_load} $copies {
    lappend copy_entries [list copy_$name buf $name [list A $name]]
}
set logic [concat [lrange $logic 0 [expr {$taps_end - 1}]] $copy_entries [lrange $logic $taps_end end]]

# Collect the free spares by kind
set masters {
    flop sg13g2_sdfrbp_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    o21ai sg13g2_o21ai_1
    a21o sg13g2_a21o_1
    mux2 sg13g2_mux2_1
    buf_1 sg13g2_buf_1
    buf_2 sg13g2_buf_2
    inv_1 sg13g2_inv_1
    inv_2 sg13g2_inv_2
    xor2 sg13g2_xor2_1
}
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
        continue
    }
    dict for {kind master} $masters {
        if {[[$inst getMaster] getName] eq $master} {
            dict lappend free $kind $inst
        }
    }
}

# Find the monitor clock's tree and the nets that drive its registers
set gate [$block findInst u_cg_mon.u_cell]
if {$gate eq "NULL"} {
    error "eco2: no root clock gate u_cg_mon.u_cell"
}
set leaves {}
set queue [list [[$gate findITerm GCLK] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks} {
        lappend leaves $net
    }
}
puts "eco2: [llength $leaves] nets of the monitor clock's tree drive registers"

# Keep to the flops near a leaf with room
# A spare flop's clock pin is wired to a leaf net of the monitor's tree. The
# leaf buffers are strong, so a branch of a few hundred microns adds little
# skew, but a longer one would load them.
set clock_reach [expr {600 * $dbu}]
set leaf_room {}
foreach net $leaves {
    dict set leaf_room [$net getName] [expr {8 - [input_count $net]}]
}
proc leaf_for {inst} {
    global leaves leaf_room clock_reach
    set best ""
    foreach net $leaves {
        if {[dict get $leaf_room [$net getName]] < 1} {
            continue
        }
        set gap [distance [driver_place $net] [centre $inst]]
        if {$gap <= $clock_reach && ($best eq "" || $gap < [lindex $best 0])} {
            set best [list $gap $net]
        }
    }
    return $best
}


proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "eco2: [$net getName] has no driver"
}

# Take for each entry the nearest free spare of its kind
# A NOR is an o21ai with its B1 left tied high where no NOR2 is nearer.
set chosen {}
foreach entry $logic {
    lassign $entry name kind anchor
    if {[dict exists $anchors $anchor]} {
        set target [dict get $anchors $anchor]
    } elseif {[dict exists $places $anchor]} {
        set target [dict get $places $anchor]
    } else {
        set target [centre [dict get $chosen $anchor]]
    }
    if {$kind eq "nor"} {
        set options {nor2 o21ai}
    } elseif {$kind eq "buf"} {
        set options {buf_1 buf_2}
    } elseif {$kind eq "inv"} {
        set options {inv_2}
    } else {
        set options [list $kind]
    }
    set best ""
    foreach option $options {
        foreach inst [dict get $free $option] {
            if {$option eq "flop" && [leaf_for $inst] eq ""} {
                continue
            }
            if {[string match base* $name] && [lindex [centre $inst] 1] < $base_floor} {
                continue
            }
            set gap [distance [centre $inst] $target]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $inst $option]
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no free spare of kind $kind for $name"
    }
    lassign $best gap inst option
    dict set free $option [lsearch -all -inline -not -exact [dict get $free $option] $inst]
    dict set chosen $name $inst
    dict set chosen_kind $name $option
    if {$option eq "flop"} {
        set leaf [lindex [leaf_for $inst] 1]
        dict set leaf_of $name $leaf
        dict incr leaf_room [$leaf getName] -1
    }
    puts [format "eco2: %-14s %-6s on %-22s %6.1f um from its anchor" $name $kind [$inst getName] [um $gap]]
}

# Drive each long new net from a spare buffer beside its driver
# The spare gates have the weakest drive, and a net across to the monitor
# would be slow behind them. A net whose driver has no free buffer within
# 100 um is left to the gate.
set reach_limit [expr {350 * $dbu}]
set beside [expr {100 * $dbu}]
set readers {}
foreach entry $logic {
    lassign $entry name kind anchor inputs
    foreach {pin source} $inputs {
        if {$source ne "tie_high"} {
            dict lappend readers $source [centre [dict get $chosen $name]]
        }
    }
}
dict for {name loads} $tap_of {
    foreach iterm $loads {
        dict lappend readers $name [centre [$iterm getInst]]
    }
}
set drives {}
dict for {source places_read} $readers {
    set owner [lindex [split $source /] 0]
    if {![dict exists $chosen $owner]} {
        continue
    }
    set from [centre [dict get $chosen $owner]]
    set farthest 0
    foreach place $places_read {
        set farthest [expr {max($farthest, [distance $from $place])}]
    }
    if {$farthest <= $reach_limit} {
        continue
    }
    set best ""
    foreach option {buf_2 buf_1} {
        foreach inst [dict get $free $option] {
            set gap [distance [centre $inst] $from]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $inst $option]
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "eco2: no free spare buffer to drive $source"
    }
    lassign $best gap inst option
    if {$gap > $beside} {
        puts [format "eco2: %s reaches %.1f um with no free buffer beside its driver" $source [um $farthest]]
        continue
    }
    dict set free $option [lsearch -all -inline -not -exact [dict get $free $option] $inst]
    set name drive_[string map {/ _} $source]
    dict set chosen $name $inst
    dict set chosen_kind $name $option
    lappend logic [list $name buf $owner [list A $source]]
    dict set drives $source $name
    puts [format "eco2: %-14s buf    on %-22s drives %s, %.1f um to its farthest load" $name [$inst getName] $source [um $farthest]]
}

# Free the used spares and their tie nets for the change
# The spare step holds them with dont_touch against the repairs; they get it
# back once wired.
set held_nets {}
dict for {name inst} $chosen {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set held_nets [$net getName] $net
        }
    }
}

# Give each used spare an output net
proc output_pins {kind} {
    expr {$kind eq "flop" ? {Q Q_N} : ($kind in {nand2 nor2 o21ai inv_1 inv_2} ? {Y} : {X})}
}
set touched {}
set outputs {}
dict for {name inst} $chosen {
    foreach pin [output_pins [dict get $chosen_kind $name]] {
        set net [odb::dbNet_create $block eco2_${name}_[string tolower $pin]]
        [$inst findITerm $pin] connect $net
        touch $net
        set key [expr {$pin eq "Q_N" ? "$name/Q_N" : ($pin eq "Q" ? "$name/Q" : $name)}]
        dict set outputs $key $net
    }
}

# Wire the inputs
# An o21ai standing for a NOR takes the two inputs on A1 and A2.
foreach entry $logic {
    lassign $entry name kind anchor inputs
    set inst [dict get $chosen $name]
    foreach {pin source} $inputs {
        if {[dict get $chosen_kind $name] eq "o21ai"} {
            set pin [dict get {A A1 B A2} $pin]
        }
        if {$source eq "tie_high"} {
            regexp {^(spare_c\d+)_} [$inst getName] -> cluster
            set net [$block findNet ${cluster}_tie_high_0]
            if {$net eq "NULL"} {
                error "eco2: no tie-high net in cluster $cluster"
            }
        } elseif {[dict exists $drives $source] && $name ne [dict get $drives $source]} {
            set net [dict get $outputs [dict get $drives $source]]
        } elseif {[dict exists $copies $source] && $name ne "copy_$source"} {
            set net [dict get $outputs copy_$source]
        } elseif {[dict exists $outputs $source]} {
            set net [dict get $outputs $source]
        } elseif {[dict exists $signals $source]} {
            set net [dict get $signals $source]
        } else {
            error "eco2: $name reads $source, which is neither a design signal nor an entry"
        }
        reconnect [$inst findITerm $pin] $net
    }
}

# Move each full register's chain load to its copy
dict for {name chain_load} $copies {
    reconnect $chain_load [dict get $outputs copy_$name]
}

# Move each tap's loads to its new driver
dict for {name loads} $tap_of {
    set driver [expr {[dict exists $drives $name] ? [dict get $drives $name] : $name}]
    foreach iterm $loads {
        reconnect $iterm [dict get $outputs $driver]
    }
    puts "eco2: [llength $loads] loads of tap $name now driven by [[dict get $chosen $name] getName]"
}

# Put a used flop's pin on the nearest net of a list with room for one more load
proc nearest_with_room {nets place limit} {
    set best ""
    foreach net $nets {
        if {[input_count $net] >= $limit} {
            continue
        }
        set gap [distance [driver_place $net] $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        error "eco2: no net with room near [um [lindex $place 0]] [um [lindex $place 1]]"
    }
    return $best
}

# Collect the nets of the monitor's reset tree and of the scan enable tree
# Each tree is followed up through buffers from a frame register's pin to its
# root, and down again to every net that feeds a register pin. Some monitor
# registers have no reset and take a tie cell instead, so their pins are not
# asked.
proc buffer_tree {net pin} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set feeds 0
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                set feeds 1
            }
        }
        if {$feeds} {
            lappend found $current
        }
    }
    return $found
}
set frame_register [register_named "^u_mon\\.capturing\\\[0\\\]"]
set resets [buffer_tree [[$frame_register findITerm RESET_B] getNet] RESET_B]
set enables [buffer_tree [[$frame_register findITerm SCE] getNet] SCE]
puts "eco2: [llength $resets] nets of the monitor's reset tree and [llength $enables] of the scan enable tree feed registers"
set max_fanout 8
set flops {}
dict for {name inst} $chosen {
    if {[dict get $chosen_kind $name] ne "flop"} {
        continue
    }
    lappend flops $name
    set place [centre $inst]
    set net [dict get $leaf_of $name]
    reconnect [$inst findITerm CLK] $net
    set clock_gap [distance [driver_place $net] $place]
    lassign [nearest_with_room $resets $place $max_fanout] gap net
    reconnect [$inst findITerm RESET_B] $net
    set reset_gap $gap
    lassign [nearest_with_room $enables $place $max_fanout] gap net
    reconnect [$inst findITerm SCE] $net
    puts [format "eco2: %s clock %s at %.1f um, reset at %.1f um, scan enable %s at %.1f um" [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] [um $clock_gap] [um $reset_gap] [$net getName] [um $gap]]
}

# Stitch each used flop into the chain beside it
# The flop goes after the nearest scan register whose output feeds the next
# register's scan input directly, and that register then takes the spare's
# output. The next register hangs on a leaf of the monitor's clock tree as the
# spare does, so the shift path does not meet a later clock.
set links {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    dict lappend links [[$iterm getNet] getName] $iterm
}
set used_links {}
set link_pins {}
foreach name $flops {
    set inst [dict get $chosen $name]
    set best ""
    foreach candidate [$block getInsts] {
        set name_of [plain_name $candidate]
        if {[string match spare_* $name_of] || [string match u_host.* $name_of] || [$candidate findITerm SCD] eq "NULL"} {
            continue
        }
        set q [$candidate findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            continue
        }
        set net [$q getNet]
        if {![dict exists $links [$net getName]] || [llength [dict get $links [$net getName]]] != 1} {
            continue
        }
        if {[dict exists $used_links [$net getName]] || [llength [$net getBTerms]]} {
            continue
        }
        set next_clock [[[lindex [dict get $links [$net getName]] 0] getInst] findITerm CLK]
        if {[$next_clock getNet] ni $leaves} {
            continue
        }
        set gap [distance [centre $candidate] [centre $inst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        error "eco2: no chain link near [$inst getName]"
    }
    lassign $best gap net
    dict set used_links [$net getName] 1
    set next [lindex [dict get $links [$net getName]] 0]
    reconnect $next [dict get $outputs $name/Q]
    lappend link_pins [$inst findITerm SCD] $next
    reconnect [$inst findITerm SCD] $net
    puts [format "eco2: %s joins the chain after %s, before %s, %.1f um away" [$inst getName] \
        [$net getName] [plain_name [$next getInst]] [um $gap]]
}

# Hold the used spares and their tie nets again
dict for {name inst} $chosen {
    $inst setDoNotTouch 1
}
dict for {name net} $held_nets {
    $net setDoNotTouch 1
}

# Count the chains from each scan input
# The domain names are the stitching step's.
set domains {}
set handle [open $STITCH_LOG]
while {[gets $handle line] >= 0} {
    if {[regexp {^scan: chain (\d+) on (\w+)\s+(\d+) flops} $line -> chain domain count]} {
        dict set domains $chain $domain
        dict set counts_before $chain $count
    }
}
close $handle
# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_stops {net} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend stops $iterm
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set out [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $stops
}

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set count 0
    set last ""
    while {1} {
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            error "eco2: chain $chain reaches [llength $stops] scan inputs or outputs after [expr {$last eq "" ? "its input" : $last}]"
        }
        set stop [lindex $stops 0]
        if {[string match scan_out* [$stop getName]]} {
            break
        }
        incr count
        set last [plain_name [$stop getInst]]
        set net [[[$stop getInst] findITerm Q] getNet]
        if {$count > 100000} {
            error "eco2: chain $chain loops"
        }
    }
    puts [format "scan: chain %d on %s %6d flops, ends at %s" $chain [dict get $domains $chain] $count $last]
    if {$count != [dict get $counts_before $chain]} {
        puts "eco2: chain $chain grows from [dict get $counts_before $chain] to $count flops"
    }
}

# Check the drivers that gained loads
set limit_misses 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {[input_count $net] > $max_fanout} {
        puts "eco2: $name has [input_count $net] loads"
        incr limit_misses
    }
}
if {$limit_misses} {
    error "eco2: $limit_misses nets above the fanout limit of $max_fanout"
}

# Time the change on estimated wires before routing
estimate_parasitics -placement
report_corners eco2_placed

# Route the nets whose pins changed
# Their wires are taken off and routed again; every other net keeps its wires.
set rerouted {}
proc route_touched {} {
    global block touched rerouted MIN_ROUTING_LAYER MAX_ROUTING_LAYER RESULTS_DIR
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
    }
    puts "eco2: [dict size $touched] nets to route"
    set touched {}
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $RESULTS_DIR/6_eco2.drc.rpt \
        -verbose 1
}

proc time_routed {stage} {
    global PLATFORM_DIR RESULTS_DIR
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $RESULTS_DIR/6_final.spef
    read_spef -corner slow $RESULTS_DIR/6_final.spef
    read_spef -corner fast $RESULTS_DIR/6_final.spef
    report_corners $stage
}

route_touched
time_routed eco2_routed

# Repair hold on the changed scan links with spare buffers
# A spare flop's leaf of the monitor's tree can be earlier than the next
# register's, so a short shift path can miss hold. A spare buffer beside the
# scan input then lengthens it; the check is repeated on the routed wires.
set hold_margin 0.03
set repairs 0
for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    foreach iterm $link_pins {
        set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} {
            lappend misses $iterm $slack
        }
    }
    if {![llength $misses]} {
        break
    }
    global_route -start_incremental
    foreach {iterm slack} $misses {
        set place [centre [$iterm getInst]]
        set best ""
        foreach option {buf_1 buf_2} {
            foreach inst [dict get $free $option] {
                set gap [distance [centre $inst] $place]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $inst $option]
                }
            }
        }
        if {$best eq ""} {
            error "eco2: no free spare buffer for the hold of [plain_name [$iterm getInst]]"
        }
        lassign $best gap inst option
        dict set free $option [lsearch -all -inline -not -exact [dict get $free $option] $inst]
        set name hold$repairs
        incr repairs
        dict set chosen $name $inst
        dict set chosen_kind $name $option
        lappend logic [list $name buf [plain_name [$iterm getInst]] {}]
        $inst setDoNotTouch 0
        foreach input [$inst getITerms] {
            if {[$input getNet] ne "NULL" && [[$input getNet] isDoNotTouch]} {
                [$input getNet] setDoNotTouch 0
                dict set held_nets [[$input getNet] getName] [$input getNet]
            }
        }
        set output [odb::dbNet_create $block eco2_${name}_x]
        [$inst findITerm X] connect $output
        touch $output
        reconnect [$inst findITerm A] [$iterm getNet]
        reconnect $iterm $output
        $inst setDoNotTouch 1
        dict for {net_name net} $held_nets {
            $net setDoNotTouch 1
        }
        puts [format "eco2: %s (%s) delays the scan input of %s, hold slack %.3f ns, %.1f um away" $name [$inst getName] \
            [plain_name [$iterm getInst]] $slack [um $gap]]
    }
    route_touched
    time_routed eco2_hold$round
}
write_stage_reports 6_final

# Check the wiring, the rules and the antennas
set markers_file $RESULTS_DIR/6_final.drc.rpt
drt::check_drc -output_file $markers_file
set markers 0
set report [open $markers_file]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
set antennas [check_antennas -report_file $RESULTS_DIR/6_final.antenna.rpt]
puts "eco2: $markers rule violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "eco2: the changed layout breaks $markers rules and $antennas antenna ratios"
}

# Count what changed against the start
set moved {}
set resized {}
set added {}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    } elseif {[$inst getLocation] ne $location} {
        lappend moved $name
    } else {
        incr kept
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco2: [llength $added] cells added, $removed removed, [llength $resized] resized, [llength $moved] moved, $kept unchanged"
set rerouted [dict size $rerouted]
puts "eco2: $rerouted nets routed again"
if {[llength $added] || $removed || [llength $resized] || [llength $moved]} {
    error "eco2: the change is not in metal only"
}

# List the used spares for the own checks
# A flop is listed with the register of the RTL that it holds, a gate with
# its name in this stage.
set handle [open $RESULTS_DIR/6_final.spares_used.txt w]
puts $handle "# instance master cluster function (written by flow/eco2.tcl)"
foreach entry $logic {
    set name [lindex $entry 0]
    set inst [dict get $chosen $name]
    regexp {^(spare_c\d+)_} [$inst getName] -> cluster
    set function [expr {[dict exists $register_of $name] ? [dict get $register_of $name] : "eco2_$name"}]
    puts $handle [format "%s %s %s %s" [$inst getName] [[$inst getMaster] getName] $cluster $function]
}
close $handle

save_stage 6_final
write_verilog $RESULTS_DIR/6_final.v
