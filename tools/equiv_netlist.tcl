# Placed netlist for the equivalence check

read_db $::env(LAYOUT_DB)

# Take the scan outputs off, which the RTL ties low
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "equiv: removed $removed scan outputs"

write_verilog $::env(EQUIV_NETLIST)
