#!/bin/bash
# Bitstream from the routed configuration of one seed
set -euo pipefail
seed=${1:?seed}
build=${BUILD:-build}
mkdir -p "$build/bitstream"
ecppack --compress "$build/pnr/seed$seed/fulton_emb.config" "$build/bitstream/fulton_emb.bit"
ls -l "$build/bitstream/fulton_emb.bit"
