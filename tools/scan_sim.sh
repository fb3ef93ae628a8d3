#!/bin/sh
# arguments: work folder, testbench top, file list
set -e
cd "$1"
exec poppy sim -f "$3" --top "$2" -nospecify --threads 4 --build-threads 4
