#!/bin/bash
# Flat timing on damaged copies of the sign-off outputs: each copy must fail for its own reason.
# usage: run_cases.sh SLICE_DIR [TOP_DIR] [-- options for the slice's runs of flat_timing.py]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
slice=$(cd "$1" && pwd)
shift
top=
if [ $# -gt 0 ] && [ "$1" != -- ]; then
  top=$(cd "$1" && pwd)
  shift
fi
[ "${1:-}" = -- ] && shift
work=$root/build/checks/flat_timing/cases
rm -rf "$work"
mkdir -p "$work"
cd "$root"
passed=0
failed=0

# A copy of a level's outputs, with links to the files that stay as they are
level_copy() {
  mkdir -p "$work/$1/layout" "$work/$1/parasitics"
  ln -s "$2/layout/final.v" "$work/$1/layout/final.v"
  for spef in "$2"/parasitics/*.spef; do ln -s "$spef" "$work/$1/parasitics/"; done
}

# case name, expected exit, line that must appear, then flat_timing.py's options
run() {
  local name=$1 status=$2 line=$3
  shift 3
  local output result
  output=$(python3 scripts/flat_timing.py --corners SS --modes func --jobs 1 --out "$work/$name/run" "$@" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $name (exit $result): $(grep -m1 "$line" <<<"$output" | cut -c1-160)"
  else
    failed=$((failed + 1))
    echo "not as expected: $name (exit $result)"
    echo "$output"
  fi
}

# The slice alone passes as it is.
run slice 0 "^PASS flat:func/SS" --config signoff/pac_slice.toml --top pac_slice --level "pac_slice=$slice" "$@"

# An instance whose cell has no timing view
level_copy unlinked "$slice"
rm "$work/unlinked/layout/final.v"
sed '0,/^ INVx1_ASAP7_75t_R /s//INVx1_ASAP7_75t_X /' "$slice/layout/final.v" > "$work/unlinked/layout/final.v"
run unlinked 1 "connected instances have no timing view" --config signoff/pac_slice.toml --top pac_slice --level "pac_slice=$work/unlinked" "$@"

# Parasitics that stop a tenth of the way before the end of the nets
level_copy short_spef "$slice"
rm "$work/short_spef/parasitics/SS.spef"
nets=$(grep -c '^\*D_NET' "$slice/parasitics/SS.spef")
awk -v keep=$((nets * 9 / 10)) '/^\*D_NET/ { count++ } count <= keep' "$slice/parasitics/SS.spef" > "$work/short_spef/parasitics/SS.spef"
run short_spef 1 "drivers without parasitics, by level: pac_slice" --config signoff/pac_slice.toml --top pac_slice --level "pac_slice=$work/short_spef" "$@"

# No parasitics at all for the corner
level_copy no_spef "$slice"
rm "$work/no_spef/parasitics/SS.spef"
run no_spef 1 "pac_slice has no SS.spef" --config signoff/pac_slice.toml --top pac_slice --level "pac_slice=$work/no_spef" "$@"

# A negative setup slack
run tight_setup 1 "worst setup slack -" --config signoff/pac_slice.toml --top pac_slice --level "pac_slice=$slice" \
  --sdc "func=$here/tight_setup.sdc"

# One slice copy without its parasitics: u_slice3 is made an instance of a renamed copy of the
# slice, for which no level is given, so its SPEF is never read.
if [ -n "$top" ]; then
  level_copy one_slice_spef "$top"
  rm "$work/one_slice_spef/layout/final.v"
  { sed 's/^\( *\)pac_slice u_slice3 /\1pac_slice_spare u_slice3 /' "$top/layout/final.v"
    sed 's/^module pac_slice\([ (]\)/module pac_slice_spare\1/' "$slice/layout/final.v"; } > "$work/one_slice_spef/layout/final.v"
  run one_slice_spef 1 "drivers without parasitics, by level: u_slice3 [0-9]* (first:" \
    --config signoff/pac_top.toml --level "pac_top=$work/one_slice_spef" --level "pac_slice=$slice"
else
  failed=$((failed + 1))
  echo "not run: one_slice_spef, for want of the top's sign-off outputs"
fi

echo "flat timing cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
