# Extracted parasitics from views_spef.tcl, one file per corner.
proc read_parasitics {prefix corners} {
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
