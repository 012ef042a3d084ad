#!/usr/bin/env bash
# ============================================================================
# macro_slack.sh
# Register-file pin slack at FF and SS, both modes
# ============================================================================

# For example, on the release database from the repository root:
#   ODB=build/flow/signoff/results/asap7/bude_wcl/base/6_1_eco.odb \
#   SPEF_DIR=build/signoff/bude_wcl/parasitics scripts/macro_slack.sh
# Each mode and corner is timed in a session of its own.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL $1" >&2
  exit 1
}

[ -r "${ODB:-}" ] || fail "input: ODB '${ODB:-}' not given or not readable"
for corner in SS FF; do
  [ -r "${SPEF_DIR:-}/$corner.spef" ] || fail "input: ${SPEF_DIR:-}/$corner.spef not readable"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7

flow_value() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME=/tmp/macro_slack_settings "print-$1" 2>/dev/null | sed -n "s/^$1: //p"
}
SS_LIBS=$(flow_value SLOW_LIB_FILES)
FF_LIBS=$(flow_value FAST_LIB_FILES)

status=0
for mode in func shift; do
  for corner in FF SS; do
    libraries=${corner}_LIBS
    [ -n "${!libraries// /}" ] || fail "libraries: no $corner Liberty printed by the flow"
    output=$(CORNER=$corner MODE=$mode LIBS="${!libraries}" ODB=$ODB SPEF=$SPEF_DIR/$corner.spef \
      openroad -no_splash -no_init -threads 4 -exit scripts/macro_slack.tcl 2>&1)
    code=$?
    lines=$(grep -E "^$mode " <<< "$output")
    echo "$lines"
    if [ $code -ne 0 ] || [ "$(grep -c . <<< "$lines")" -ne 2 ]; then
      echo "$output" | tail -5
      echo "FAIL $mode $corner: timing run failed (exit $code)"
      status=1
    fi
  done
done
exit $status
