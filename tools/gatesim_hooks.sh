# Readers of the simulator's annotation report, status file and violation table,
# sourced by scripts/gatesim_sdf from $GATESIM_HOOKS

# One line per annotated SDF file, in the form
#   file=F scope=S cells=M/T missing=N mismatched=N delays=A/T wires=A/T
#   unresolved=N checks=A/T skipped=N errors=N infeasible=N macros=M/T
#   annotatable=N (instances below the scope, 0 where not reported)
sdf_summary() {
  awk '
    function numbers(text) {
      gsub(/[^0-9]+/, " ", text)
      sub(/^ /, "", text)
      return text
    }
    /^\[sdf\] / {
      file = $2
      scope = $0
      sub(/.*scope /, "", scope)
      sub(/\).*/, "", scope)
      count = split($0, part, /; /)
      head = part[1]
      sub(/.*cells /, "", head)
      split(numbers(head), cell, " ")
      split(numbers(part[2]), delay, " ")
      split(numbers(part[3]), wire, " ")
      split(numbers(part[4]), check, " ")
      skipped = numbers(part[7])
      errors = numbers(part[8])
      ntc = part[9]
      sub(/.*, /, "", ntc)
      split(numbers(ntc), infeasible, " ")
      macros = "0/0"
      annotatable = 0
      for (i = 10; i <= count; i++)
        if (part[i] ~ /^macro shells: /) {
          split(numbers(part[i]), shell, " ")
          macros = shell[1] "/" shell[2]
        }
        else if (part[i] ~ /^coverage: /) {
          split(numbers(part[i]), cover, " ")
          annotatable = cover[2]
        }
      printf "file=%s scope=%s cells=%s/%s missing=%s mismatched=%s delays=%s/%s wires=%s/%s unresolved=%s checks=%s/%s skipped=%s errors=%s infeasible=%s macros=%s annotatable=%s\n", \
        file, scope, cell[1], cell[2], cell[3], cell[4], delay[2], delay[1], wire[2], wire[1], wire[3], \
        check[2], check[1], skipped, errors, infeasible[1], macros, annotatable
    }' "$1"
}

# Entries that the simulator could not apply, summed over every file
sdf_left_out() {
  awk '/^poppy: warning: .*: [0-9]+ entries were not applied/ {
         for (i = 1; i <= NF; i++) if ($(i + 1) == "entries") total += $i
       }
       END { print total + 0 }' "$1"
}

# How the run ended and at which time: "finish TIME", "timeout TIME" or
# "stop TIME"
run_end() {
  if [ -s "$1" ]; then
    sed -n 2p "$1"
  else
    echo "none 0"
  fi
}

# Violations, one a line: time, instance, cell, check
violations() {
  if [ -f "$1" ]; then
    tail -n +2 "$1" | cut -f1-4
  fi
}
