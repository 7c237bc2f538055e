# Gate netlist of a stage, without the ports that the reference lacks

source [file join [file dirname [info script]] common.tcl]

read_stage $::env(NETLIST_STAGE)

set block [ord::get_db_block]
foreach pattern $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST_FILE)
