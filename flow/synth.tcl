yosys -import
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
source [file dirname [info script]]/$block/setup.tcl
file mkdir $build/reports

# READ
if {[string trim $::env(FLOW_RTL_FILES)] eq ""} {
  error "no RTL files: design.json names none or cannot be read"
}
foreach lib $libs(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $::env(FLOW_THREADS)]
foreach directory $::env(FLOW_RTL_INCLUDES) {
  lappend slang_args -I $directory
}
foreach define $::env(FLOW_RTL_DEFINES) {
  lappend slang_args -D $define
}
foreach cell [list $macro_cell sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# LANE HIERARCHY
# Lanes, band contexts and the shared units stay modules of their own, so that equal registers are never
# merged across lanes and every cell keeps its instance path for the placement regions. The rest is flattened.
# The reader names each elaborated module after its instance path, which is shortened to module and index.
foreach base $synth_kept_modules {
  set listed [split [string trim [tee -q -s result.string select -list ${base}\$*]] "\n"]
  set modules [lsearch -all -inline -not $listed */*]
  if {![llength $modules]} {
    error "no instance of $base to keep"
  }
  foreach module $modules {
    set name $base
    if {[regexp {\[([0-9]+)\]\.[^.]+$} $module -> index]} {
      set name ${base}_$index
    } elseif {[llength $modules] > 1} {
      error "module $module has no instance index"
    }
    yosys rename $module $name
    chtype -map $module $name
    setattr -mod -set keep_hierarchy 1 $name
  }
}
hierarchy -top $design

# COARSE
synth -flatten -top $design -booth -run :fine
opt -purge

# FINE
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $libs(slow) 0] {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay with the lookahead mapper; on this kit it meets timing where the default script falls short.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_abc_driver"
puts $file "set_load $synth_abc_load_ff"
close $file
abc -D $synth_period_ps -liberty [lindex $libs(slow) 0] {*}$dont_use_args -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $build/reports/synth.check.rpt check -assert -mapped
tee -o $build/reports/synth.stat.rpt stat -top $design {*}[concat {*}[lmap lib $libs(slow) {list -liberty $lib}]]
# Every kept module has exactly one instance, so cells are counted over all modules.
proc count_cells {args} {
  set listed [string trim [tee -q -s result.string select -list {*}$args]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set all_cells [count_cells t:sg13g2_* t:$macro_cell]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tie*]
set macros [count_cells t:$macro_cell]
set summary [format "synth cells %d, without buffers and ties %d (buffers %d, ties %d, macros %d)" \
  $all_cells [expr {$all_cells - $buffers - $ties}] $buffers $ties $macros]
puts $summary
set file [open $build/reports/synth.cells.rpt w]
puts $file $summary
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v
