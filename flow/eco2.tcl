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
        lappend logic [list $name and tap_in$index [list X tap_in$index Y stall_n$path]]
    }
    dict set tap_of $name $loads
    incr index
}
set taps_end [llength $logic]

# Find each path's idle frame beside its registers
# A path whose monitor already decodes an idle state needs one multiplexer,
# which goes to the column and reads the decode and its capture flag through
# spare buffers beside them; the others take two NORs and a NAND beside the
# frame registers, and an inverter drives the result to the column.
for {set path 0} {$path < 4} {incr path} {
    if {[dict exists $signals idle_state$path]} {
        lappend logic [list idle$path mux2 column [list A0 idle_state$path S capturing$path]]
        continue
    }
    lappend logic [list idle_low$path nor capturing$path [list A capturing$path B state${path}_0]]
    lappend logic [list idle_high$path nor state${path}_1 [list A state${path}_1 B state${path}_2]]
    lappend logic [list busy$path nand2 idle_low$path [list A idle_low$path B idle_high$path]]
    lappend logic [list idle$path inv idle_low$path [list A busy$path]]
}

# Count the time base, and register its wrap
# The count runs on the monitor's clock; the carry chain alternates NAND and
# NOR on true and inverted outputs so that no inverter is needed. Its flops are
# taken bit by bit from the north-east corner and down the column, so that
# each carry crosses to the nearest cluster, and it keeps to the north half,
# where the monitor's clock tree runs. The last bit and the wrap take the two
# flops of the column's middle, beside the flags' gates, where an inverter gives
# the wrap's complement to the flags.
dict set anchors base [list [expr {1860 * $dbu}] [expr {1210 * $dbu}]]
dict set anchors middle [list [expr {960 * $dbu}] [expr {620 * $dbu}]]

set base_floor [expr {500 * $dbu}]
lappend logic [list base0 flop base {D base0/Q_N}]
lappend logic [list base1 flop base0 {D base_sum1}]
lappend logic [list base_sum1 xor2 base1 {A base1/Q B base0/Q}]
set carry base0/Q
set inverted 0
for {set bit 1} {$bit < 9} {incr bit} {
    set next [expr {$bit + 1}]
    lappend logic [list base$next flop [expr {$next == 9 ? "middle" : "base$bit"}] [list D base_sum$next]]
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
lappend logic [list base_all and base9 [list X $carry Y base9/Q]]
lappend logic [list wrap flop middle {D base_all}]
lappend logic [list wrap_low inv wrap {A wrap/Q}]

# Flag a sample or an idle frame per path, and find a stall
# The flag is set by the path's sample and held set while no frame of the
# path is in the monitor, so only an active frame can stall. A stall clears
# the taps' select, which needs no more than the flag, the sample and the wrap.
# Each path's gates have a home cluster in the column, beside its taps, which
# lie ahead of the buffers that carry the restart and the enable bit from the
# column to the monitor.
dict set anchors column [list [expr {880 * $dbu}] [expr {700 * $dbu}]]
set first_tap {}
set index 0
foreach key [dict keys $taps] {
    if {![dict exists $first_tap [lindex $key 0]]} {
        dict set first_tap [lindex $key 0] tap_in$index
    }
    incr index
}
dict set anchors north_west [list [expr {300 * $dbu}] [expr {1120 * $dbu}]]
set home {0 spare_c22 1 spare_c23 2 spare_c19 3 spare_c21}
foreach path {1 2 0 3} {
    set anchor home$path
    dict set anchors home$path [centre [$block findInst [dict get $home $path]_flop]]
    lappend logic [list seen$path flop $anchor [list D seen_next$path]]
    lappend logic [list idle_or_sample$path or $anchor [list X idle$path Y sample$path]]
    lappend logic [list seen_next$path a21o $anchor [list A1 seen$path/Q A2 wrap_low B1 idle_or_sample$path]]
    lappend logic [list quiet$path nor $anchor [list A seen$path/Q B sample$path]]
    lappend logic [list stall_n$path nand2 $anchor [list A quiet$path B wrap/Q]]
}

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
    clock_gate sg13g2_lgcp_1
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
set clock_reach [expr {650 * $dbu}]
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

# Collect the nets of the monitor's reset tree and of the scan enable tree
# Each tree is followed up through buffers and inverters from a frame
# register's pin to its root, and down again to every net of the same
# polarity that feeds a register pin of that kind. Some monitor registers have
# no reset and take a tie cell instead, so their pins are not asked.
proc signal_tree {net pin} {
    set parity 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
            break
        }
        set parity [expr {$parity ^ ($kind eq "inv")}]
        set net [[$driver findITerm A] getNet]
    }
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current level
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set feeds 0
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                lappend queue [list [$out getNet] [expr {$level ^ ($kind eq "inv")}]]
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                set feeds 1
            }
        }
        if {$feeds && $level == $parity} {
            lappend found $current
        }
    }
    return $found
}
set frame_register [register_named "^u_mon\\.capturing\\\[0\\\]"]
set resets [signal_tree [[$frame_register findITerm RESET_B] getNet] RESET_B]
set enables [signal_tree [[$frame_register findITerm SCE] getNet] SCE]
set gate [$block findInst u_cg_mon.u_cell]
set core_clocks [signal_tree [[$gate findITerm CLK] getNet] CLK]
dict set signals monitor_enable [[$gate findITerm GATE] getNet]
puts "eco2: [llength $resets] nets of the monitor's reset tree, [llength $enables] of the scan enable tree and\
    [llength $core_clocks] of the ungated clock tree feed registers"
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

# Give the flops their clusters
# The flags of paths 0 and 3 take north-west flops, beside the frame registers
# that hold them set, and those of paths 1 and 2 flops in the column's middle,
# beside their samples and taps. The time base runs from the north-east corner
# along the north band and down the column, so that every carry but one
# crosses to a neighbouring cluster, and its last bit lies beside the wrap,
# which takes a flop of the column near the leaves of the monitor's clock tree.
# These are the 15 flops within reach of that tree that the function needs.
set flop_cluster {
    seen0 spare_c30 seen3 spare_c29 seen1 spare_c23 seen2 spare_c19 wrap spare_c22
    base0 spare_c34 base1 spare_c33 base2 spare_c32 base3 spare_c28 base4 spare_c27
    base5 spare_c26 base6 spare_c25 base7 spare_c24 base8 spare_c20 base9 spare_c21
}

# Take for each entry the nearest free spare of its kind
# A NOR is an o21ai with its B1 left tied high where no NOR2 is nearer. A
# buffer is a buf_2 where one lies within 100 um of the anchor, else the
# nearest of either drive.
set strong_reach [expr {100 * $dbu}]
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
        set options {buf_2 buf_1}
    } elseif {$kind eq "inv"} {
        set options {inv_2}
    } elseif {$kind in {and or}} {
        set options {a21o mux2}
    } else {
        set options [list $kind]
    }
    set best ""
    foreach option $options {
        if {$kind eq "buf" && $best ne "" && [lindex $best 0] <= $strong_reach} {
            break
        }
        if {$kind eq "flop" && [dict exists $flop_cluster $name]} {
            set inst [$block findInst [dict get $flop_cluster $name]_flop]
            set gated [dict exists [lindex $entry 3] CLK]
            if {[lsearch -exact [dict get $free flop] $inst] < 0 || (!$gated && [leaf_for $inst] eq "")} {
                error "eco2: [dict get $flop_cluster $name]_flop is taken or beyond the monitor's clock tree"
            }
            set best [list [distance [centre $inst] $target] $inst flop]
            break
        }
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
    if {$option eq "flop" && ![dict exists [lindex $entry 3] CLK]} {
        set leaf [lindex [leaf_for $inst] 1]
        dict set leaf_of $name $leaf
        dict incr leaf_room [$leaf getName] -1
    }
    puts [format "eco2: %-14s %-6s on %-22s %6.1f um from its anchor" $name $kind [$inst getName] [um $gap]]
}

# Read each design register from the copy of its output nearest its readers
# The buffers and inverter pairs that carry a register's output across the
# core give copies of it, and the change reads the one with room that lies
# nearest the spares that use it.
proc same_copies {net} {
    set found {}
    set queue [list [list $net 0 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current parity depth
        if {[dict exists $seen [$current getName]] || $depth > 6} {
            continue
        }
        dict set seen [$current getName] 1
        if {!$parity} {
            lappend found $current
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind] && \
                ![string match spare_* [$inst getName]]} {
                set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                lappend queue [list [$out getNet] [expr {$parity ^ ($kind eq "inv")}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
set readers_of {}
foreach entry $logic {
    lassign $entry name kind anchor inputs
    foreach {pin source} $inputs {
        if {[dict exists $signals $source] && ![dict exists $copies $source] && ![string match tap_in* $source]} {
            dict lappend readers_of $source [centre [dict get $chosen $name]]
        }
    }
}
dict for {source places_read} $readers_of {
    set sum_x 0
    set sum_y 0
    foreach place $places_read {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    set middle [list [expr {$sum_x / [llength $places_read]}] [expr {$sum_y / [llength $places_read]}]]
    set original [dict get $signals $source]
    set best ""
    foreach net [same_copies $original] {
        if {[input_count $net] + [llength $places_read] > 8} {
            continue
        }
        set gap [distance [driver_place $net] $middle]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best ne "" && [lindex $best 1] ne $original} {
        dict set signals $source [lindex $best 1]
        puts [format "eco2: %s is read from its copy %s, %.1f um from its readers" $source [[lindex $best 1] getName] [um [lindex $best 0]]]
    }
}

# Drive each long new net from a spare buffer beside its driver
# The spare gates have the weakest drive, and a net across to the monitor
# would be slow behind them. A design signal read far away is read through a
# spare buffer beside its driver too, so that the long wire does not load the
# design's own paths. A net whose driver has no free buffer within 150 um, or
# 350 um for a design register, is left to its driver.
set reach_limit [expr {350 * $dbu}]
set beside [expr {150 * $dbu}]
set signal_beside [expr {350 * $dbu}]
set readers {}
foreach entry $logic {
    lassign $entry name kind anchor inputs
    foreach {pin source} $inputs {
        if {$source ni {tie_high scan_enable core_clock}} {
            dict lappend readers $source [centre [dict get $chosen $name]]
        }
    }
}
dict for {name loads} $tap_of {
    foreach iterm $loads {
        dict lappend readers $name [centre [$iterm getInst]]
    }
}
# Take the design registers first, to keep the design's paths as they were,
# then the nets on the way from the wrap and the flags to the taps, which must
# reach the frame logic within the cycle, then the rest, farthest first
set order {}
dict for {source places_read} $readers {
    set owner [lindex [split $source /] 0]
    if {[dict exists $chosen $owner]} {
        set from [centre [dict get $chosen $owner]]
        set rank [expr {[regexp {^(wrap|seen\d|quiet\d|stall_n\d|tap\d)$} $owner] ? 1 : 2}]
    } elseif {[dict exists $signals $source] && ![string match tap_in* $source]} {
        set from [driver_place [dict get $signals $source]]
        set rank 0
    } else {
        continue
    }
    set farthest 0
    foreach place $places_read {
        set farthest [expr {max($farthest, [distance $from $place])}]
    }
    lappend order [list $rank [expr {-$farthest}] $source]
}
set drives {}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer $order]] {
    set source [lindex $item 2]
    set places_read [dict get $readers $source]
    set owner [lindex [split $source /] 0]
    set limit $beside
    if {[dict exists $chosen_kind $owner] && [dict get $chosen_kind $owner] eq "clock_gate"} {
        continue
    } elseif {[dict exists $chosen $owner]} {
        set from [centre [dict get $chosen $owner]]
    } elseif {[dict exists $signals $source] && ![dict exists $copies $source]} {
        set from [driver_place [dict get $signals $source]]
        set limit $signal_beside
    } else {
        continue
    }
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
            if {$gap <= $limit && ($best eq "" || $gap < [lindex $best 0])} {
                set best [list $gap $inst $option]
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        set best [list [expr {$limit + 1}] "" ""]
    }
    lassign $best gap inst option
    if {$gap > $limit} {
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
    if {$kind eq "flop"} {
        return {Q Q_N}
    } elseif {$kind eq "clock_gate"} {
        return {GCLK}
    }
    expr {$kind in {nand2 nor2 o21ai inv_1 inv_2} ? {Y} : {X}}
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
# An o21ai standing for a NOR takes the two inputs on A1 and A2. An AND of X
# and Y is an a21o with B1 left tied low, or a multiplexer that selects Y by X
# over its tied-low A0; an OR is an a21o with X on both A inputs, or a
# multiplexer that selects the tie-high cell by X over Y.
foreach entry $logic {
    lassign $entry name kind anchor inputs
    set inst [dict get $chosen $name]
    set chosen_as [dict get $chosen_kind $name]
    if {$kind eq "and"} {
        set inputs [expr {$chosen_as eq "a21o" ? [list A1 [dict get $inputs X] A2 [dict get $inputs Y]] \
            : [list S [dict get $inputs X] A1 [dict get $inputs Y]]}]
    } elseif {$kind eq "or"} {
        set inputs [expr {$chosen_as eq "a21o" ? [list A1 [dict get $inputs X] A2 [dict get $inputs X] B1 [dict get $inputs Y]] \
            : [list S [dict get $inputs X] A1 tie_high A0 [dict get $inputs Y]]}]
    }
    foreach {pin source} $inputs {
        if {$chosen_as eq "o21ai"} {
            set pin [dict get {A A1 B A2} $pin]
        }
        if {$source in {scan_enable core_clock}} {
            set trees [expr {$source eq "scan_enable" ? $enables : $core_clocks}]
            lassign [nearest_with_room $trees [centre $inst] 8] gap net
            puts [format "eco2: %s/%s takes %s at %.1f um" [$inst getName] $pin [$net getName] [um $gap]]
        } elseif {$source eq "tie_high"} {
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


set max_fanout 8
set flops {}
dict for {name inst} $chosen {
    if {[dict get $chosen_kind $name] ne "flop"} {
        continue
    }
    lappend flops $name
    set place [centre $inst]
    if {[dict exists $leaf_of $name]} {
        set net [dict get $leaf_of $name]
        reconnect [$inst findITerm CLK] $net
    } else {
        set net [[$inst findITerm CLK] getNet]
    }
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
# The flop goes between two registers that follow each other on a chain and
# hang on one leaf of the monitor's clock tree, and takes that leaf as its
# clock: the shift paths into and out of it then see no skew. The pair
# nearest the flop is taken among the leaves within reach that have room.
# Where there is none, the flop goes after the nearest register whose
# successor hangs on the monitor's tree, and the hold repair below takes any
# shift path that the skew makes too short.
set links {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    dict lappend links [[$iterm getNet] getName] $iterm
}
set pairs {}
foreach candidate [$block getInsts] {
    set clock [$candidate findITerm CLK]
    set q [$candidate findITerm Q]
    if {[string match spare_* [$candidate getName]] || $clock eq "NULL" || $q eq "NULL" || [$q getNet] eq "NULL"} {
        continue
    }
    if {[$clock getNet] ni $leaves || [llength [[$q getNet] getBTerms]]} {
        continue
    }
    set net [$q getNet]
    if {![dict exists $links [$net getName]] || [llength [dict get $links [$net getName]]] != 1} {
        continue
    }
    set next [lindex [dict get $links [$net getName]] 0]
    if {[[[$next getInst] findITerm CLK] getNet] eq [$clock getNet]} {
        lappend pairs [list $candidate $next [$clock getNet]]
    }
}
puts "eco2: [llength $pairs] chain links join two registers on one leaf of the monitor's clock tree"
set used_links {}
foreach name $flops {
    set inst [dict get $chosen $name]
    set leaf [expr {[dict exists $leaf_of $name] ? [dict get $leaf_of $name] : ""}]
    set best ""
    foreach pair [expr {$leaf eq "" ? {} : $pairs}] {
        lassign $pair candidate next net
        set link [[$candidate findITerm Q] getNet]
        if {[dict exists $used_links [$link getName]]} {
            continue
        }
        if {$net ne $leaf && ([dict get $leaf_room [$net getName]] < 1 || \
            [distance [driver_place $net] [centre $inst]] > $clock_reach)} {
            continue
        }
        set gap [distance [centre $candidate] [centre $inst]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $link $next $net]
        }
    }
    if {$best eq ""} {
        foreach link_name [dict keys $links] {
            set link [$block findNet $link_name]
            set next [lindex [dict get $links $link_name] 0]
            set driver ""
            foreach iterm [$link getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [dict exists $used_links $link_name] || [llength [dict get $links $link_name]] != 1} {
                continue
            }
            if {![[$driver getMaster] isSequential] || [string match u_host.* [plain_name $driver]] || \
                [[[$next getInst] findITerm CLK] getNet] ni $leaves} {
                continue
            }
            set gap [distance [centre $driver] [centre $inst]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $link $next $leaf]
            }
        }
        puts "eco2: [$inst getName] has no register pair on one leaf within reach, and takes the nearest link whose next register hangs on the monitor's tree"
    }
    if {$best eq ""} {
        error "eco2: no chain link for [$inst getName]"
    }
    lassign $best gap link next net
    if {$leaf ne "" && $net ne $leaf} {
        dict incr leaf_room [$leaf getName]
        dict incr leaf_room [$net getName] -1
        reconnect [$inst findITerm CLK] $net
        dict set leaf_of $name $net
    }
    dict set used_links [$link getName] 1
    reconnect $next [dict get $outputs $name/Q]
    lappend link_pins [$inst findITerm SCD] $next
    reconnect [$inst findITerm SCD] $link
    puts [format "eco2: %s joins the chain after %s, before %s, clocked by %s, %.1f um away" [$inst getName] \
        [$link getName] [plain_name [$next getInst]] [[[$inst findITerm CLK] getNet] getName] [um $gap]]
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
# Antennas are cured with metal bridges alone, since a diode would add a cell.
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
        -bridge_antennas \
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
# register's, a rerouted net can come out shorter, and a spare flop's clock
# branch slows its leaf, so a shift path can miss hold. A spare buffer beside
# the scan input then lengthens it; the check covers every scan input on a
# rerouted net and every path that misses, and is repeated on the new wires.
set hold_margin 0.03
set repairs 0
foreach name [dict keys $rerouted] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" && $iterm ni $link_pins} {
            lappend link_pins $iterm
        }
    }
}
for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    foreach iterm $link_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} {
            dict set misses $iterm $slack
        }
    }
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin -sort_by_slack] {
        set pin [get_property $path endpoint]
        regexp {^(.*)/(\w+)$} [get_full_name $pin] -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || $pin_name ne "SCD"} {
            error "eco2: hold misses at [get_full_name $pin], which no spare buffer on a scan input can mend"
        }
        dict set misses [$inst findITerm SCD] [get_property $path slack]
    }
    if {![llength $misses]} {
        break
    }
    global_route -start_incremental
    dict for {iterm slack} $misses {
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
        set owner [$iterm getInst]
        set held [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        reconnect $iterm $output
        $owner setDoNotTouch $held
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
# Route again any net over the library's load or slew limit
# The router may lengthen a neighbouring net to clear the rules around the new
# wires; such a net gets its wires taken off and routed once more.
for {set round 1} {$round <= 2} {incr round} {
    set over {}
    report_check_types -max_slew -max_capacitance -violators > $RESULTS_DIR/6_eco2.limits.txt
    set report [open $RESULTS_DIR/6_eco2.limits.txt]
    while {[gets $report line] >= 0} {
        if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco2: the limit report names $inst_name, which is no cell"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
            dict set over [$net getName] 1
        }
    }
    close $report
    if {![dict size $over]} {
        break
    }
    global_route -start_incremental
    foreach name [dict keys $over] {
        touch [$block findNet $name]
        puts "eco2: $name is over a load limit and is routed again"
    }
    route_touched
    time_routed eco2_limits$round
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
