#!/usr/bin/env bash
# Flat timing of the top and its tiles

set -u -o pipefail

stage=$1
work=${FLAT_WORK:-build/checks/flat/$stage}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "flat_timing: FAIL $stage: $*"
  exit 1
}

# check the tools and the tile's final files
for tool in sta openroad; do
  command -v $tool > /dev/null || fail "$tool not found"
done
tile_database=build/nbf_tile/6_final.odb
tile_netlist=build/nbf_tile/6_final.v
for file in $tile_database $tile_netlist build/nbf_tile/6_final_slow.spef build/nbf_tile/6_final_fast.spef; do
  [ -s $file ] || fail "$file not found"
done
for corner in slow fast; do
  [ build/nbf_tile/6_final_$corner.spef -nt $tile_database ] ||
    fail "build/nbf_tile/6_final_$corner.spef is older than $tile_database"
done

# pick the top's database
# Sign-off takes only the final layout. Until it exists, the latest placed database is timed
# with parasitics estimated from placement. FLAT_TOP_DATABASE times another database, and
# FLAT_TOP_PARASITICS names a folder of sign-off's corner SPEF to use instead of extracting.
if [ -n "${FLAT_TOP_DATABASE:-}" ]; then
  top_database=$FLAT_TOP_DATABASE
  parasitics=extracted
elif [ "$stage" = final ]; then
  top_database=${TOP_DIR:-build/numbat_bf}/6_final.odb
  parasitics=extracted
elif [ "$stage" = latest ]; then
  top_database=
  for candidate in 6_final 5_route 4_cts 3_dpl; do
    if [ -s ${TOP_DIR:-build/numbat_bf}/$candidate.odb ]; then
      top_database=${TOP_DIR:-build/numbat_bf}/$candidate.odb
      break
    fi
  done
  [ -n "$top_database" ] || fail "no placed database of numbat_bf"
  case $top_database in
    *6_final.odb | *5_route.odb) parasitics=extracted ;;
    *) parasitics=estimated ;;
  esac
else
  fail "stage must be final or latest"
fi
[ -s "$top_database" ] || fail "$top_database not found"
if [ -n "${FLAT_TOP_PARASITICS:-}" ]; then
  parasitics=given
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    [ -s $FLAT_TOP_PARASITICS/$corner.spef ] || fail "$FLAT_TOP_PARASITICS/$corner.spef not found"
  done
fi
echo "flat_timing: top from $top_database with $parasitics parasitics, tiles from $tile_netlist with extracted parasitics"

# write the top's netlist and parasitics, unless they are newer than its database
mkdir -p $work
top_netlist=$work/numbat_bf.v
top_spef=$work/numbat_bf.spef
source_line="$top_database $parasitics ${FLAT_TOP_PARASITICS:-}"
if [ $top_netlist -nt $top_database ] && { [ $parasitics = given ] || [ $top_spef -nt $top_database ]; } &&
  grep -qxF "$source_line" $work/source 2> /dev/null; then
  echo "flat_timing: reusing $top_netlist and $top_spef"
else
  rm -f $work/*
  echo "flat_timing: writing the top's netlist and $parasitics parasitics from $top_database"
  FLAT_DATABASE=$top_database FLAT_NETLIST=$top_netlist FLAT_SPEF=$top_spef FLAT_PARASITICS=$parasitics \
    openroad -no_init -no_splash -threads 2 -exit scripts/flat_inputs.tcl > $work/inputs.log 2>&1 ||
    { tail -n 20 $work/inputs.log; fail "openroad could not write the top's inputs"; }
  grep "^flat_inputs:" $work/inputs.log
  echo "$source_line" > $work/source
fi

# scale the capacitance to the corners
# The extraction rules and the wire model are nominal, so the slow and fast corners take 1.12 and
# 0.88 of every capacitance, as the tile's corner parasitics do. Sign-off's corner SPEF are
# scaled already and are taken as they are.
if [ $parasitics = given ]; then
  ln -sf $(realpath $FLAT_TOP_PARASITICS/slow_1p08V_125C.spef) $work/numbat_bf_slow.spef
  ln -sf $(realpath $FLAT_TOP_PARASITICS/fast_1p32V_m40C.spef) $work/numbat_bf_fast.spef
else
  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $top_spef > $work/numbat_bf_slow.spef
  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $top_spef > $work/numbat_bf_fast.spef
fi
grep -q "^\*C_UNIT 1.12 PF" $work/numbat_bf_slow.spef || fail "$work/numbat_bf_slow.spef is not scaled to the slow corner"
grep -q "^\*C_UNIT 0.88 PF" $work/numbat_bf_fast.spef || fail "$work/numbat_bf_fast.spef is not scaled to the fast corner"

# time each mode and corner in a session of its own
failures=0
for mode in func shift; do
  for corner in slow fast; do
    echo "flat_timing: timing $mode at the $corner corner"
    log=$work/${mode}_$corner.log
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$work/numbat_bf_$corner.spef \
      FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=build/nbf_tile/6_final_$corner.spef \
      sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $log 2>&1
    status=$?
    grep "^flat_timing:" $log | grep -v "RESULT"
    if [ $status -ne 0 ] || ! grep -q "^flat_timing: PASS" $log; then
      grep -q "^flat_timing: FAIL" $log || { tail -n 10 $log; echo "flat_timing: FAIL $mode $corner: sta stopped"; }
      failures=$((failures + 1))
    fi
  done
done

# print the results together
echo "flat_timing: top $top_database ($parasitics), tiles $tile_netlist (extracted)"
grep -h "^flat_timing: RESULT" $work/func_slow.log $work/func_fast.log $work/shift_slow.log $work/shift_fast.log
results=$(grep -h "^flat_timing: RESULT" $work/*_slow.log $work/*_fast.log | wc -l)
[ $results -eq 4 ] || fail "$((4 - results)) of 4 mode and corner runs gave no result"
[ $failures -eq 0 ] || fail "$failures of 4 mode and corner runs failed"
echo "flat_timing: PASS $stage"
