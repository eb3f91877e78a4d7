#!/bin/bash
# trace.sh SET CORNER, with the set's merged parasitics in build/trace_spef/SET/parasitics
set -e
cd "$(dirname "$0")/../.."
libs() {
  for vt in LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
      echo -n "$(ls /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_$1_nldm_*.lib*) "
    done
  done
  echo /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
}
CHECK_CORNERS=$2 LIBS_SS="$(libs SS)" LIBS_FF="$(libs FF)" LIBS_TT="$(libs TT)" \
  TILE_NETLIST=build/signoff/bce_tile/layout/final.v TOP_NETLIST=build/signoff/bce_top/layout/final.v \
  TOP_DESIGN=bce_top TILE_INSTANCES="u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7" \
  TILE_SPARES=build/bce_tile/3_place/spares.txt TOP_SPARES=build/bce_top/3_place/spares.txt \
  FLAT_PARASITICS=build/trace_spef/$1/parasitics/CORNER.spef FLAT_PARASITICS_COMPLETE=1 CLOCK_TREE_BUILT=1 \
  CHECK_MODE=func MODE_SDC=constraints/bce_top_func.sdc TRACE_OUT=build/trace_spef/$1/segments_$2.tsv \
  sta -no_init -no_splash -threads 4 -exit scripts/clock_parasitics/segments.tcl
