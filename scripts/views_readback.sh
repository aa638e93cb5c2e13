#!/bin/bash
# Reads the hand-off views in READBACK_VIEWS back in the tools of the top level and prints a
# PASS or FAIL line for each check. The block's own timing comes from READBACK_REFERENCE.
set -u
work=$READBACK_WORK
rm -rf "$work"
mkdir -p "$work"
status=0

run() {
    local log=$1
    shift
    if ! "$@" > "$work/$log.log" 2>&1; then
        grep -q '^FAIL' "$work/$log.log" || { echo "FAIL $log could not run"; tail -5 "$work/$log.log"; }
        return 1
    fi
}

# abstract in OpenROAD, layout and netlists in KLayout
run lef openroad -no_init -no_splash -exit scripts/views_readback_lef.tcl || status=1
run gds $PYTHON scripts/views_readback_gds.py "$READBACK_VIEWS" || status=1

# netlist, SPEF, SDC and Liberty in OpenSTA, one corner a job
corner_checks() {
    local corner=$1 failed=0
    export READBACK_CORNER=$corner
    READBACK_MODE=func READBACK_STEP=netlist run netlist_func_$corner sta -no_init -exit scripts/views_readback_sta.tcl || failed=1
    READBACK_MODE=shift READBACK_STEP=netlist run netlist_shift_$corner sta -no_init -exit scripts/views_readback_sta.tcl || failed=1
    if READBACK_MODE=func READBACK_STEP=plain run plain_$corner sta -no_init -exit scripts/views_readback_sta.tcl; then
        READBACK_MODE=func READBACK_STEP=model run model_$corner sta -no_init -exit scripts/views_readback_sta.tcl || failed=1
    else
        failed=1
    fi
    return $failed
}
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    corner_checks $corner &
done
for job in $(jobs -p); do
    wait "$job" || status=1
done

cat "$work"/{lef,gds,netlist_func_*,netlist_shift_*,plain_*,model_*}.log 2>/dev/null | grep -E '^(PASS|FAIL|NOTE)'
if grep -q '^FAIL' "$work"/*.log; then
    status=1
fi
echo "views read-back: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
