#!/usr/bin/env bash
set -uo pipefail

# one static timing session of OpenROAD commands: timing.sh SCRIPT LOG
script=$1 log=$2
laypnr -no_init -no_splash -threads "${TIMING_THREADS:-4}" -exit -log "$log" "$script" > /dev/null 2>&1
