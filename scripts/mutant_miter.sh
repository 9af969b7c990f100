#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "scripts/mutant_miter.sh --patch FILE|none --miter FILE --top MODULE --harness FILE [--environment FILE]"
  echo "                        --rtl FILE.. [--name NAME] [--define NAME] [--engine pdr|induction]"
  echo "                        [--engine cover] [--depth STEPS] [--timeout SECONDS]"
  echo "With a patch the miter holds the RTL and its mutated copy (modules prefixed mutant_); with none it"
  echo "holds the RTL alone. Exit 0: every assertion of the miter proved; 1: one fails (trace kept);"
  echo "2: no answer or no run, which is not a proof. The engine cover instead reaches every cover"
  echo "statement within the depth (exit 0) or not (exit 1)."
  exit 2
}

patch_file=""
miter=""
top=""
harness=""
environment=""
rtl=()
name=""
defines=""
engine="pdr"
depth=8
timeout_s=3600
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --miter) miter=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --harness) harness=$2; shift 2 ;;
    --environment) environment=$2; shift 2 ;;
    --rtl) rtl+=("$2"); shift 2 ;;
    --name) name=$2; shift 2 ;;
    --define) defines="$defines -D $2"; shift 2 ;;
    --engine) engine=$2; shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$patch_file" ] && [ -n "$miter" ] && [ -n "$top" ] && [ -n "$harness" ] && [ ${#rtl[@]} -gt 0 ] || usage
case "$engine" in pdr|induction|cover) ;; *) usage ;; esac
if [ "$patch_file" = none ]; then
  [ -n "$name" ] || { echo "mutant miter: --patch none needs --name"; exit 2; }
  patch_file=""
fi
for file in ${patch_file:+"$patch_file"} "$miter" "$harness" ${environment:+"$environment"} "${rtl[@]}"; do
  [ -f "$file" ] || { echo "mutant miter: no file $file"; exit 2; }
done
command -v sby > /dev/null || { echo "mutant miter: sby is not installed"; exit 2; }

[ -n "$name" ] || name=$(basename "$patch_file" .patch)
mkdir -p "${PROOF_BUILD:-build/proofs}"
variant=$(echo "$defines" | sed 's/ -D /_/g')
work=$(realpath "${PROOF_BUILD:-build/proofs}")/${name}${variant}_miter
rm -rf "$work"
mkdir -p "$work"

golden_files=(rtl/voq_pkg.sv "${rtl[@]}" "$harness")
mutant_files=()
if [ -n "$patch_file" ]; then
  # MUTATED COPY
  # The copy's modules and its harness take the prefix mutant_, so that both copies are read together.
  mkdir -p "$work/mutant"
  cp -r rtl "$work/mutant/rtl"
  patch -p1 -s -d "$work/mutant" < "$patch_file" || { echo "mutant miter: $patch_file does not apply"; exit 2; }
  modules=$(grep -ho '^module [A-Za-z_0-9]*' "${rtl[@]}" "$harness" | awk '{print $2}' | sort -u | paste -sd'|')
  for file in "${rtl[@]}"; do
    sed -E "s/\b($modules)\b/mutant_\1/g" "$work/mutant/$file" > "$work/mutant_$(basename "$file")"
    mutant_files+=("$work/mutant_$(basename "$file")")
  done
  sed -E "s/\b($modules)\b/mutant_\1/g" "$harness" > "$work/mutant_$(basename "$harness")"
  mutant_files+=("$work/mutant_$(basename "$harness")")
fi

# JOB
# The checks of the RTL itself are taken out, so that only the miter's assertions are proved. The
# engine pdr searches for an inductive invariant itself; induction (k-induction with Yices) needs the
# miter to state one in its assertions. cover searches traces that reach the cover statements.
{
  echo "[options]"
  if [ "$engine" = cover ]; then echo "mode cover"; else echo "mode prove"; fi
  echo "multiclock on"
  [ "$engine" != pdr ] && echo "depth $depth"
  echo
  echo "[engines]"
  if [ "$engine" = pdr ]; then echo "abc pdr"; else echo "smtbmc yices"; fi
  echo
  echo "[script]"
  echo -n "read_slang -D FORMAL$defines"
  for file in "${golden_files[@]}" ${mutant_files[@]+"${mutant_files[@]}"} "$miter"; do echo -n " $(basename "$file")"; done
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
  for file in "${golden_files[@]}" ${mutant_files[@]+"${mutant_files[@]}"} "$miter" ${environment:+"$environment"}; do
    realpath "$file"
  done
} > "$work/$name.sby"

start=$(date +%s)
(cd "$work" && timeout "$timeout_s" sby -f "$name.sby" > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -ho 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | sed 's/DONE (//')
if [ "$engine" = cover ]; then
  holds="every cover statement of $top reached within $depth steps"
  fails="a cover statement of $top not reached within $depth steps"
elif [ -n "$patch_file" ]; then
  holds="the mutation changes no output of $top"
  fails="the mutation changes an output of $top"
else
  holds="every assertion of $top holds"
  fails="an assertion of $top fails"
fi
case "$verdict" in
  PASS) echo "$name$variant: passed in $seconds s, $holds"; exit 0 ;;
  FAIL) echo "$name$variant: failed in $seconds s, $fails (log in $work/sby.log)"; exit 1 ;;
  *) echo "$name$variant: undecided after $seconds s (sby exit $status, ${verdict:-no verdict}), not a proof"; exit 2 ;;
esac
