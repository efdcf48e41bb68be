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
# The count runs on the monitor's clock. Bit k toggles when bits 0 to k-1
# are all set, and the wrap registers the AND of all ten, so each carry is an
# AND of the bits below it. A ripple of nine weak spare gates across the
# column misses the cycle, so the carries come from a prefix network of
# two-input gates, four levels deep: NANDs of pairs on the flops' true
# outputs, NORs of those and of the flops' inverted outputs, NANDs again, and
# NORs for the last two. A carry that one gate gives inverted meets the
# inverted output of its bit at the XOR, so no inverter is needed; one AND of
# a true and an inverted input is a multiplexer that passes the inverted
# input or the tie-high cell. An inverter beside the wrap gives its
# complement to the flags.
dict set anchors base [list [expr {900 * $dbu}] [expr {280 * $dbu}]]
dict set anchors middle [list [expr {960 * $dbu}] [expr {620 * $dbu}]]
lappend logic [list base0 flop base {D base0/Q_N}]
for {set bit 1} {$bit < 10} {incr bit} {
    lappend logic [list base$bit flop base [list D base_sum$bit]]
}
lappend logic [list wrap flop middle {D base_p90}]
# Pairs, then the first four and the next four, then each carry
lappend logic [list base_n10 nand2 base1 {A base0/Q B base1/Q}]
lappend logic [list base_n32 nand2 base3 {A base2/Q B base3/Q}]
lappend logic [list base_n54 nand2 base5 {A base4/Q B base5/Q}]
lappend logic [list base_n76 nand2 base7 {A base6/Q B base7/Q}]
lappend logic [list base_n98 nand2 base9 {A base8/Q B base9/Q}]
lappend logic [list base_p20 nor base2 {A base_n10 B base2/Q_N}]
lappend logic [list base_p30 nor base3 {A base_n10 B base_n32}]
lappend logic [list base_p64 nor base6 {A base_n54 B base6/Q_N}]
lappend logic [list base_p74 nor base7 {A base_n54 B base_n76}]
lappend logic [list base_n40 nand2 base4 {A base_p30 B base4/Q}]
lappend logic [list base_n50 mux2 base5 {S base_p30 A1 base_n54 A0 tie_high}]
lappend logic [list base_n60 nand2 base6 {A base_p30 B base_p64}]
lappend logic [list base_n70 nand2 base7 {A base_p30 B base_p74}]
lappend logic [list base_p80 nor base8 {A base_n70 B base8/Q_N}]
lappend logic [list base_p90 nor wrap {A base_n70 B base_n98}]
# The sums: a bit's true output with a true carry, its inverted one with an
# inverted carry
lappend logic [list base_sum1 xor2 base1 {A base1/Q B base0/Q}]
lappend logic [list base_sum2 xor2 base2 {A base2/Q_N B base_n10}]
lappend logic [list base_sum3 xor2 base3 {A base3/Q B base_p20}]
lappend logic [list base_sum4 xor2 base4 {A base4/Q B base_p30}]
lappend logic [list base_sum5 xor2 base5 {A base5/Q_N B base_n40}]
lappend logic [list base_sum6 xor2 base6 {A base6/Q_N B base_n50}]
lappend logic [list base_sum7 xor2 base7 {A base7/Q_N B base_n60}]
lappend logic [list base_sum8 xor2 base8 {A base8/Q_N B base_n70}]
lappend logic [list base_sum9 xor2 base9 {A base9/Q B base_p80}]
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

# Take the spares for the flags' gates before the time base's, so that the
# gates of each path's home cluster serve its flag
set first {}
set flags {}
set rest {}
foreach entry $logic {
    set name [lindex $entry 0]
    if {[regexp {^(seen|idle_or_sample|seen_next|quiet|stall_n)\d$} $name]} {
        lappend flags $entry
    } elseif {[regexp {^(base|wrap)} $name]} {
        lappend rest $entry
    } else {
        lappend first $entry
    }
}
set logic [concat $first $flags $rest]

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
# A spare flop's clock pin is wired to a leaf net of the monitor's tree, so
# that it is clocked with the registers of that leaf. The branch must keep the
# clock's slew within the limit, so its length follows the leaf's driver:
# 520 um from a buf_8, 200 um from a buf_4 and 120 um from a buf_2.
set clock_reach [dict create sg13g2_buf_16 [expr {450 * $dbu}] sg13g2_buf_8 [expr {520 * $dbu}] \
    sg13g2_buf_4 [expr {200 * $dbu}] sg13g2_buf_2 [expr {120 * $dbu}]]
set leaf_room {}
foreach net $leaves {
    dict set leaf_room [$net getName] [expr {8 - [input_count $net]}]
}
proc reach_of {net} {
    global clock_reach
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            return [expr {[dict exists $clock_reach $master] ? [dict get $clock_reach $master] : 0}]
        }
    }
    return 0
}
proc leaf_for {inst} {
    global leaves leaf_room
    set best ""
    foreach net $leaves {
        if {[dict get $leaf_room [$net getName]] < 1} {
            continue
        }
        set gap [distance [driver_place $net] [centre $inst]]
        if {$gap <= [reach_of $net] && ($best eq "" || $gap < [lindex $best 0])} {
            set best [list $gap $net]
        }
    }
    return $best
}


proc clock_options {inst} {
    global leaves
    set options {}
    foreach net $leaves {
        if {[distance [driver_place $net] [centre $inst]] <= [reach_of $net]} {
            lappend options $net
        }
    }
    return $options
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

proc drives_gate {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Time the ungated leaves on release 3.0's extracted wires, at the slow corner
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/6_start.spef
read_spef -corner slow $RESULTS_DIR/6_start.spef
set leaf_arrival {}
foreach net $core_clocks {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_arrival [$net getName] \
                [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            puts [format "eco2: ungated leaf %s at %s, clocked at %.3f ns, %d loads%s" [$net getName] \
                [join [lmap value [driver_place $net] {format %.0f [um $value]}] " "] [dict get $leaf_arrival [$net getName]] \
                [input_count $net] [expr {[drives_gate $net] ? ", root gates among them" : ""}]]
        }
    }
}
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

# Give the flops their clusters and clocks
# The flags of paths 1 and 2 and the wrap take the flops of their home
# clusters in the column's middle, beside the flags' gates; those of paths 0
# and 3 take north-west flops, beside the frame registers that hold them set.
# The time base takes the column's other flops near the ungated clock tree,
# from its south end up, in pairs of neighbours, and the two of its north
# end near the monitor's tree.
#
# Each flop gets the monitor's clock. The north-west flags and the north end
# hang on a leaf of the monitor's tree beside them. The rest of the column
# lies out of that tree's reach, but the ungated tree runs down it, and its
# leaves that feed registers alone come at about the latency of the
# monitor's leaves less a gate's delay. A flop there takes its cluster's
# spare clock gate, clocked from such a leaf and enabled by the root gate's
# enable ORed with scan_en, since the spare gate has no test enable: that is
# the monitor's clock, gated as the root gate gates it, and each gate drives
# only the flop of its own cluster. The gates of the column's south and north
# share one OR each, within the fanout limit.
set flop_cluster {
    base0 spare_c11 base1 spare_c12 base2 spare_c14 base3 spare_c20 base4 spare_c22
    base5 spare_c24 base6 spare_c25 base7 spare_c26 base8 spare_c27 base9 spare_c28
    wrap spare_c21 seen0 spare_c30 seen3 spare_c29 seen1 spare_c23 seen2 spare_c19
}
set flop_clock {
    base0 south base1 south base2 south base3 south wrap south seen2 south
    base4 north base5 north base6 north base7 north seen1 north
    base8 leaf base9 leaf seen0 leaf seen3 leaf
}
set gated_flops {}
set updated {}
foreach entry $logic {
    lassign $entry name kind anchor inputs
    if {[dict exists $flop_clock $name] && [dict get $flop_clock $name] ne "leaf"} {
        set clock [dict get $flop_clock $name]
        set entry [list $name $kind $anchor [concat $inputs [list CLK gate_$name]]]
        lappend gated_flops $name
    }
    lappend updated $entry
}
set logic $updated
proc cluster_centre {names} {
    global block flop_cluster
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [centre [$block findInst [dict get $flop_cluster $name]_flop]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}
foreach group {south north} {
    set names {}
    dict for {name clock} $flop_clock {
        if {$clock eq $group} {
            lappend names $name
        }
    }
    if {[llength $names] > 8} {
        error "eco2: [llength $names] spare clock gates share the $group enable, more than 8"
    }
    dict set anchors enable_$group [cluster_centre $names]
    lappend logic [list enable_$group or enable_$group [list X monitor_enable Y scan_enable]]
    foreach name $names {
        lappend logic [list gate_$name clock_gate $name [list GATE enable_$group CLK core_clock]]
    }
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
        if {$kind eq "clock_gate" && [dict exists $flop_cluster $anchor]} {
            set inst [$block findInst [dict get $flop_cluster $anchor]_clock_gate]
            if {$inst ne "NULL" && [lsearch -exact [dict get $free clock_gate] $inst] >= 0} {
                set best [list [distance [centre $inst] $target] $inst clock_gate]
                break
            }
        }
        if {$kind eq "flop" && [dict exists $flop_cluster $name]} {
            set inst [$block findInst [dict get $flop_cluster $name]_flop]
            set gated [dict exists [lindex $entry 3] CLK]
            if {[lsearch -exact [dict get $free flop] $inst] < 0 || (!$gated && [leaf_for $inst] eq "" && [clock_options $inst] eq "")} {
                error "eco2: [dict get $flop_cluster $name]_flop is taken or beyond the monitor's clock tree"
            }
            set best [list [distance [centre $inst] $target] $inst flop]
            break
        }
        foreach inst [dict get $free $option] {
            if {$option eq "flop" && [leaf_for $inst] eq ""} {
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
    if {$option eq "flop" && ![dict exists [lindex $entry 3] CLK] && ![dict exists $flop_cluster $name]} {
        set leaf [lindex [leaf_for $inst] 1]
        dict set leaf_of $name $leaf
        dict incr leaf_room [$leaf getName] -1
    }
    puts [format "eco2: %-14s %-6s on %-22s %6.1f um from its anchor" $name $kind [$inst getName] [um $gap]]
}

# Give the table's flops their clock nets, those with the fewest nets in reach first
set pending {}
dict for {name cluster} $flop_cluster {
    if {$name in $gated_flops} {
        continue
    }
    set inst [dict get $chosen $name]
    lappend pending [list [llength [clock_options $inst]] $name]
}
foreach item [lsort -integer -index 0 $pending] {
    set name [lindex $item 1]
    puts "eco2: $name on [[dict get $chosen $name] getName] has [lindex $item 0] clock nets in reach"
    set found [leaf_for [dict get $chosen $name]]
    if {$found eq ""} {
        error "eco2: no net of the monitor's clock tree with room within reach of [[dict get $chosen $name] getName]"
    }
    dict set leaf_of $name [lindex $found 1]
    dict incr leaf_room [[lindex $found 1] getName] -1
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
# 350 um for a design register, is left to its driver. The buffer takes the
# loads more than 150 um from the driver; the near ones stay on the driver,
# out of the long wire's slow edge.
set reach_limit [expr {350 * $dbu}]
set near_reader [expr {150 * $dbu}]
set drive_from {}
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
# Take the nets on the way from the wrap and the flags to the taps first,
# which must reach the frame logic within the cycle, then the design
# registers, to keep the design's paths as they were, then the rest,
# farthest first. A design register's copy only shields the design's own
# paths, so it takes a buf_1 where one is free, and leaves the buf_2 cells to
# the change's own long nets.
set order {}
dict for {source places_read} $readers {
    set owner [lindex [split $source /] 0]
    if {[dict exists $chosen $owner]} {
        set from [centre [dict get $chosen $owner]]
        set rank [expr {[regexp {^(wrap|seen\d|quiet\d|stall_n\d|tap\d)$} $owner] ? 0 : 2}]
    } elseif {[dict exists $signals $source] && ![string match tap_in* $source]} {
        set from [driver_place [dict get $signals $source]]
        set rank 1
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
    if {([dict exists $chosen_kind $owner] && [dict get $chosen_kind $owner] eq "clock_gate") || [string match clock_* $owner]} {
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
    foreach option [expr {$limit == $signal_beside ? {buf_1 buf_2} : {buf_2 buf_1}}] {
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
    dict set drive_from $source $from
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
# Each spare clock gate takes an ungated leaf of its own, so that no leaf
# gains more than one long branch, and one that feeds registers alone: the
# leaves that feed the root gates come early, by the depth of the trees
# behind those gates. Among those within 450 um it takes the one whose clock
# arrives first, counting 1 ps for each micron of branch, in the order of the
# list: the time base's low bits first, whose carries run through every
# higher bit to the wrap.
set gate_taps {}
# The clock-slew step after this stage names the leaves whose clock pins a
# branch took over the typical corner's limit; a second round leaves them out.
set avoid_taps {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set handle [open $::env(ECO_AVOID)]
    foreach name [split [read $handle] \n] {
        if {[string trim $name] ne ""} {
            dict set avoid_taps [string trim $name] 1
            puts "eco2: the ungated leaf [string trim $name] takes no spare clock gate"
        }
    }
    close $handle
}
set tap_reach [expr {450 * $dbu}]
set tap_cost 0.001
proc earliest_leaf {place} {
    global core_clocks gate_taps tap_reach tap_cost dbu leaf_arrival avoid_taps
    set best ""
    foreach net $core_clocks {
        if {[dict exists $gate_taps [$net getName]] || [drives_gate $net] || [input_count $net] >= 8 || \
            [dict exists $avoid_taps [$net getName]]} {
            continue
        }
        set gap [distance [driver_place $net] $place]
        if {$gap > $tap_reach} {
            continue
        }
        set arrival [dict get $leaf_arrival [$net getName]]
        set cost [expr {$arrival + $tap_cost * $gap / $dbu}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $gap $net $cost $arrival]
        }
    }
    if {$best eq ""} {
        error "eco2: no ungated leaf with room within [um $tap_reach] um of [um [lindex $place 0]] [um [lindex $place 1]]"
    }
    puts [format "eco2: ungated leaf %s, clocked at %.3f ns, %.1f um away" [[lindex $best 1] getName] [lindex $best 3] [um [lindex $best 0]]]
    return [lrange $best 0 1]
}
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
            if {$source eq "scan_enable"} {
                lassign [nearest_with_room $enables [centre $inst] 8] gap net
            } else {
                lassign [earliest_leaf [centre $inst]] gap net
                dict set gate_taps [$net getName] 1
            }
            puts [format "eco2: %s/%s takes %s at %.1f um" [$inst getName] $pin [$net getName] [um $gap]]
        } elseif {$source eq "tie_high"} {
            regexp {^(spare_c\d+)_} [$inst getName] -> cluster
            set net [$block findNet ${cluster}_tie_high_0]
            if {$net eq "NULL"} {
                error "eco2: no tie-high net in cluster $cluster"
            }
        } elseif {[dict exists $drives $source] && $name ne [dict get $drives $source] && \
            [distance [centre $inst] [dict get $drive_from $source]] > $near_reader} {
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
    foreach iterm $loads {
        set driver $name
        if {[dict exists $drives $name] && [distance [centre [$iterm getInst]] [dict get $drive_from $name]] > $near_reader} {
            set driver [dict get $drives $name]
        }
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
# Where there is none, as for a flop behind a spare clock gate, the flop goes
# between the nearest two registers of the core clock that follow each other
# on a chain, and the hold repair below takes any shift path that the skew
# makes too short.

# Follow a clock net up through buffers and clock gates to its source net
set root_cache {}
proc clock_root {net} {
    global root_cache
    if {$net eq "NULL"} {
        return ""
    }
    set start [$net getName]
    if {[dict exists $root_cache $start]} {
        return [dict get $root_cache $start]
    }
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net ""
            break
        }
    }
    set root [expr {$net eq "" ? "" : [$net getName]}]
    dict set root_cache $start $root
    return $root
}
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
    if {$name in $gated_flops} {
        continue
    }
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
            [distance [driver_place $net] [centre $inst]] > [reach_of $net])} {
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
                [clock_root [[$driver findITerm CLK] getNet]] ne "clk" || \
                [clock_root [[[$next getInst] findITerm CLK] getNet]] ne "clk"} {
                continue
            }
            set gap [distance [centre $driver] [centre $inst]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $link $next $leaf]
            }
        }
        puts "eco2: [$inst getName] has no register pair on one leaf within reach, and takes the nearest link between registers of the core clock"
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

# Stitch the flops behind spare clock gates into short stretches of a chain
# Their clocks come later than the design's registers around them, so each
# one between two design registers would need hold buffers, and a chain link
# across the column would load its flop's output, which the change's setup
# paths start from. They go in groups of up to four neighbours, each group
# one after another between the two registers of the core clock nearest its
# first flop, in the order of a walk to the nearest neighbour: only the entry
# to a stretch sees the design's earlier clock, and its exit runs from a late
# clock to an early one, which costs setup alone.
proc chain_link_near {place} {
    global links used_links block
    set best ""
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
            [clock_root [[$driver findITerm CLK] getNet]] ne "clk" || \
            [clock_root [[[$next getInst] findITerm CLK] getNet]] ne "clk"} {
            continue
        }
        set gap [distance [centre $driver] $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $link $next]
        }
    }
    if {$best eq ""} {
        error "eco2: no chain link near [um [lindex $place 0]] [um [lindex $place 1]]"
    }
    return $best
}
set group_reach [expr {250 * $dbu}]
set left $gated_flops
while {[llength $left]} {
    # Start from the southmost flop left, and take its nearest neighbours
    set start [lindex [lsort -integer -index 1 [lmap name $left {list $name [lindex [centre [dict get $chosen $name]] 1]}]] 0 0]
    set group [list $start]
    set others [lsearch -all -inline -not -exact $left $start]
    foreach item [lsort -integer -index 1 [lmap name $others {list $name [distance [centre [dict get $chosen $start]] [centre [dict get $chosen $name]]]}]] {
        if {[llength $group] < 4 && [lindex $item 1] <= $group_reach} {
            lappend group [lindex $item 0]
        }
    }
    set left [lmap name $left {expr {$name in $group ? [continue] : $name}}]
    # Walk the group from the flop nearest its link
    lassign [chain_link_near [centre [dict get $chosen $start]]] gap link next
    set link_driver ""
    foreach iterm [$link getITerms] {
        if {[$iterm isOutputSignal]} {
            set link_driver [$iterm getInst]
        }
    }
    set here [centre $link_driver]
    set stretch {}
    set rest $group
    while {[llength $rest]} {
        set nearest [lindex [lsort -integer -index 1 [lmap name $rest {list $name [distance $here [centre [dict get $chosen $name]]]}]] 0 0]
        lappend stretch $nearest
        set here [centre [dict get $chosen $nearest]]
        set rest [lsearch -all -inline -not -exact $rest $nearest]
    }
    dict set used_links [$link getName] 1
    set previous $link
    foreach name $stretch {
        set inst [dict get $chosen $name]
        reconnect [$inst findITerm SCD] $previous
        lappend link_pins [$inst findITerm SCD]
        set previous [dict get $outputs $name/Q]
    }
    reconnect $next $previous
    lappend link_pins $next
    puts [format "eco2: %s join the chain after %s, before %s, %.1f um from the first" [join $stretch ", "] \
        [$link getName] [plain_name [$next getInst]] [um $gap]]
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
for {set round 1} {$round <= 6} {incr round} {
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
            if {$best ne "" && [lindex $best 0] <= 150 * $dbu} {
                break
            }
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

# Keep to half of the spares: at most 17 clusters' worth of each cell
set per_master {}
dict for {name inst} $chosen {
    dict incr per_master [[$inst getMaster] getName]
}
dict for {master count} $per_master {
    puts "eco2: $count of the 35 spare $master cells used"
    if {$count > 17} {
        error "eco2: $count spare $master cells used, more than 17 clusters' worth"
    }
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
