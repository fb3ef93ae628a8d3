#!/bin/sh
# arguments: work folder holding files.f, then plusargs
set -e
cd "$1"
shift
exec timeout 600 poppy sim -f files.f --top mcr_xcheck_tb --threads 4 --build-threads 4 "$@"
