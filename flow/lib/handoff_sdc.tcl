# One mode's constraints as the final database resolves them, for chip integration

source [file join [file dirname [info script]] setup.tcl]

# The parasitics are read ahead of the constraints, as sign-off reads them, so
# that the reference pins are chosen on the extracted clock trees.
set ::clock_tree_built 1
read_libraries {ss ff}
read_db $out_dir/final/$design.odb
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final/$design.spef
}
# The hand-off keeps the authored case values: the flow frees test_mode in its
# shift sessions for its own timer only.
set ::keep_case_values 1
read_constraints

set file $::env(HANDOFF_SDC)
write_sdc $file.new

# The driving cell is written with the slow library's name, which a session at
# the fast corner does not have. It is named without its library, so that the
# file reads at any corner.
set channel [open $file.new]
set text [read $channel]
close $channel
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
set channel [open $file w]
puts -nonewline $channel $text
close $channel
file delete $file.new
