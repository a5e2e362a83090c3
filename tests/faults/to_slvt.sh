#!/usr/bin/env bash
# Deliberate test bug: make every standard cell of a DEF an SLVT cell
set -euo pipefail
sed -i -E 's/^( +- \S+ \S+_ASAP7_75t)_(L|R) /\1_SL /' "$1"
echo "to_slvt: $(grep -cE '^ +- \S+ \S+_ASAP7_75t_SL ' "$1") SLVT cells in $1"
