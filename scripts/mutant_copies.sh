# Copies of the RTL with one line changed, and bench runs on them (sourced by the mutant scripts)

# The clock gate and metal revision wrappers instantiate kit cells, whose models the kit provides.
KIT_CELL_MODELS=${KIT_CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v}

# file list of the bench with the RTL taken from the folder $1
file_list() {
  python3 -c 'import json, sys
design = json.load(open("design.json"))
print("\n".join([name.replace("rtl/", sys.argv[1], 1) for name in design["files"]] + design["bench"]["files"]))' "$1"
  printf "%s\n" $KIT_CELL_MODELS
}

# make_copy FOLDER FILE LINE ORIGINAL REPLACEMENT
# Copies rtl/ into FOLDER/rtl and replaces line LINE of FILE, which must read
# ORIGINAL after its indentation, by REPLACEMENT with the same indentation.
# Fails unless exactly that one line differs from the RTL.
make_copy() {
  local folder=$1 file=$2 line=$3 original=$4 replacement=$5
  local copy=$folder/rtl/$file indent escaped
  mkdir -p "$folder/rtl"
  cp rtl/*.sv "$folder/rtl/" || return 1
  if [ "$(sed -n "${line}p" "rtl/$file" | sed 's/^ *//')" != "$original" ]; then
    echo "line $line of rtl/$file is not: $original" >&2
    return 1
  fi
  indent=$(sed -n "${line}p" "rtl/$file" | sed 's/[^ ].*//')
  escaped=$(printf '%s' "$indent$replacement" | sed 's/[\/&]/\\&/g')
  sed -i "${line}s/.*/$escaped/" "$copy"
  [ "$(diff "rtl/$file" "$copy" | grep -c '^<')" -eq 1 ] && [ "$(diff "rtl/$file" "$copy" | grep -c '^>')" -eq 1 ]
}

# run_bench LOG FILE_LIST PLUSARGS..
# Sets outcome (pass, fail or "no verdict") and seconds (tenths) of one run.
run_bench() {
  local log=$1 list=$2 start rc
  shift 2
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  $SIM $SIM_RUN -f "$list" --top coupar_tpg_tb "$@" > "$log" 2>&1
  rc=$?
  seconds=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds="$((seconds / 10)).$((seconds % 10))"
  if [ $rc -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    outcome=pass
  elif grep -q '^test ' "$log" && grep -q 'BENCH FAIL' "$log"; then
    outcome=fail
  else
    outcome="no verdict"
  fi
}
