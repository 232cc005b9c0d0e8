# usage: EQUIV_DB=DB EQUIV_NETLIST=FILE EQUIV_COMPARED=FILE laypnr -exit tools/equiv_netlist.tcl
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# fill and tap cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# The chain ends leave through an AND with test_mode, where the RTL ties
# scan_out to 0, so the compared copy has no scan outputs.
set removed 0
foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} continue
    odb::dbBTerm_destroy $port
    incr removed
}
if {$removed == 0} {
    error "no scan_out port in $::env(EQUIV_DB)"
}
write_verilog -remove_cells $physical $::env(EQUIV_COMPARED)
puts "equivalence netlist: [llength [$block getInsts]] instances, [llength $physical] physical masters left out, $removed scan outputs removed"
