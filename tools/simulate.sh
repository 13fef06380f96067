#!/bin/sh
set -e
top=$1
log=$2
shift 2

# A random start state for the slice, where asked: the handshake toggles have no
# reset, so an APB access from an unknown power-up state never completes. Errors
# then leave the exit alone, because the RTL's assertions fire on the random state
# before the resets arrive, and the log's reader judges the errors after them.
start=""
if [ "${SIMULATOR_START:-unknown}" = random ]; then
  start="--two-state=random:${SIMULATOR_SEED:-1} --two-state-module siamang_rbf --error-exit 0"
fi

timeout "${SIMULATOR_TIMEOUT:-1200}" poppy sim --top "$top" --threads "${SIMULATOR_THREADS:-2}" \
  --build-threads "${SIMULATOR_THREADS:-2}" --seed "${SIMULATOR_SEED:-1}" -nospecify --timescale 1ns/1ps \
  $start "$@" > "$log" 2>&1 || {
  tail -20 "$log"
  exit 1
}
