# Models of the synchronizer flops, made from the kit's flop models, run as:
# awk -f THIS -v cells="NAME ..." KIT_SEQ_MODELS.v
#
# NAME_first_stage is a first synchronizer stage. A violation of its setup,
# hold, recovery or removal check drives its output to a random level, drawn
# from the simulator's seed, until its next clock edge. The stage is expected
# to go metastable, and the design must tolerate either level. A width
# violation still gives x, because the clock of the stage is clean.
#
# NAME_reset_stage is a later stage of a reset synchronizer. Its recovery and
# removal checks on the asynchronous reset are still reported but give no x.
# Its data input holds the reset level while the reset is released, so the
# stage leaves reset at that same level whichever edge comes first.
#
# NAME_scan_entry takes its scan input from a scan lockup latch, whose data
# comes from another clock domain. In the functional mode scan_en is 0 and the
# scan input is not used, so its checks give no x. Kinds combine, as in
# NAME_first_stage_scan_entry.

function fail(message) {
  print "gatesim_cells: " message > "/dev/stderr"
  failed = 1
  exit 2
}

BEGIN {
  count = split(cells, wanted, " ")
  for (i = 1; i <= count; i++) {
    name = wanted[i]
    kind = name
    sub(/^.*_ASAP7_75t_(R|L|SL)_/, "", kind)
    base = substr(name, 1, length(name) - length(kind) - 1)
    kit = base
    sub(/_ASAP7_75t_(L|SL)$/, "_ASAP7_75t_R", kit)
    if (kind !~ /^(first_stage|reset_stage)?(_?scan_entry)?$/ || kind == "")
      fail("no model kind in " name)
    needed[kit] = 1
  }
}

/^module / {
  module = $2
  in_module = module in needed
  if (in_module)
    text[module] = ""
}

in_module {
  text[module] = text[module] $0 "\n"
}

/^endmodule/ {
  in_module = 0
}

function resolution(source,    lines) {
  lines = "\t// random level after a violation, until the next clock edge\n"
  lines = lines "\treg resolving = 1'b0;\n\treg resolved;\n"
  lines = lines "\talways @(notifier) begin\n\t\t#0.001;\n\t\tresolved = $urandom % 2;\n\t\tresolving = 1'b1;\n\tend\n"
  lines = lines "\talways @(posedge delayed_CLK) resolving = 1'b0;\n"
  if (source ~ /delayed_RESETN/)
    lines = lines "\talways @(negedge delayed_RESETN) resolving = 1'b0;\n"
  if (source ~ /delayed_SETN/)
    lines = lines "\talways @(negedge delayed_SETN) resolving = 1'b0;\n"
  lines = lines "\tassign int_fwire_IQN = resolving ? resolved : int_fwire_held;\n"
  return lines
}

END {
  if (failed)
    exit 2
  for (i = 1; i <= count; i++) {
    name = wanted[i]
    kind = name
    sub(/^.*_ASAP7_75t_(R|L|SL)_/, "", kind)
    base = substr(name, 1, length(name) - length(kind) - 1)
    kit = base
    sub(/_ASAP7_75t_(L|SL)$/, "_ASAP7_75t_R", kit)
    if (!(kit in text))
      fail("no kit model " kit " for " name)

    first_stage = kind ~ /first_stage/
    reset_stage = kind ~ /reset_stage/
    scan_entry = kind ~ /scan_entry/
    lines = split(text[kit], line, "\n")
    udp = 0
    moved = 0
    model = ""
    for (j = 1; j < lines; j++) {
      current = line[j]
      if (current ~ /^module /)
        sub(/^module [A-Za-z0-9_]+/, "module " name, current)
      if (current ~ /^\treg notifier;$/) {
        if (first_stage)
          current = current "\n\treg width_notifier;\n\twire int_fwire_held;"
        if (reset_stage)
          current = current "\n\treg release_notifier;"
        if (scan_entry)
          current = current "\n\treg scan_notifier;"
      }
      if (first_stage && current ~ /\(int_fwire_IQN, notifier, /) {
        sub(/\(int_fwire_IQN, notifier, /, "(int_fwire_held, width_notifier, ", current)
        current = current "\n" resolution(text[kit])
        udp++
      }
      if (first_stage && current ~ /\$width /) {
        sub(/ notifier\);/, " width_notifier);", current)
        moved++
      }
      if (reset_stage && (current ~ /\$recovery / || (current ~ /\$hold / && current ~ /(RESETN|SETN)/))) {
        sub(/ notifier\);/, " release_notifier);", current)
        moved++
      }
      if (scan_entry && current ~ /\$setuphold / && current ~ /edge SI/) {
        sub(/ notifier,/, " scan_notifier,", current)
        moved++
      }
      model = model current "\n"
    }
    if (first_stage && udp != 1)
      fail(kit " has no single state table fed by its notifier")
    if (moved == 0)
      fail(kit " has no check for the " kind " model to change")
    printf "`timescale 1ns/1ps\n`celldefine\n%s`endcelldefine\n\n", model
  }
}
