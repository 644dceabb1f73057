#!/usr/bin/env bash
# Usage: tools/eqcheck.sh LEVEL NETLIST, with LEVEL rxpt_tile or rxpt_top. Exits 0 only on a proof.
set -uo pipefail

fail() {
  echo "eqcheck: FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tools/eqcheck.sh rxpt_tile|rxpt_top NETLIST"
LEVEL=$1
NETLIST=$(readlink -f "$2")
cd "$(dirname "$0")/.."
case $LEVEL in
  rxpt_tile|rxpt_top) ;;
  *) fail "unknown level $LEVEL" ;;
esac
[ -s "$NETLIST" ] || fail "no netlist $2"
for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done

THREADS=${THREADS:-4}
[[ "$THREADS" =~ ^[1-4]$ ]] || THREADS=4
BUDGET=${BUDGET:-1800}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
TEMPLATE=tools/eqcheck/$LEVEL.yaml

# The checker refuses paths through a link, so the work folder is resolved.
EQCHECK_DIR=${EQCHECK_DIR:-build/eqcheck}
SYNTH_NETLIST=${SYNTH_NETLIST:-build/$LEVEL/synth.v}
mkdir -p "$EQCHECK_DIR" || fail "cannot make $EQCHECK_DIR"
RUN=$(readlink -f "$EQCHECK_DIR")/$LEVEL
rm -rf "$RUN"
mkdir -p "$RUN/in" "$RUN/synth" || fail "cannot make $RUN"

# FILE LISTS
if [ -z "${RTL:-}" ]; then
  case $LEVEL in
    rxpt_tile) list=TILE_RTL ;;
    rxpt_top) list=TOP_RTL ;;
  esac
  RTL=$(make -s --no-print-directory --eval "print-rtl: ; @echo \$($list)" print-rtl) || fail "no RTL list from the Makefile"
fi
for file in $RTL; do
  [ -f "$file" ] || fail "missing $file"
done

# Slow-corner libraries of every threshold voltage, since repair in layout adds SLVT cells.
LIBS=()
for vt in LVT SLVT RVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    LIBS+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
  done
done

# The tile enters the top as a box with the pins of its timing view, in the reference, the netlist
# and the stages alike.
SYNTH_ENV=()
REF_OPTIONS=()
if [ "$LEVEL" = rxpt_top ]; then
  TILE_LIB=$(readlink -f "${TILE_LIB_SS:-build/rxpt_tile/rxpt_tile_ss.lib}")
  [ -s "$TILE_LIB" ] || fail "no timing view of the tile"
  LIBS+=("$TILE_LIB")
  SYNTH_ENV=(BLACKBOXES=rxpt_tile BLOCK_LIBS="$TILE_LIB")
  REF_OPTIONS=(--blackbox rxpt_tile)
fi
LIB_OPTIONS=()
for lib in "${LIBS[@]}"; do
  [ -f "$lib" ] || fail "missing library $lib"
  LIB_OPTIONS+=(--lib "$lib")
done

# SYNTHESIS STAGES
env PLATFORM_DIR="$PLATFORM_DIR" THREADS="$THREADS" DESIGN="$LEVEL" RTL="$RTL" SDC=constraints/${LEVEL}_func.sdc \
  NETLIST="$RUN/synth/synth.v" REPORTS="$RUN/synth" STAGES="$RUN/in/stages" "${SYNTH_ENV[@]}" \
  gatesyn tools/eqcheck/stages.tcl > "$RUN/synth/synth.log" 2>&1 || fail "synthesis failed, see $RUN/synth/synth.log"
if ! cmp -s "$RUN/synth/synth.v" "$SYNTH_NETLIST"; then
  echo "eqcheck: note: the stages come from a synthesis that differs from $SYNTH_NETLIST"
fi

# REFERENCE
# Scan chains are stitched in layout, so the scan outputs go on both sides.
gatesyn ref --top "$LEVEL" "${LIB_OPTIONS[@]}" "${REF_OPTIONS[@]}" --remove-port scan_out \
  --findings "$RUN/in/findings.txt" -o "$RUN/in/ref.v" $RTL > "$RUN/ref.log" 2>&1 \
  || fail "reference failed, see $RUN/ref.log"
python3 tools/eqcheck/drop_port.py "$NETLIST" "$RUN/in/net.v" "$LEVEL" scan_out || fail "cannot copy the netlist"

# PROOF
liberty=$(printf "'%s', " "${LIBS[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" "$TEMPLATE" > "$RUN/job.yaml" \
  || fail "no job template $TEMPLATE"
SECONDS=0
(cd "$RUN" && timeout $((BUDGET + 600)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep 'Verdict' "$RUN/run.log" | sed 's/^.*\[eqcheck\] //'
if [ $status -ne 0 ]; then
  fail "$LEVEL not proved (exit $status) after $SECONDS s, see $RUN/run.log"
fi
echo "eqcheck: PASS: $LEVEL proved equal to the RTL in $SECONDS s"
