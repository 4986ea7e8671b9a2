#!/bin/bash
# Flat timing on damaged copies of the hand-off set: each copy must fail for its own reason.
# usage: run_cases.sh HANDOFF_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ ! -s "${1:-}/SHA256SUMS" ]; then
  echo "flat timing cases: not run, no hand-off set with SHA256SUMS in '${1:-}' (make handoff)"
  exit 1
fi
handoff=$(cd "$1" && pwd)
work=${CASES_DIR:-$root/build/checks/flat_timing/cases}
rm -rf "$work"
mkdir -p "$work"
cd "$root"
passed=0
failed=0

# A copy of the hand-off set, with links to the files that stay as they are
handoff_copy() {
  for level in pac_slice pac_top; do
    mkdir -p "$work/$1/$level"
    for file in "$handoff/$level"/*; do ln -s "$file" "$work/$1/$level/"; done
  done
  cp "$handoff/SHA256SUMS" "$work/$1/"
}

# The checksum list of a copy after one of its files was replaced or removed
checksum_again() {
  (cd "$work/$1" && { grep -v "  \./$2\$" SHA256SUMS; [ -e "$2" ] && sha256sum "./$2"; } > SHA256SUMS.new; mv SHA256SUMS.new SHA256SUMS)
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
slice_alone="--config signoff/pac_slice.toml --top pac_slice"

# The slice alone passes as it is.
run slice 0 "^PASS flat:func/SS" $slice_alone --handoff "$handoff"

# An instance whose cell has no timing view
handoff_copy unlinked
rm "$work/unlinked/pac_slice/pac_slice.v"
sed '0,/^ INVx1_ASAP7_75t_R /s//INVx1_ASAP7_75t_X /' "$handoff/pac_slice/pac_slice.v" > "$work/unlinked/pac_slice/pac_slice.v"
checksum_again unlinked pac_slice/pac_slice.v
run unlinked 1 "connected instances have no timing view" $slice_alone --handoff "$work/unlinked"

# Parasitics that stop a tenth of the way before the end of the nets
handoff_copy short_spef
spef=pac_slice/pac_slice_SS.spef
rm "$work/short_spef/$spef"
nets=$(grep -c '^\*D_NET' "$handoff/$spef")
awk -v keep=$((nets * 9 / 10)) '/^\*D_NET/ { count++ } count <= keep' "$handoff/$spef" > "$work/short_spef/$spef"
checksum_again short_spef $spef
run short_spef 1 "drivers without parasitics, by level: pac_slice" $slice_alone --handoff "$work/short_spef"

# No parasitics at all for the corner
handoff_copy no_spef
rm "$work/no_spef/$spef"
checksum_again no_spef $spef
run no_spef 1 "pac_slice_SS.spef is missing" $slice_alone --handoff "$work/no_spef"

# Parasitics changed after the checksums were taken, so not the ones that ship
handoff_copy not_shipped
rm "$work/not_shipped/$spef"
{ cat "$handoff/$spef"; echo "// edited after the hand-off"; } > "$work/not_shipped/$spef"
run not_shipped 1 "pac_slice_SS.spef differs from its entry" $slice_alone --handoff "$work/not_shipped"

# A negative setup slack
run tight_setup 1 "worst setup slack -" $slice_alone --handoff "$handoff" --add-sdc "func=$here/tight_setup.sdc"

# One slice copy without its parasitics: u_slice3 is made an instance of a renamed copy of the
# slice, for which no level is given, so its SPEF is never read.
handoff_copy one_slice_spef
rm "$work/one_slice_spef/pac_top/pac_top.v"
{ sed 's/^\( *\)pac_slice u_slice3 /\1pac_slice_spare u_slice3 /' "$handoff/pac_top/pac_top.v"
  sed 's/^module pac_slice\([ (]\)/module pac_slice_spare\1/' "$handoff/pac_slice/pac_slice.v"; } > "$work/one_slice_spef/pac_top/pac_top.v"
checksum_again one_slice_spef pac_top/pac_top.v
run one_slice_spef 1 "drivers without parasitics, by level: u_slice3 [0-9]* (first:" \
  --config signoff/pac_top.toml --top pac_top --level pac_slice --handoff "$work/one_slice_spef"

echo "flat timing cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
