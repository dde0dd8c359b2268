# global_connect skips dont_touch cells (ODB-0383), which are the revision byte's tie cells and the spare
# gates, so they are let go while it runs.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

proc check_supplies {} {
  set open {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supplies: [llength $open] supply pins on no net, first [lrange $open 0 4]"
  }
  puts "supplies: every supply pin of $count instances is on a net"
}
