# Copy of a final netlist for simulation, run as:
# awk -f THIS -v cells=LIST -v kinds=TABLE NETLIST NETLIST
#
# Fill and tap cells are left out. Some flops take the cell names of their own
# models, NAME_KIND with one or more kinds:
#   first_stage  first stage of a synchronizer (instance name matches the
#                regular expression in FIRST_STAGES)
#   reset_stage  later stage of a reset synchronizer (RESET_STAGES)
#   scan_entry   scan input driven by a scan lockup latch
# The cell names so made are appended to the file cells, and each renamed
# instance with its kinds to the file kinds.

BEGIN {
  first = ENVIRON["FIRST_STAGES"]
  later = ENVIRON["RESET_STAGES"]
  if (first == "" || later == "" || cells == "" || kinds == "") {
    print "gatesim_netlist: FIRST_STAGES, RESET_STAGES, cells and kinds must be set" > "/dev/stderr"
    exit 2
  }
  printf "" > kinds
}

FNR == 1 {
  pass++
}

# first pass: the outputs of the scan lockup latches
pass == 1 && /^ *DLL[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) +scan_lockup_[^ ]* +\(/ {
  in_latch = 1
}

pass == 1 && in_latch && /\.Q\(/ {
  net = $0
  sub(/.*\.Q\(/, "", net)
  sub(/\).*/, "", net)
  lockup_output[net] = 1
  latches++
}

pass == 1 && in_latch && /\);$/ {
  in_latch = 0
}

pass == 1 {
  next
}

/^ *(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$/ {
  physical++
  next
}

# flops are held until their last line, where the scan input is known
/^ *(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) +\\[^ ]+ +\(/ {
  in_flop = 1
  held = ""
  cell = $1
  name = $2
  sub(/^\\/, "", name)
  scan_input = ""
}

in_flop {
  held = held $0 "\n"
  if ($0 ~ /\.SI\(/) {
    scan_input = $0
    sub(/.*\.SI\(/, "", scan_input)
    sub(/\).*/, "", scan_input)
  }
  if ($0 !~ /\);$/)
    next
  in_flop = 0
  kind = ""
  if (name ~ first)
    kind = "_first_stage"
  else if (name ~ later)
    kind = "_reset_stage"
  if (scan_input in lockup_output)
    kind = kind "_scan_entry"
  if (kind != "") {
    sub(cell, cell kind, held)
    made[cell kind] = 1
    print name, substr(kind, 2) > kinds
    count[kind]++
  }
  printf "%s", held
  next
}

{
  print
}

END {
  for (cell in made)
    print cell >> cells
  printf "physical cells left out %d\n", physical > "/dev/stderr"
  printf "scan lockup latches %d\n", latches > "/dev/stderr"
  for (kind in count)
    printf "flops %s %d\n", substr(kind, 2), count[kind] > "/dev/stderr"
}
