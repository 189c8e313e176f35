# Top timing view of the scan shift mode at one corner, from the final top

source [file join [file dirname [info script]] setup.tcl]

set view [dict get {slow ss fast ff} $::env(VIEW)]
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_libraries $view
read_db $out_dir/6_final.odb

# constraints without port drivers
# The view is written from a copy of the SDC with its set_driving_cell line
# removed, so that no port driver can reach the view, whatever the
# skip_port_drivers branch of the SDC does.
set channel [open $::env(SDC)]
set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] ""]
close $channel
set channel [file tempfile sdc_copy ${design}_shift.sdc]
puts -nonewline $channel $text
close $channel
read_constraints $sdc_copy
file delete $sdc_copy
read_spef $out_dir/final/$design.spef

write_timing_model -library_name ${design}_shift_$::env(VIEW) \
  $out_dir/final/${design}_shift_$::env(VIEW).lib
