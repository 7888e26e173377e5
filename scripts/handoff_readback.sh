#!/bin/bash
# Hand-off read-back

dir=$READBACK_DIR
out=$READBACK_OUT
top=${READBACK_TOP:-kvc_top}
part=${READBACK_PART:-kvc_part}
export READBACK_TOP=$top READBACK_PART=$part
pin=${READBACK_PIN:-}
threads=${READBACK_THREADS:-2}
rm -rf "$out"
mkdir -p "$out"
failed=""

# Run one read-back in a fresh session and keep its log
readback() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "handoff-readback: $name"
  "$@" > "$log" 2>&1
  local status=$?
  grep '^readback:' "$log" | grep -v '^readback:   ' | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q '^readback: PASS$' "$log" ; then
    echo "handoff-readback: $name FAIL, log ${log#$PWD/}"
    failed="$failed $name"
  fi
}

# Every view of the hand-off
echo "handoff-readback: views of $top in ${dir#$PWD/}"
for file in $top.gds $top.lef ${top}_slow.lib ${top}_typical.lib ${top}_fast.lib $top.v $part.v \
    ${top}_slow.spef ${top}_typical.spef ${top}_fast.spef ${part}_slow.spef ${part}_typical.spef \
    ${part}_fast.spef kvc_top.sdc kvc_top_shift.sdc ; do
  if [ ! -s "$dir/$file" ] ; then
    echo "handoff-readback: $file is missing or empty"
    failed="$failed $file"
  fi
done

# Abstract and timing model in a test top, one corner a session
for corner in slow typical fast ; do
  READBACK_CORNER=$corner \
    readback model_$corner $pin openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff_readback_model.tcl
done

# Netlists with each corner's SPEF once and each mode's SDC
for run in "func slow" "func typical" "func fast" "shift slow" ; do
  set -- $run
  case $2 in
    slow) libraries=$READBACK_SLOW_LIBS ;;
    typical) libraries=$READBACK_TYPICAL_LIBS ;;
    fast) libraries=$READBACK_FAST_LIBS ;;
  esac
  READBACK_MODE=$1 READBACK_CORNER=$2 READBACK_LIBS=$libraries \
    readback netlist_$1_$2 $pin sta -no_init -no_splash -threads "$threads" -exit scripts/handoff_readback_netlist.tcl
done

# Merged GDS against the abstract
readback gds $pin klayout -b -r scripts/handoff_readback_gds.py -rd gds="$dir/$top.gds" -rd lef="$dir/$top.lef" \
  -rd top="$top" -rd part="$part"

if [ -n "$failed" ] ; then
  echo "handoff-readback: FAIL:$failed"
  exit 1
fi
echo "handoff-readback: PASS"
