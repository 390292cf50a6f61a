source [file join [file dirname [info script]] common.tcl]

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

read_libraries
read_db $pnr_dir/final.odb

# the model must not count the port driver into its arcs
set source [open $::env(SDC)]
set sdc [open $abstract_dir/${design}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc

# The SPEF is read again after the constraints, since their loads are timed wrongly until then.
set spef $pnr_dir/final_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $abstract_dir/${design}_$corner.sdc
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
