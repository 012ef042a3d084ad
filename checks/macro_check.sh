#!/usr/bin/env bash
# ============================================================================
# macro_check.sh
# Register-file check derate in the constraints
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SDC=${SDC:-constraints/bude_wcl_common.sdc}

# With view folders named, their hand-off SDC of each mode is read instead
if [ $# -eq 0 ]; then
  exec sta -no_splash -exit checks/macro_check.tcl
fi
status=0
for views in "$@"; do
  for mode in func shift; do
    VIEW_SDC=$views/bude_wcl_$mode.sdc sta -no_splash -exit checks/macro_check.tcl || status=1
  done
done
exit $status
