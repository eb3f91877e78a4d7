#!/bin/bash
set -u

here=$(dirname "$0")
out=${HANDOFF_OUT:?}
corners=${HANDOFF_CORNERS:-ss tt ff}
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
work=$out/readback
levels="bce_tile bce_top"
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"
grep -v '^#' "$here/messages.txt" | cut -f1 | grep . > "$work/explained.txt"
grep -E -f "$work/explained.txt" /dev/null
if [ $? = 2 ] || [ ! -s "$work/explained.txt" ]; then
  echo "FAIL messages: $here/messages.txt cannot be read"
  exit 1
fi

report() {
  if [ "$1" = 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2${3:+: $3}"
    failed=$((failed + 1))
  fi
}

# messages that the tools print on good views, each with its reason
unexplained() {
  grep -E '(^|\[)(WARNING|Warning|ERROR|Error)\b|^Traceback' "$1" | grep -v -E -f "$work/explained.txt"
}

# runs one session into its log; the status is non-zero on a failed exit or an unexplained message
session() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status != 0 ]; then
    echo "exit $status, see $log"
    return 1
  fi
  local lines
  lines=$(unexplained "$log")
  if [ -n "$lines" ]; then
    echo "$(echo "$lines" | wc -l) unexplained messages in $log, first: $(echo "$lines" | head -1)"
    return 1
  fi
  return 0
}

# setup at SS and hold at FF in func, shift at TT
mode_of() {
  case $1 in
    tt) echo shift ;;
    *) echo func ;;
  esac
}

layout_session() {
  LEVEL=$1 VIEW_DIR=$2 FIGURES=$3 BLOCK_LEFS=$4 INSTANCE_LIST=$5 MASTER_LIST=$6 \
    openroad -no_init -no_splash -threads "$threads" -exit "$here/layout.tcl"
}

spare_session() {
  LEVEL=$1 VIEW_DIR=$2 SPARE_LIST=$3 PLACE_SPARES=$4 FIGURES=$5 BLOCK_LEFS=$6 \
    openroad -no_init -no_splash -threads "$threads" -exit "$here/spares.tcl"
}

# bad input: a truncated abstract must be refused
bad=$work/bad/bce_tile
mkdir -p "$bad"
tile_lef=$out/bce_tile/bce_tile.lef
if [ -s "$tile_lef" ] && [ -s "$out/bce_tile/bce_tile.def" ]; then
  ln -s "$(realpath "$out/bce_tile/bce_tile.def")" "$(realpath "$out/bce_tile/bce_tile.pins")" "$bad/"
  head -c $(($(stat -c %s "$tile_lef") / 2)) "$tile_lef" > "$bad/bce_tile.lef"
  if message=$(session "$work/bad/layout.log" layout_session bce_tile "$bad" "$work/bad/figures.txt" "" \
    "$work/bad/instances.txt" "$work/bad/masters.txt"); then
    report 1 bad_input "a LEF cut at half its length was read without complaint"
  else
    report 0 bad_input
    echo "  $message: $(grep -m1 -E '(^|\[)(ERROR|Error)\b' "$work/bad/layout.log")"
  fi
else
  report 1 bad_input "no tile LEF and DEF in $out/bce_tile"
fi

# bad input: a spare list with its first spare moved one site east must be refused
tile_spares=$out/bce_tile/bce_tile.spares
if [ -s "$tile_spares" ] && [ -s "$out/bce_tile/bce_tile.def" ]; then
  awk '!/^#/ && !moved {$3 = sprintf("%.3f", $3 + 0.054); moved = 1} {print}' "$tile_spares" > "$work/bad/bce_tile.spares"
  if message=$(session "$work/bad/spares.log" spare_session bce_tile "$out/bce_tile" "$work/bad/bce_tile.spares" \
    "${PLACE_SPARES_bce_tile:-}" "$work/bad/spare_figures.txt" ""); then
    report 1 bad_spare_list "a spare moved by one site in the list was read without complaint"
  else
    report 0 bad_spare_list
    echo "  $message: $(grep -m1 -E '(^|\[)(ERROR|Error)\b' "$work/bad/spares.log")"
  fi
else
  report 1 bad_spare_list "no tile spare list and DEF in $out/bce_tile"
fi

for level in $levels; do
  views=$out/$level
  dir=$work/$level
  mkdir -p "$dir"
  figures=$dir/figures.txt
  block_lefs=""
  block_lib_dir=""
  if [ "$level" = bce_top ]; then
    block_lefs=$out/bce_tile/bce_tile.lef
    block_lib_dir=$out/bce_tile
  fi

  # every view present
  missing=""
  for file in $level.odb $level.def $level.gds $level.lef $level.v ${level}_physical.v $level.pins $level.spares \
    ${level}_func.sdc ${level}_shift.sdc $(for corner in $corners; do
      echo ${level}_$corner.lib ${level}_$corner.latency ${level}_$corner.spef; done); do
    [ -s "$views/$file" ] || missing="$missing $file"
  done
  report "$([ -z "$missing" ] && echo 0 || echo 1)" "$level/files" "missing or empty:$missing"
  if [ -n "$missing" ]; then
    continue
  fi
  (cd "$views" && sha256sum --quiet -c "$level.sha256") > "$dir/sha256.log" 2>&1
  report $? "$level/checksums" "see $dir/sha256.log"

  # timing: the netlist, each corner's SPEF and models, both modes
  for corner in $corners; do
    libs_variable=LIBS_$corner
    block_libs=""
    [ -n "$block_lib_dir" ] && block_libs=$block_lib_dir/bce_tile_$corner.lib
    instance_list=""
    [ "$corner" = ss ] && instance_list=$dir/netlist_instances.txt
    message=$(session "$dir/timing_$corner.log" env LEVEL="$level" CORNER="$corner" MODE="$(mode_of "$corner")" \
      VIEW_DIR="$views" FIGURES="$figures" CELL_LIBS="${!libs_variable}" BLOCK_LIBS="$block_libs" \
      ${instance_list:+INSTANCE_LIST=$instance_list} \
      sta -no_init -no_splash -threads "$threads" -exit "$here/timing.tcl")
    report $? "$level/timing_${corner}_$(mode_of "$corner")" "$message"
  done

  # LEF with DEF, and the pin order
  message=$(session "$dir/layout.log" layout_session "$level" "$views" "$figures" "$block_lefs" \
    "$dir/def_instances.txt" "$dir/def_masters.txt")
  report $? "$level/lef_def" "$message"

  # spare list against the DEF and the placement's list
  place_spares=PLACE_SPARES_$level
  message=$(session "$dir/spares.log" spare_session "$level" "$views" "$views/$level.spares" "${!place_spares:-}" \
    "$figures" "$block_lefs")
  report $? "$level/spares" "$message"

  # netlist with physical cells
  message=$(session "$dir/physical.log" env LEVEL="$level" VIEW_DIR="$views" FIGURES="$figures" BLOCK_LEFS="$block_lefs" \
    INSTANCE_LIST="$dir/physical_instances.txt" \
    openroad -no_init -no_splash -threads "$threads" -exit "$here/netlist.tcl")
  report $? "$level/physical_netlist" "$message"

  # GDS
  message=$(session "$dir/gds.log" env LEVEL="$level" VIEW_DIR="$views" FIGURES="$figures" \
    MASTER_LIST="$dir/def_masters.txt" "$python" "$here/gds.py")
  report $? "$level/gds" "$message"

  # netlists against the DEF, instance for instance
  sed 's/\\//g' "$dir/def_instances.txt" | sort > "$dir/def_sorted.txt"
  sed 's/\\//g' "$dir/physical_instances.txt" 2> /dev/null | sort > "$dir/physical_sorted.txt"
  cmp -s "$dir/def_sorted.txt" "$dir/physical_sorted.txt"
  report $? "$level/physical_netlist_is_def" "see diff $dir/def_sorted.txt $dir/physical_sorted.txt"
  physical_pattern="^[^ ]+ ($(echo $PHYSICAL_CELLS | tr ' ' '|'))\$"
  grep -v -E "$physical_pattern" "$dir/def_sorted.txt" > "$dir/def_logic.txt"
  sort "$dir/netlist_instances.txt" 2> /dev/null > "$dir/netlist_sorted.txt"
  cmp -s "$dir/def_logic.txt" "$dir/netlist_sorted.txt"
  report $? "$level/netlist_is_def_logic" "see diff $dir/def_logic.txt $dir/netlist_sorted.txt"

  # GDS outline is the die
  die=$(awk '$1 == "die_um" {print "0.000 0.000", $2, $3}' "$figures")
  box=$(awk '$1 == "gds_bbox_um" {print $2, $3, $4, $5}' "$figures")
  [ -n "$die" ] && [ "$die" = "$box" ]
  report $? "$level/gds_outline" "GDS box '$box', die '$die'"

  # every session got to its end, and the models have the pins that the layout has
  expected="die_um pins pin_order_rows def_instances spares physical_netlist_instances gds_cells gds_layers gds_bbox_um"
  for corner in $corners; do
    expected="$expected spef_${corner}_unloaded_drivers timing_${corner}_setup_ps timing_${corner}_hold_ps liberty_${corner}_pins"
  done
  absent=""
  for key in $expected; do
    grep -q "^$key " "$figures" || absent="$absent $key"
  done
  report "$([ -z "$absent" ] && echo 0 || echo 1)" "$level/figures" "not reached:$absent"
  rows=$(awk '$1 == "pin_order_rows" {print $2}' "$figures")
  for corner in $corners; do
    pins=$(awk -v key="liberty_${corner}_pins" '$1 == key {print $2}' "$figures")
    [ -n "$rows" ] && [ "$pins" = "$rows" ]
    report $? "$level/liberty_${corner}_pins" "$pins model pins, $rows pins in the pin order"
  done

  # each corner's clock-pin latency: one positive figure for each clock
  for corner in $corners; do
    awk 'NF != 2 || $2 !~ /^[0-9.]+$/ || $2 <= 0 {bad = 1} END {exit bad || NR != 2}' "$views/${level}_$corner.latency"
    report $? "$level/latency_$corner" "$(tr '\n' ' ' < "$views/${level}_$corner.latency")"
    echo "latency_${corner}_ps $(tr '\n' ' ' < "$views/${level}_$corner.latency")" >> "$figures"
  done
done

# figures for the record
for level in $levels; do
  [ -f "$work/$level/figures.txt" ] && sed "s/^/$level /" "$work/$level/figures.txt"
done > "$work/figures.txt"
for level in $levels; do
  for file in "$out/$level"/*; do
    [ -f "$file" ] && echo "$level $(basename "$file") $(stat -c %s "$file")"
  done
done > "$work/sizes.txt"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
