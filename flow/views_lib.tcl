# Extracted parasitics from views_spef.tcl, one file per corner. The reader takes the file's own divider,
# since a bar keeps the slashes of the flat names whole.
proc read_parasitics {prefix corners} {
  foreach corner $corners {
    set spef ${prefix}_$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
