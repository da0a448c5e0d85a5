#!/bin/sh
# IR solver test case: every variant of make_case.py through run.tcl, one table at the end
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/ir_solver}
openroad=${OPENROAD:-openroad}
variants="full split cells centred"

mkdir -p "$out"
python3 "$here/make_case.py" "$out"

for variant in $variants; do
  if ! IR_CASE="$out" IR_VARIANT=$variant "$openroad" -no_splash -exit -threads 1 "$here/run.tcl" \
      > "$out/$variant.log" 2>&1; then
    echo "$variant: openroad failed, see $out/$variant.log" >&2
    exit 1
  fi
  if ! grep -q "^summary $variant " "$out/$variant.log"; then
    echo "$variant: no summary line in $out/$variant.log" >&2
    exit 1
  fi
done

# Figures of every variant, then the V5 current by M6 group side by side
echo "load 60 mW at 0.7 V, 85.714 mA"
printf '%-8s %8s %8s %6s %11s %10s %10s %10s\n' variant drop_% drop_mV cuts v5_gross_mA row_max_mA row_min_mA cut_max_mA
for variant in $variants; do
  grep "^summary $variant " "$out/$variant.log" |
    awk '{printf "%-8s %8s %8s %6s %11s %10s %10s %10s\n", $2, $4, $6, $8, $10, $12, $14, $16}'
done
echo
printf '%6s' y_um
for variant in $variants; do printf ' %9s' "$variant"; done
echo
for variant in $variants; do
  awk -v variant=$variant '$1 == variant && $2 ~ /^[0-9.]+$/ {print $2, $4}' "$out/$variant.log" > "$out/$variant.rows"
done
set -- $(for variant in $variants; do echo "$out/$variant.rows"; done)
paste -d' ' "$@" | awk '{printf "%6s", $1; for (i = 2; i <= NF; i += 2) printf " %9s", $i; print ""}'
