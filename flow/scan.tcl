# Scan insertion

# Swap each flop for its scan twin, with the scan enable on SCE and its own
# output on SCD until the chains are stitched
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set twins {
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    }
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan: the netlist has no scan_en net"
    }
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $twins $master]} {
            set inst [replace_master $inst [$db findMaster [dict get $twins $master]]]
            incr swapped
        } elseif {[string match sg13g2_sdf* $master]} {
            incr kept
        } else {
            continue
        }
        foreach pin {SCE SCD} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [output_net $inst]
    }
    remove_unloaded_drivers
    puts "scan: swapped $swapped flops, $kept were scan flops already"
}

# Replace an instance by one of another master under the same name
# The scan twin has more pins than the flop, which swapMaster refuses.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

# Return the net on a flop's Q, made if the output is open
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Remove tie cells and buffers whose outputs nothing reads any more
proc remove_unloaded_drivers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^sg13g2_(tie|buf_|inv_)} [$master getName]]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {$net ne "NULL" && ([$net getBTermCount] > 0 || [$net getITermCount] > 1)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    if {$removed} {
        puts "scan: removed $removed cells left without loads"
    }
}

# Trace a clock net back to the port that drives it
proc clock_port {net} {
    global scan_clock_of_net
    set start $net
    if {[info exists scan_clock_of_net($start)]} {
        return $scan_clock_of_net($start)
    }
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    set scan_clock_of_net($start) $port
    return $port
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Turn flops into stops of a chain, each a place and the flops taken there
# The flops inside a coefficient channel make one stop at its mouth. They are
# taken out along the lower register band and back along the upper one, so that
# the chain enters and leaves the channel through its mouth and never crosses a
# macro stack, which is closed to vertical routes.
proc scan_stops {flops} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set channels {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend channels [$blockage getBBox]
        }
    }
    set stops {}
    set inside {}
    foreach flop $flops {
        lassign [centre_of $flop] x y
        set found -1
        for {set index 0} {$index < [llength $channels]} {incr index} {
            set box [lindex $channels $index]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            lappend stops [list $x $y [list $flop]]
        } else {
            dict lappend inside $found $flop
        }
    }
    dict for {index members} $inside {
        set box [lindex $channels $index]
        set mouth [expr {[$box xMin] == [$core xMin] ? [$box xMax] : [$box xMin]}]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set lower {}
        set upper {}
        foreach flop $members {
            lassign [centre_of $flop] x y
            if {$y < $middle} {
                lappend lower [list $flop [expr {abs($x - $mouth)}]]
            } else {
                lappend upper [list $flop [expr {abs($x - $mouth)}]]
            }
        }
        set order [concat [lmap entry [lsort -integer -index 1 $lower] { lindex $entry 0 }] \
            [lmap entry [lsort -integer -decreasing -index 1 $upper] { lindex $entry 0 }]]
        lappend stops [list $mouth $middle $order]
    }
    return $stops
}

# Order stops up one half of their area and down the other, in bands that
# alternate direction, so that each chain starts and ends at the south edge
proc order_stops {stops band} {
    set xs {}
    foreach stop $stops {
        lappend xs {*}[lrepeat [llength [lindex $stop 2]] [lindex $stop 0]]
    }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach stop $stops {
        lassign $stop x y flops
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend up [list $flops $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            lappend down [list $flops $row [expr {$row % 2 ? $x : -$x}]]
        }
    }
    set up [lsort -integer -index 2 $up]
    set up [lsort -integer -index 1 $up]
    set down [lsort -integer -index 2 $down]
    set down [lsort -integer -decreasing -index 1 $down]
    concat {*}[lmap entry $up { lindex $entry 0 }] {*}[lmap entry $down { lindex $entry 0 }]
}

# Cut a domain's stops into slabs by x, of about equal flop counts, and order each slab
proc domain_chains {flops count band} {
    set stops [lsort -integer -index 0 [scan_stops $flops]]
    set total [llength $flops]
    set chains {}
    set slab {}
    set taken 0
    foreach stop $stops {
        lappend slab $stop
        incr taken [llength [lindex $stop 2]]
        if {$taken >= ([llength $chains] + 1) * $total / $count && [llength $chains] < $count - 1} {
            lappend chains [order_stops $slab $band]
            set slab {}
        }
    }
    lappend chains [order_stops $slab $band]
    return $chains
}

# Name of a synchronizer's second stage for its first stage, else empty
proc second_stage_name {name} {
    if {![string match *stage1_q* $name]} {
        return ""
    }
    set base [lindex [split $name \$] 0]
    string map {stage1_q stage2_q} $base
}

# Stitch the chains by location after a first global placement
# Each domain gets its own chains. A synchronizer's first stage goes straight
# ahead of its second stage, so that its output feeds only that flop and no
# chain ends on it.
proc scan_stitch {} {
    global SCAN_CHAINS_CORE SCAN_CHAINS_HOST SCAN_BAND_HEIGHT SCAN_HOP_LENGTH
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($SCAN_BAND_HEIGHT * $dbu)}]

    # Sort the scan flops by domain
    set domains {clk {} hclk {}}
    set first_stages {}
    set by_base {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $port]} {
            error "scan: [$inst getName] is clocked from '$port', not from clk or hclk"
        }
        set name [$inst getName]
        dict set by_base [lindex [split $name \$] 0] $inst
        if {[second_stage_name $name] ne ""} {
            lappend first_stages $inst
        } else {
            dict lappend domains $port $inst
        }
    }

    # Order the chains of each domain
    set chains [concat \
        [domain_chains [dict get $domains clk] $SCAN_CHAINS_CORE $band] \
        [domain_chains [dict get $domains hclk] $SCAN_CHAINS_HOST $band]]

    # Put each first stage ahead of its second stage
    foreach inst $first_stages {
        set partner [second_stage_name [$inst getName]]
        set placed 0
        if {[dict exists $by_base $partner]} {
            set target [dict get $by_base $partner]
            for {set index 0} {$index < [llength $chains]} {incr index} {
                set chain [lindex $chains $index]
                set at [lsearch -exact $chain $target]
                if {$at >= 0} {
                    lset chains $index [linsert $chain $at $inst]
                    set placed 1
                    break
                }
            }
        }
        if {!$placed} {
            error "scan: [$inst getName] has no second stage in its domain"
        }
    }

    # Wire scan_in, the flops and scan_out of each chain
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: chain $index has no scan_in or scan_out port"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $net
            set net [output_net $inst]
        }
        if {[$scan_out getNet] ne "NULL"} {
            $scan_out disconnect
        }
        $scan_out connect $net
        set domain [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
        puts [format "scan: chain %d on %-4s %5d flops, ends at %s" $index $domain [llength $chain] [[lindex $chain end] getName]]
    }
    remove_unloaded_drivers

    # Buffer each long hop at the flop that drives it
    # A chain crosses from one part of the core to another in a few hops. The
    # buffer keeps such a wire off the flop's functional output.
    set reach [expr {round($SCAN_HOP_LENGTH * $dbu)}]
    set buffered 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        foreach inst $chain next [lrange $chain 1 end] {
            lassign [centre_of $inst] x y
            if {$next ne ""} {
                set load [$next findITerm SCD]
                lassign [centre_of $next] load_x load_y
            } else {
                set load $scan_out
                set box [$scan_out getBBox]
                set load_x [$box xMin]
                set load_y [$box yMin]
            }
            if {abs($x - $load_x) + abs($y - $load_y) > $reach} {
                incr buffered
                buffer_scan_hop "scan_hop_$buffered" [[$inst findITerm Q] getNet] $load $x $y
            }
        }
    }
    puts "scan: buffered $buffered hops longer than $SCAN_HOP_LENGTH um"
}

# Move one load of a net behind a new buffer placed at the given point
proc buffer_scan_hop {name net load x y} {
    global SCAN_HOP_BUFFER
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $SCAN_HOP_BUFFER]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set hop [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $hop
    $load disconnect
    $load connect $hop
}
