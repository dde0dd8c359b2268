# Supply connections of a saved database. The first cell that matches FLOW_OPEN_SUPPLY has its supply pins
# disconnected first, the bad input on which the check must fail.
source [file dirname [info script]]/lib.tcl
source $flow_dir/supplies.tcl

read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_OPEN_SUPPLY)]} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(FLOW_OPEN_SUPPLY) [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set inst [[ord::get_db_block] findInst [lindex [lsort $names] 0]]
  puts "supplies: disconnecting [$inst getName]"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
}
check_supplies
