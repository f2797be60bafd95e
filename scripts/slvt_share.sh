#!/usr/bin/env bash
# Share of SLVT cells (names ending in _SL) among the standard cells of netlists and databases.
# Without arguments it reads each level's synthesized netlist and its latest database.
# Usage: scripts/slvt_share.sh [NETLIST.v|DATABASE.odb ...]
set -uo pipefail
cd "$(dirname "$0")/.."

limit=35
files=("$@")
if [[ ${#files[@]} -eq 0 ]]; then
  for level in corr_partition ndola_corr; do
    database=build/$level/placed.odb
    [[ -f build/$level/final/final.odb ]] && database=build/$level/final/final.odb
    files+=("build/$level/synth/synth.v" "$database")
  done
fi

# Masters of the standard cell instances, without fillers, taps and decaps
masters() {
  case $1 in
    *.odb)
      printf '%s\n' "read_db $1" \
        'foreach inst [[ord::get_db_block] getInsts] {' \
        '  set master [$inst getMaster]' \
        '  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { puts "cell [$master getName]" }' \
        '}' | openroad -no_init -no_splash -threads 1 2>&1 | awk '$1 == "cell" { print $2 }'
      ;;
    *)
      awk '$1 ~ /_ASAP7_75t_(R|L|SL)$/ && $1 !~ /^(TAPCELL|FILLER|DECAP)/ { print $1 }' "$1"
      ;;
  esac
}

failed=0
figures=()
for file in "${files[@]}"; do
  if [[ ! -f $file ]]; then
    figures+=("$file missing")
    failed=1
    continue
  fi
  read -r total slvt < <(masters "$file" | awk '{ total++ } /_SL$/ { slvt++ } END { print total + 0, slvt + 0 }')
  if [[ $total -eq 0 ]]; then
    figures+=("$file has no standard cells")
    failed=1
    continue
  fi
  figures+=("$(awk -v f="$file" -v s="$slvt" -v t="$total" 'BEGIN { printf "%s %.1f%% (%d of %d)", f, 100 * s / t, s, t }')")
  if ((100 * slvt > limit * total)); then
    failed=1
  fi
done

summary=$(printf '%s, ' "${figures[@]}")
if [[ $failed -eq 0 ]]; then
  echo "slvt_share PASS (limit $limit%): ${summary%, }"
else
  echo "slvt_share FAIL (limit $limit%): ${summary%, }"
  exit 1
fi
