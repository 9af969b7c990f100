#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "scripts/mutant_miter.sh --patch FILE --miter FILE --top MODULE --harness FILE [--environment FILE]"
  echo "                        --rtl FILE.. [--define NAME] [--timeout SECONDS]"
  exit 2
}

patch_file=""
miter=""
top=""
harness=""
environment=""
rtl=()
defines=""
timeout_s=3600
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --miter) miter=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --harness) harness=$2; shift 2 ;;
    --environment) environment=$2; shift 2 ;;
    --rtl) rtl+=("$2"); shift 2 ;;
    --define) defines="$defines -D $2"; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$patch_file" ] && [ -n "$miter" ] && [ -n "$top" ] && [ -n "$harness" ] && [ ${#rtl[@]} -gt 0 ] || usage
for file in "$patch_file" "$miter" "$harness" ${environment:+"$environment"} "${rtl[@]}"; do
  [ -f "$file" ] || { echo "mutant miter: no file $file"; exit 2; }
done
command -v sby > /dev/null || { echo "mutant miter: sby is not installed"; exit 2; }

name=$(basename "$patch_file" .patch)
mkdir -p "${PROOF_BUILD:-build/proofs}"
variant=$(echo "$defines" | sed 's/ -D /_/g')
work=$(realpath "${PROOF_BUILD:-build/proofs}")/${name}${variant}_miter
rm -rf "$work"
mkdir -p "$work/mutant"

# MUTATED COPY
# The copy's modules and its harness take the prefix mutant_, so that both copies are read together.
cp -r rtl "$work/mutant/rtl"
patch -p1 -s -d "$work/mutant" < "$patch_file" || { echo "mutant miter: $patch_file does not apply"; exit 2; }
modules=$(grep -ho '^module [A-Za-z_0-9]*' "${rtl[@]}" "$harness" | awk '{print $2}' | sort -u | paste -sd'|')
golden_files=(rtl/voq_pkg.sv)
mutant_files=()
for file in "${rtl[@]}"; do
  golden_files+=("$file")
  sed -E "s/\b($modules)\b/mutant_\1/g" "$work/mutant/$file" > "$work/mutant_$(basename "$file")"
  mutant_files+=("$work/mutant_$(basename "$file")")
done
golden_files+=("$harness")
sed -E "s/\b($modules)\b/mutant_\1/g" "$harness" > "$work/mutant_$(basename "$harness")"
mutant_files+=("$work/mutant_$(basename "$harness")")

# JOB
# The checks of the RTL itself are taken out, so that only the miter's assertions are proved.
{
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo -n "read_slang -D FORMAL$defines"
  for file in "${golden_files[@]}" "${mutant_files[@]}" "$miter"; do echo -n " $(basename "$file")"; done
  echo " --top $top"
  echo "select -set miter_checks a:src=$(basename "$miter")*"
  echo "chformal -assert -remove * @miter_checks %d"
  [ -n "$environment" ] && echo "read_verilog -formal -overwrite $(basename "$environment")"
  echo "hierarchy -top $top"
  echo "prep -top $top"
  echo "flatten"
  echo "prep -top $top"
  echo "check -assert"
  echo
  echo "[files]"
  for file in "${golden_files[@]}" "${mutant_files[@]}" "$miter" ${environment:+"$environment"}; do realpath "$file"; done
} > "$work/$name.sby"

(cd "$work" && timeout "$timeout_s" sby -f "$name.sby" > sby.log 2>&1)
status=$?
verdict=$(grep -ho 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
case "$verdict" in
  PASS) echo "$name: proved, the mutation changes no output of $top"; exit 0 ;;
  FAIL) echo "$name: not equivalent, the mutation changes an output of $top (trace in $work/$name)"; exit 1 ;;
  *) echo "$name: undecided (sby exit $status, ${verdict:-no verdict}), not a proof"; exit 2 ;;
esac
