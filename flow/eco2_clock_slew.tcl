# Clock edges at the typical corner on the changed layout
#
# The change hangs spare clock gates on leaves of the ungated clock tree, each
# by a branch that loads the leaf's buf_2 driver. Sign-off holds every
# register's clock pin to 150 ps of slew at the typical corner, which the
# stage's own slow and fast timing does not show. This step times the stage's
# layout with the typical library on the stage's own extracted wires, lists
# every register and clock-gate clock pin above 145 ps, and names the ungated
# leaves among their nets, so that the stage can leave them out of its taps.
# It fails when any pin is over, or when it reads no clock pin at all.

source flow/config.tcl
source flow/common.tcl

set limit 0.145
read_liberty $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $MACRO_MASTERS {
    read_liberty $KIT_DIR/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints_strict
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set pins 0
set over {}
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set mterm [$iterm getMTerm]
        set clock_pin [expr {[$mterm getSigType] eq "CLOCK" || \
            ([string match *lgcp* [$master getName]] && [$mterm getName] eq "CLK")}]
        if {!$clock_pin || ![$master isSequential] && ![string match *lgcp* [$master getName]]} {
            continue
        }
        incr pins
        set slew [get_property [get_pins [$inst getName]/[$mterm getName]] slew_max]
        if {$slew > $limit} {
            set net [[$iterm getNet] getName]
            lappend over [list $slew [$inst getName]/[$mterm getName] $net]
            if {[string match clknet_leaf_*_clk $net]} {
                dict set leaves $net 1
            }
        }
    }
}
if {!$pins} {
    error "eco2_clock_slew: no register clock pin found in $::env(ECO_DB)"
}
set handle [open $::env(ECO_REPORT) w]
puts $handle "# clock pins over [expr {$limit * 1000}] ps at the typical corner (written by flow/eco2_clock_slew.tcl)"
foreach item [lsort -real -decreasing -index 0 $over] {
    lassign $item slew pin net
    puts $handle [format "%.1f ps %s on %s" [expr {$slew * 1000}] $pin $net]
}
close $handle
set handle [open $::env(ECO_AVOID) a]
foreach net [dict keys $leaves] {
    puts $handle $net
}
close $handle
puts "eco2_clock_slew: $pins register clock pins, [llength $over] over [expr {$limit * 1000}] ps, on the ungated leaves [join [dict keys $leaves] {, }]"
if {[llength $over]} {
    exit 3
}
