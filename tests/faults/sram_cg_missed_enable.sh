#!/bin/bash
# Deliberate test bug: the SRAM clock gates' enable leaves out the walker, so a walker read finds its gate closed.
set -eu
[ $# -eq 2 ] || { echo "usage: $0 SOURCE_RTL_FOLDER OUTPUT_FOLDER"; exit 2; }

source=$1/l2f_tag_pipe.sv
output=$2
[ -f "$source" ] || { echo "FAIL fault sram_cg_missed_enable: no $source"; exit 1; }
mkdir -p "$output"

sed 's/^\( *assign sram_clock_enable = .*\)(snoop_valid | request_valid | walk_valid & vq_free_any)/\1(snoop_valid | request_valid)/' \
  "$source" > "$output/l2f_tag_pipe.sv"
if [ "$(grep -c '^ *assign sram_clock_enable = .*(snoop_valid | request_valid)}};$' "$output/l2f_tag_pipe.sv")" != 1 ]; then
  echo "FAIL fault sram_cg_missed_enable: the gate enable's walker term was not found in $source"
  exit 1
fi
