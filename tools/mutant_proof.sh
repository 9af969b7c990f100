#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "tools/mutant_proof.sh --patch FILE --top MODULE [--param NAME=VALUE] --clock PORT.. --reset PORT=LEVEL.."
  echo "                      [--const PORT=VALUE] [--budget SECONDS]"
  exit 2
}

patch_file=""
top=""
params=()
clocks=()
resets=()
constants=()
budget=900
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --param) params+=("-G" "$2"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --reset) resets+=("$2"); shift 2 ;;
    --const) constants+=("$2"); shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$patch_file" ] && [ -n "$top" ] && [ ${#clocks[@]} -gt 0 ] && [ ${#resets[@]} -gt 0 ] || usage
[ -f "$patch_file" ] || { echo "mutant proof: no patch $patch_file"; exit 2; }

PLATFORM_DIR="${PLATFORM_DIR:-build/platform/asap7}"
[ -d "$PLATFORM_DIR/lib/NLDM" ] || { echo "mutant proof: no libraries in $PLATFORM_DIR, run make platform"; exit 2; }
platform=$(realpath "$PLATFORM_DIR")
name=$(basename "$patch_file" .patch)
mkdir -p "${PROOF_BUILD:-build/proofs}"
work=$(realpath "${PROOF_BUILD:-build/proofs}")/$name
rm -rf "$work"
mkdir -p "$work/mutant" "$work/synthesis/inputs" "$work/claim/inputs"

# The first Liberty file sets the units, and the macro's comes last.
libs=()
for lib in asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeregfile_64x64.lib; do
  libs+=("$platform/lib/NLDM/$lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=("--lib" "$lib"); done

# MUTATED COPY
cp -r rtl "$work/mutant/rtl"
patch -p1 -s -d "$work/mutant" < "$patch_file" || { echo "mutant proof: $patch_file does not apply"; exit 2; }
rtl_files() {
  echo "$1/voq_pkg.sv"
  ls "$1"/*.sv | grep -v '/voq_pkg\.sv$'
}
mapfile -t golden_rtl < <(rtl_files rtl)
mapfile -t mutant_rtl < <(rtl_files "$work/mutant/rtl")

# REFERENCES AND NETLIST
gatesyn ref --top "$top" "${params[@]}" "${lib_flags[@]}" -o "$work/claim/inputs/golden.v" "${golden_rtl[@]}" \
  > "$work/golden_ref.log" 2>&1 || { tail -5 "$work/golden_ref.log"; exit 2; }
gatesyn ref --top "$top" "${params[@]}" "${lib_flags[@]}" -o "$work/synthesis/inputs/mutant_rtl.v" "${mutant_rtl[@]}" \
  > "$work/mutant_ref.log" 2>&1 || { tail -5 "$work/mutant_ref.log"; exit 2; }
# Registers keep their names, as in the flow's synthesis, so that the checker can pair each one. Left
# free, synthesis joins registers that always hold the same value, and the checker finds no partner.
{
  for lib in "${libs[@]}"; do echo "read_liberty $lib"; done
  echo "set_thread_count 4"
  echo "set_design_rules -same_polarity"
  echo "set_register_policy keep"
  echo "set_keep_registers"
  for param in "${params[@]}"; do [ "$param" != "-G" ] && echo "read_rtl -parameter $param"; done
  echo "read_rtl -top $top ${mutant_rtl[*]}"
  echo "synthesize -period 1176 -provable -stages $work/synthesis/inputs/stages"
  echo "write_netlist $work/synthesis/inputs/mutant.v"
} > "$work/mutant_synthesis.tcl"
gatesyn "$work/mutant_synthesis.tcl" > "$work/synthesis.log" 2>&1 || { tail -5 "$work/synthesis.log"; exit 2; }
cp "$work/synthesis/inputs/mutant.v" "$work/claim/inputs/mutant.v"
cp -r "$work/synthesis/inputs/stages" "$work/claim/inputs/stages"
touch "$work/claim/inputs/golden.v.boxes" "$work/synthesis/inputs/mutant_rtl.v.boxes"

# JOBS
# The mutated netlist is proved against its own RTL first, so that the claim
# rests on the mutation and not on synthesis.
yaml_list() { local IFS=,; echo "[$*]"; }
yaml_map() {
  local out="" item
  for item in "$@"; do out="$out${out:+, }${item%%=*}: ${item#*=}"; done
  echo "{$out}"
}
write_job() {
  local folder=$1 golden=$2
  {
    echo "input_paths:"
    echo "  - ['inputs/$golden', 'inputs/$golden.boxes']"
    echo "  - ['inputs/mutant.v', 'inputs/$golden.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: $(yaml_list "${libs[@]}")"
    echo "mode: reset"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "clock: $(yaml_list "${clocks[@]}")"
    echo "reset: $(yaml_map "${resets[@]}")"
    echo "reset_cycles: 2"
    [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
    [ ${#constants[@]} -gt 0 ] && echo "constants: $(yaml_map "${constants[@]}")"
    echo "hints: [inputs/stages]"
    echo "threads: 4"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$work/$folder/job.yaml"
}
write_job synthesis mutant_rtl.v
write_job claim golden.v

# The checker refuses paths through a link and inputs in its own folder.
run_job() {
  (cd "$work/$1" && eqcheck --config job.yaml > run.log 2>&1)
  local status=$?
  echo "$name $1: $(grep -h 'Verdict' "$work/$1/run.log" | tail -1 | sed 's/^.*\] //')"
  return $status
}
run_job synthesis
status=$?
if [ $status -ne 0 ]; then
  echo "$name: the mutated netlist is not proved against its own RTL (exit $status), no claim"
  exit 2
fi
run_job claim
status=$?
case $status in
  0) echo "$name: proved, the mutation changes no output of $top" ;;
  1) echo "$name: not equivalent, the mutation changes an output of $top" ;;
  *) echo "$name: undecided (exit $status), not a proof" ;;
esac
exit $status
