#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# shares.sh
# Hold buffer and SLVT shares of the routed levels
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/shares.sh ibuf|ibuf_port [NAME]
# SHARES_EDIT names a planted fault, applied to every level read.
# Exit 0 both shares within their limits, 1 a miss, 2 no verdict
tool=shares
level=$1
name=${2:-$level}
source scripts/views.sh
work=$MEASURE_DIR/shares/$name
rm -rf "$work"
mkdir -p "$work"

platform=$FLOW_HOME/platforms/asap7
lefs=("$platform"/lef/asap7_tech_1x_201209.lef "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef)
levels=(ibuf_port)
[ "$level" = ibuf ] && levels+=(ibuf)
for one in "${levels[@]}"; do
  if [ "$one" = ibuf ]; then
    def=$TOP_DEF
    [ -f build/ibuf_port/ibuf_port.lef ] || missing build/ibuf_port/ibuf_port.lef
    lefs+=("$platform"/lef/fakeram7_256x256.lef "$platform"/lef/fakeram7_256x32.lef build/ibuf_port/ibuf_port.lef)
  else
    def=$PORT_DEF
  fi
  [ -f "$def" ] || missing "$def"
  echo "$tool $name: $one from $def"
  SHARES_DEF=$def SHARES_LEFS="${lefs[*]}" SHARES_OUT=$work/$one.tsv \
    openroad -threads "$THREADS" -no_splash -exit scripts/shares.tcl > "$work/$one.log" 2>&1 \
    || { echo "$tool $name: FAIL, no verdict: $one was not read (log $work/$one.log)"; exit 2; }
  [ -s "$work/$one.tsv" ] || { echo "$tool $name: FAIL, no verdict: no counts for $one"; exit 2; }
done

# Limits: hold buffers under 10% of the cell area, SLVT at most 32% of the
# cells. The whole chip counts the top's own cells and four partitions.
# Spare cells are listed apart and count in neither share.
files=()
for one in "${levels[@]}"; do
  files+=("$work/$one.tsv")
done
verdict=0
awk -F'\t' '
  FNR == 1 { next }
  {
    level = (FILENAME ~ /ibuf_port.tsv$/) ? "partition" : "top"
    cells[level] = $1; area[level] = $2; hold[level] = $3; hold_area[level] = $4
    slvt[level] = $5; other[level] = $6; other_area[level] = $7
    spares[level] = $8; spare_area[level] = $9
  }
  END {
    if ("top" in cells) {
      cells["chip"] = cells["top"] + 4 * cells["partition"]
      area["chip"] = area["top"] + 4 * area["partition"]
      hold["chip"] = hold["top"] + 4 * hold["partition"]
      hold_area["chip"] = hold_area["top"] + 4 * hold_area["partition"]
      slvt["chip"] = slvt["top"] + 4 * slvt["partition"]
      other["chip"] = other["top"] + 4 * other["partition"]
      other_area["chip"] = other_area["top"] + 4 * other_area["partition"]
      spares["chip"] = spares["top"] + 4 * spares["partition"]
      spare_area["chip"] = spare_area["top"] + 4 * spare_area["partition"]
    }
    printf "  %-10s %8s %11s %7s %10s %7s %7s %6s %13s %7s %10s %8s\n", "level", "cells", "area_um2", "hold", "hold_um2", "hold_%", "slvt", "slvt_%", "other_HB_um2", "spares", "spare_um2", "spare_%"
    split("partition top chip", order, " ")
    miss = 0
    for (i = 1; i <= 3; i++) {
      level = order[i]
      if (!(level in cells)) continue
      hold_share = 100 * hold_area[level] / area[level]
      slvt_share = 100 * slvt[level] / cells[level]
      verdict = ""
      if (hold_share >= 10) { verdict = verdict "HOLD "; miss = 1 }
      if (slvt_share > 32) { verdict = verdict "SLVT"; miss = 1 }
      printf "  %-10s %8d %11.1f %7d %10.1f %7.2f %7d %6.2f %13.1f %7d %10.1f %8.2f %s\n", level, cells[level], area[level], hold[level], hold_area[level], hold_share, slvt[level], slvt_share, other_area[level], spares[level], spare_area[level], 100 * spare_area[level] / area[level], (verdict == "" ? "ok" : "MISS " verdict)
    }
    exit miss
  }' "${files[@]}" || verdict=$?

if [ "$verdict" -eq 1 ]; then
  echo "$tool $name: FAIL, a share over its limit"
  exit 1
elif [ "$verdict" -ne 0 ]; then
  echo "$tool $name: FAIL, no verdict"
  exit 2
fi
echo "$tool $name: PASS"
