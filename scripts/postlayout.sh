# Shared part of the post-layout check drivers, sourced by each of them

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 2

# layout tool: any that takes OpenROAD's Tcl (see tools/README.rst)
PNR=${PNR:-openroad}
LAYOUT_STAGE=${LAYOUT_STAGE:-final}

# options
args=()
while [ $# -gt 0 ]; do
  case $1 in
    --stage) LAYOUT_STAGE=$2; shift 2 ;;
    --stage=*) LAYOUT_STAGE=${1#--stage=}; shift ;;
    *) args+=("$1"); shift ;;
  esac
done
set -- "${args[@]}"
case $LAYOUT_STAGE in
  final|place) ;;
  *) echo "unknown layout stage '$LAYOUT_STAGE', expected final or place" >&2; exit 2 ;;
esac
export LAYOUT_STAGE FLOW_HOME

# Run one Tcl script in the layout tool, with its log. A session passes only
# if it exits 0, prints no FAIL line and leaves no SPEF line unmatched.
run_tcl() {
  local log=$1 script=$2
  mkdir -p "$(dirname "$log")"
  "$PNR" -no_splash -threads "${THREADS:-4}" -exit "$script" > "$log" 2>&1
  local status=$?
  local unmatched
  unmatched=$(grep -E 'STA-(1647|1654)' "$log" | sort -u | wc -l)
  if [ $status -ne 0 ]; then
    echo "$(basename "$script") exited with $status, see $log"
    grep -E '^(FAIL|Error|\[ERROR)' "$log" | head -5
    return 1
  fi
  if grep -q '^FAIL' "$log"; then
    grep '^FAIL' "$log"
    return 1
  fi
  if [ "$unmatched" -gt 0 ]; then
    echo "FAIL: $unmatched parasitics entries name pins or nodes that the netlist lacks, see $log"
    return 1
  fi
  return 0
}
