#!/bin/sh
# netlist simulation for scripts/scan_flush.py: WORK_DIR TOP FILE_LIST
set -e
cd "$1"
exec poppy sim -f "$3" --top "$2" -nospecify --threads 4 --build-threads 4
