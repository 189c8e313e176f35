# Splits the lane and top SDF of one corner into the files that the simulator
# annotates, run as:
# awk -f THIS -v out=DIR -v lane_kinds=TABLE -v top_kinds=TABLE LANE.sdf TOP.sdf
#
# The simulator applies no INTERCONNECT that ends on a port, so every wire that
# crosses a lane boundary is folded into one entry from the lane pin to its load:
# an input pin's top wire is added to the lane's own wire from that pin (one file
# per lane), and an output pin's lane wire is added to the top's wire from it.
# Wires into the top's own output ports have no load in the design and are
# dropped. The timing views of the lanes in the top's SDF are dropped too,
# because each lane copy gets the lane's own SDF.
#
# Flops that the netlist copies give models of their own (the tables list each
# such instance with its kinds) get the same cell names here. A scan_entry flop
# also loses its scan input checks, as its model does.

function unescape(name) {
  gsub(/\\/, "", name)
  return name
}

function values(line,    text) {
  text = line
  sub(/^ *\(INTERCONNECT [^ ]+ [^ ]+ /, "", text)
  sub(/\)$/, "", text)
  return text
}

# Sum of two delay lists such as "(0.8::1.1) (0.7::1.0)"
function add(first, second,    a, b, na, nb, i, pa, pb, n, sum) {
  na = split(first, a, " ")
  nb = split(second, b, " ")
  if (na == 1 && nb == 2) { a[2] = a[1]; na = 2 }
  if (nb == 1 && na == 2) { b[2] = b[1]; nb = 2 }
  sum = ""
  for (i = 1; i <= na; i++) {
    gsub(/[()]/, "", a[i])
    gsub(/[()]/, "", b[i])
    split(a[i], pa, ":")
    split(b[i], pb, ":")
    n = sprintf("(%s:%s:%s)", part(pa[1], pb[1]), part(pa[2], pb[2]), part(pa[3], pb[3]))
    sum = sum (i > 1 ? " " : "") n
  }
  return sum
}

function part(x, y) {
  if (x == "" && y == "")
    return ""
  return sprintf("%.3f", x + y)
}

function delay_max(text,    list, n, i, p, m) {
  n = split(text, list, " ")
  m = 0
  for (i = 1; i <= n; i++) {
    gsub(/[()]/, "", list[i])
    split(list[i], p, ":")
    if (p[3] + 0 > m) m = p[3] + 0
    if (p[1] + 0 > m) m = p[1] + 0
  }
  return m
}

# CELLTYPE line, given the INSTANCE line that follows it
function renamed(celltype, instance,    name) {
  name = instance
  sub(/^ *\(INSTANCE ?/, "", name)
  sub(/\)$/, "", name)
  name = unescape(name)
  kind = ""
  if ((level, name) in kind_of)
    kind = kind_of[level, name]
  if (kind == "")
    return celltype
  sub(/"\)$/, "_" kind "\")", celltype)
  return celltype
}

function read_kinds(file, which,    line, field) {
  while ((getline line < file) > 0) {
    split(line, field, " ")
    kind_of[which, field[1]] = field[2]
    listed[which]++
  }
  close(file)
}

function header(file) {
  printf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"tpg_lane\")\n (DIVIDER /)\n (TIMESCALE %s)\n", timescale > file
  printf " (CELL\n  (CELLTYPE \"tpg_lane\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n" > file
}

BEGIN {
  if (lane_kinds == "" || top_kinds == "") {
    print "gatesim_sdf_split: lane_kinds and top_kinds must be set" > "/dev/stderr"
    exit 2
  }
  read_kinds(lane_kinds, "lane")
  read_kinds(top_kinds, "top")
  level = ""
  check_pattern = "^ *\\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) "
}

FNR == 1 {
  level = level == "" ? "lane" : "top"
  target = out "/" (level == "lane" ? "tpg_lane" : "coupar_tpg") ".sdf"
  printf "" > target
  in_cell = 0
}

/^ \(TIMESCALE / {
  scale = $0
  sub(/^ \(TIMESCALE /, "", scale)
  sub(/\)$/, "", scale)
  if (timescale != "" && scale != timescale) {
    print "gatesim_sdf_split: the two SDF files differ in TIMESCALE" > "/dev/stderr"
    exit 2
  }
  timescale = scale
}

# Cell blocks are held until their INSTANCE line, so that lane views can be
# dropped and flops renamed.
/^ \(CELL$/ {
  in_cell = 1
  dropping = 0
  kind = ""
  next
}

in_cell && /^  \(CELLTYPE / {
  celltype = $0
  next
}

in_cell && /^  \(INSTANCE/ {
  if (level == "top" && celltype ~ /"tpg_lane"/) {
    dropping = 1
    counts["lane views dropped"]++
    next
  }
  line = renamed(celltype, $0)
  if (kind != "")
    renames[level]++
  print " (CELL\n" line "\n" $0 > target
  next
}

dropping {
  if ($0 ~ /^ \)$/)
    in_cell = 0
  next
}

in_cell && /^ *\(INTERCONNECT / {
  source = $2
  sink = $3
  delay = values($0)
  if (level == "lane" && sink !~ /\//) {
    lane_output[sink] = delay
    counts["lane output wires"]++
    next
  }
  if (level == "lane" && source !~ /\//) {
    inputs++
    input_pin[inputs] = source
    input_load[inputs] = sink
    input_delay[inputs] = delay
    counts["lane input wires"]++
    next
  }
  if (level == "top" && sink ~ /^u_lane[0-7]\//) {
    top_to_lane[sink] = delay
    counts["top wires into lane pins"]++
    next
  }
  if (level == "top" && sink !~ /\//) {
    counts["top output port wires dropped"]++
    if (delay_max(delay) > port_wire_max)
      port_wire_max = delay_max(delay)
    next
  }
  if (level == "top" && source ~ /^u_lane[0-7]\//) {
    pin = source
    sub(/^u_lane[0-7]\//, "", pin)
    if (pin in lane_output) {
      $0 = sprintf("    (INTERCONNECT %s %s %s)", source, sink, add(lane_output[pin], delay))
      counts["lane output wires folded"]++
    }
  }
  print > target
  next
}

in_cell && /^ \)$/ {
  in_cell = 0
  print > target
  next
}

in_cell && kind ~ /scan_entry/ && $0 ~ check_pattern && $0 ~ /edge SI\)/ {
  scan_checks[level]++
  next
}

in_cell && kind ~ /first_stage/ && $0 ~ check_pattern {
  checks[level]++
}

in_cell && kind ~ /reset_stage/ && $0 ~ /^ *\((RECOVERY|REMOVAL|RECREM) / {
  releases[level]++
}

{
  print > target
}

END {
  # lane input pins: one file per lane copy
  for (lane = 0; lane < 8; lane++) {
    file = out "/tpg_lane.boundary" lane ".sdf"
    header(file)
    for (i = 1; i <= inputs; i++) {
      key = "u_lane" lane "/" input_pin[i]
      delay = input_delay[i]
      if (key in top_to_lane) {
        delay = add(top_to_lane[key], delay)
        used[key] = 1
        counts["lane input wires folded"]++
      }
      printf "    (INTERCONNECT %s %s %s)\n", input_pin[i], input_load[i], delay > file
    }
    printf "   )\n  )\n )\n)\n" > file
    close(file)
  }
  for (key in top_to_lane)
    if (!(key in used))
      counts["top wires into lane pins without load"]++

  for (which in listed)
    if (renames[which] != listed[which]) {
      printf "gatesim_sdf_split: %d of %d listed %s flops found\n", renames[which], listed[which], which > "/dev/stderr"
      exit 2
    }
  printf "scan input checks dropped lane %d\n", scan_checks["lane"]
  printf "scan input checks dropped top %d\n", scan_checks["top"]
  printf "first_stage checks lane %d\n", checks["lane"]
  printf "first_stage checks top %d\n", checks["top"]
  printf "reset_stage release checks lane %d\n", releases["lane"]
  printf "reset_stage release checks top %d\n", releases["top"]
  for (name in counts)
    printf "%s %d\n", name, counts[name]
  printf "top output port wire max %.3f\n", port_wire_max
}
