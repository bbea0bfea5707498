#!/bin/sh
# Bad input for make handoff: a copy of a build folder without the top's FF parasitics
# Usage: tests/cases/handoff_missing_spef.sh BUILD_COPY
set -e
rm "$1/signoff/rop_write/parasitics/FF.spef"
