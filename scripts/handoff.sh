#!/usr/bin/env bash
# usage: scripts/handoff.sh --band-results DIR --band-views DIR --chip DIR --lane-report FILE --out DIR [--threads N]
set -uo pipefail

threads=2
while [ $# -gt 0 ]; do
  case $1 in
    --band-results) band_results=${2:-} ;;
    --band-views) band_views=${2:-} ;;
    --chip) chip=${2:-} ;;
    --lane-report) lane_report=${2:-} ;;
    --out) out=${2:-} ;;
    --threads) threads=${2:-} ;;
    *) echo "handoff: unknown option $1"; exit 2 ;;
  esac
  shift 2 || { echo "handoff: $1 needs a value"; exit 2; }
done
for name in band_results band_views chip lane_report out; do
  [ -n "${!name:-}" ] || { echo "handoff: --${name//_/-} is needed"; exit 2; }
done

root=$(cd "$(dirname "$0")/.." && pwd)
corners="slow typ fast"
modes="func shift"
levels="ddm_band phrae_ddm"
declare -A odb=([ddm_band]=$band_results/6_final.odb [phrae_ddm]=$chip/6_final.odb)
declare -A spef=([ddm_band]=$band_results/6_final_%.spef [phrae_ddm]=$chip/6_final_%.spef)
failed=0

files="ddm_band.gds phrae_ddm.gds ddm_band.lef lane_report.rst"
for corner in $corners; do files+=" ddm_band_$corner.lib"; done
for level in $levels; do
  files+=" $level.v ${level}_pg.v"
  for corner in $corners; do files+=" ${level}_$corner.spef"; done
  for mode in $modes; do files+=" ${level}_$mode.sdc"; done
done

# no view of an earlier hand-off may stand in for a missing one
mkdir -p "$out/logs" || exit 2
for file in $files manifest.tsv; do rm -f "$out/$file"; done
rm -f "$out"/logs/*.log
declare -A origin

copy() {
  origin[$2]=$1
  cp "$1" "$out/$2" || failed=1
}

# one session, logged and timed: name, then the command
session() {
  local name=$1 start log
  shift
  log=$out/logs/$name.log
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "handoff: $name took $(( $(date +%s) - start )) s"
  else
    tail -20 "$log"
    echo "handoff: $name failed, log $log"
    failed=1
  fi
}

# flow outputs, copied
copy "$band_results/6_final.gds" ddm_band.gds
copy "$chip/6_final.gds" phrae_ddm.gds
copy "$band_views/ddm_band.lef" ddm_band.lef
copy "$lane_report" lane_report.rst
for corner in $corners; do
  copy "$band_views/ddm_band_$corner.lib" "ddm_band_$corner.lib"
  for level in $levels; do
    copy "${spef[$level]/\%/$corner}" "${level}_$corner.spef"
  done
done

# netlists and constraints, written from the final databases
for level in $levels; do
  origin[$level.v]=${odb[$level]}
  origin[${level}_pg.v]=${odb[$level]}
  session "netlist_$level" env HANDOFF_ODB="${odb[$level]}" HANDOFF_NETLIST="$out/$level.v" \
    HANDOFF_PG_NETLIST="$out/${level}_pg.v" \
    openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/handoff_netlist.tcl"
  for mode in $modes; do
    origin[${level}_$mode.sdc]=$root/constraints/$level/$mode.sdc
    session "sdc_${level}_$mode" env HANDOFF_LEVEL=$level HANDOFF_ODB="${odb[$level]}" \
      HANDOFF_SPEF="${spef[$level]}" HANDOFF_BAND_VIEWS="$out" \
      HANDOFF_SDC_SOURCE="$root/constraints/$level/$mode.sdc" HANDOFF_SDC="$out/${level}_$mode.sdc" \
      openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/handoff_sdc.tcl"
  done
done

# every view present, not empty and of its kind
expect() {
  local file=$1 what=$2
  shift 2
  if [ ! -e "$out/$file" ]; then
    echo "FAIL  $file: missing"
    failed=1
  elif [ ! -s "$out/$file" ]; then
    echo "FAIL  $file: empty"
    failed=1
  elif ! "$@" > /dev/null 2>&1; then
    echo "FAIL  $file: $what"
    failed=1
  fi
}
gds_header() { [ "$(head -c 4 "$1" | od -An -tx1 | tr -d ' ')" = 00060002 ]; }
supplied() { grep -q "^module $2 " "$1" && grep -q '^ *inout VDD;' "$1" && grep -q '^ *inout VSS;' "$1"; }
alone() { grep -q '^create_clock ' "$1" && ! grep -qE '^source|at_mean_arrival|clock_arrival' "$1"; }
extracted() { grep -qx 'Lane capture' "$1" && grep -qx 'Data window' "$1" && ! grep -q 'placement estimates' "$1"; }

for level in $levels; do
  expect $level.gds "no GDS header record" gds_header "$out/$level.gds"
  expect $level.v "no module $level" grep -q "^module $level " "$out/$level.v"
  expect ${level}_pg.v "no module $level with VDD and VSS" supplied "$out/${level}_pg.v" $level
  for corner in $corners; do
    expect ${level}_$corner.spef "no SPEF header" grep -q '^\*SPEF' "$out/${level}_$corner.spef"
  done
  for mode in $modes; do
    expect ${level}_$mode.sdc "no clock, or not standing alone" alone "$out/${level}_$mode.sdc"
  done
done
expect ddm_band.lef "no MACRO ddm_band" grep -q '^MACRO ddm_band$' "$out/ddm_band.lef"
expect lane_report.rst "no lane capture table and data window, or figures from estimates" extracted "$out/lane_report.rst"
for corner in $corners; do
  expect ddm_band_$corner.lib "no cell ddm_band" grep -qE '^ *cell *\( *"?ddm_band"? *\)' "$out/ddm_band_$corner.lib"
done

# each level read back from the hand-off's own files in a fresh timer, with no
# warning, so that the netlist, the slow SPEF and each SDC fit together alone
for level in $levels; do
  for mode in $modes; do
    name=read_${level}_$mode
    session "$name" env HANDOFF="$out" HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
      sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/handoff_check.tcl"
    log=$out/logs/$name.log
    if grep -qiE '^\[?(warning|error)' "$log"; then
      grep -iE '^\[?(warning|error)' "$log" | head -5
      echo "FAIL  $level $mode: the hand-off's files read back with warnings or errors, log $log"
      failed=1
    elif ! grep -q '^read back: ' "$log"; then
      echo "FAIL  $level $mode: the hand-off's files were not read back, log $log"
      failed=1
    else
      grep '^read back: ' "$log"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "handoff FAIL: views in $out are incomplete"
  exit 1
fi

# file, bytes, digest and where it came from
for file in $files; do
  printf '%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$out/$file")" \
    "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$(realpath "${origin[$file]}")"
done > "$out/manifest.tsv"
echo "handoff: $(wc -w <<< "$files") views in $out, listed in $out/manifest.tsv"
