#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/pix/timing}
shift || true
units=${*:-lanes site}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
freq=133
status=0

common="$rtl/common/fyne_pkg.sv $rtl/pix/pix_defs.sv $(ls $rtl/pix/*_defs.sv | grep -v /pix_defs.sv | tr '\n' ' ')"
site_files="$common $rtl/pix/pix_drift_divider.sv $rtl/pix/pix_site.sv"
top_files="$common $rtl/common/reset_sync.sv $(ls $rtl/pix/*.sv | grep -v _defs.sv | tr '\n' ' ')"
record_files="$common $rtl/pix/pix_record_hist.sv $rtl/pix/pix_record.sv"

# The primitive library is read for the multiplier's port list, and the
# project's own declarations for the instantiated LUT4 copies.
cells="$(yosys-config --datdir)/ecp5/cells_bb.v -v syn/ecp5_cells.v"

synthesize() {
  local name=$1 top=$2 files=$3 options=$4
  yosys -q -l "$out/$name.synth.log" -p "read_slang --allow-use-before-declare $files --top $top $options -v $cells; synth_ecp5 -nowidelut -top $top -json $out/$name.json" \
    > /dev/null 2>&1 || { echo "FAIL $name: synthesis"; status=1; return 1; }
}

place() {
  local name=$1 seed=$2
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq $freq --seed "$seed" \
    --json "$out/$name.json" --report "$out/$name.seed$seed.json" --detailed-timing-report \
    -l "$out/$name.seed$seed.pnr.log" > /dev/null 2>&1
}

check() {
  local name=$1 seed=$2 log="$out/$1.seed$2.pnr.log" fmax
  fmax=$(grep "Max frequency for clock" "$log" 2>/dev/null | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
  if [ -z "$fmax" ]; then
    echo "FAIL $name seed $seed: no timing report in $log"
    status=1
    return
  fi
  echo "$name seed $seed: Fmax $fmax MHz (target $freq)"
  grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D" "$log" | head -5 | sed 's/Info: *//'
  if ! awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
    echo "FAIL $name seed $seed: below $freq MHz"
    status=1
  fi
}

# Units run side by side, one nextpnr each.
jobs=()
for unit in $units; do
  case $unit in
    lanes)
      for lane in 0 1 2 3 4 5 6 7; do
        synthesize lane$lane pix_lane "$common $rtl/pix/pix_lane.sv" "-G LANE=$lane" && { place lane$lane 1 & jobs+=("lane$lane 1"); }
      done ;;
    site)
      synthesize site pix_site "$site_files" "" && { place site 1 & jobs+=("site 1"); } ;;
    record)
      synthesize record pix_record "$record_files" "" && for seed in 1 2 3; do place record $seed & jobs+=("record $seed"); done ;;
    top)
      synthesize top pix_top "$top_files" "" && for seed in 1 2 3; do place top $seed & jobs+=("top $seed"); done ;;
    *)
      echo "FAIL unknown unit $unit"; status=1 ;;
  esac
done
wait

for job in "${jobs[@]}"; do
  check $job
done
exit $status
