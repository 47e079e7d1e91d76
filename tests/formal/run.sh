#!/usr/bin/env bash
# Mutant proofs

set -u

usage() {
  echo "usage: $0 prove|refute RTL_DIR SRAM_MODEL_DIR CELL_MODEL WORK_DIR" >&2
  exit 2
}

[ $# -eq 5 ] || usage
mode=$1
rtl=$2
sram_models=$3
cell_model=$4
work=$5
here=$(cd "$(dirname "$0")" && pwd)
timeout_seconds=${FORMAL_TIMEOUT:-300}

case $mode in
  prove|refute) ;;
  *) usage ;;
esac

# Table of proofs: name, proof file, task, and the depth that a bad copy is
# searched to; each edit line after it changes one file of that copy
read -r -d '' table <<'EOF'
proof fft_halved_difference fft halved_difference 4
edit cubeb_fft.sv s/half_difference\.\(re\|im\) = halve(/half_difference.\1 = 16'(/
proof fft_rotation_input fft rotation_input 12
edit cubeb_fft.sv s/half_difference\.\(re\|im\) = halve(/half_difference.\1 = 16'(/
proof regport_single_request regport single_request 24
edit cubeb_regport.sv s/creq <= take;/creq <= core_req;/
proof start_while_idle trk_start start_while_idle 24
edit cubeb_registers.sv s/complete_avail && !running && passes_valid/complete_avail \&\& passes_valid/
proof after_final_pass trk_update after_final_pass 130
edit cubeb_replay.sv s/assign last0 = index0_q == 13'd8191;/assign last0 = index0_q == 13'd7;/
edit cubeb_peak.sv s/final_slot <= (rate_index == rate_last) & (group_index == group_last);/final_slot <= 1'b1;/
proof rate_index_at_start sequencer rate_index_at_start 20
edit cubeb_sequencer.sv s/final_pass <= (rate_index == rate_last) & (group == group_last);/final_pass <= (group == group_last);/
proof sram_read_data_on_read_512x64 sram read_data_on_read_512x64 6
edit cubeb_sram_512x64.sv s/\.A_REN       (read)/.A_REN       (1'b1)/
proof sram_read_data_on_read_256x16 sram read_data_on_read_256x16 6
edit cubeb_sram_256x16.sv s/\.A_REN       (read)/.A_REN       (1'b1)/
proof no_read_when_held trk_sram no_read_when_held 16
edit cubeb_replay.sv s/assign rd_en = rd_req_q & ~stall;/assign rd_en = rd_req_q;/
proof sram_held_load_value_512x64 sram held_load_value_512x64 10
edit cubeb_sram_512x64.sv s/read_waiting <= read | (read_waiting & hold);/read_waiting <= read;/
proof sram_held_load_value_256x16 sram held_load_value_256x16 10
edit cubeb_sram_256x16.sv s/read_waiting <= read | (read_waiting & hold);/read_waiting <= read;/
proof sample_ram3_take trk_update sample_take 60
edit cubeb_replay.sv s/localparam logic \[2:0\] SWAP_STEP = 3'd6;/localparam logic [2:0] SWAP_STEP = 3'd5;/
edit cubeb_replay.sv s/rd_ram <= {next_half_q, 1'b0};/rd_ram <= {next_half_q, 1'b1};/
proof code_bank_loaded sequencer code_bank_loaded 12
edit cubeb_sequencer.sv s/\.enable      (start & ~stall_pass),/.enable      (1'b0),/
proof code_bank_unread_before_load trk_code_bank unread_before_load 24
edit cubeb_replay.sv s/need_first_q <= 1'b0;/need_first_q <= 1'b1;/
proof power_cross_follows peak power_cross_follows 24
edit cubeb_peak.sv s/power_cross   <= square_cross;/power_cross   <= data_valid;/
proof neighbours_written trk_update neighbours_written 90
edit cubeb_replay.sv s/assign last0 = index0_q == 13'd8191;/assign last0 = index0_q == 13'd7;/
edit cubeb_peak.sv s/items         <= {1'b0, rate_index != 3'd0, 4'b1111};/items         <= {1'b0, rate_index != 3'd0, 4'b1110};/
EOF

# check the tools and inputs
status=0
for tool in yosys yosys-smtbmc sby yices-smt2 timeout; do
  command -v $tool > /dev/null || { echo "FAIL  missing tool $tool"; status=1; }
done
yosys -p 'help read_slang' 2>&1 | grep -q '^ *read_slang \[options\]' || { echo "FAIL  yosys has no slang frontend"; status=1; }
for file in "$rtl/cubeb_trk.sv" "$cell_model" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"; do
  [ -f "$file" ] || { echo "FAIL  missing input $file"; status=1; }
done
[ $status -eq 0 ] || exit 1

# set up a folder with the RTL, the models and the proofs
prepare() {
  local folder=$1
  rm -rf "$folder"
  mkdir -p "$folder/models"
  cp -r "$rtl" "$folder/rtl"
  cp "$cell_model" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$folder/models/"
  cp "$here"/*.sv "$here"/*.v "$here"/*.f "$here"/*.sby "$folder/"
}

# run one task of a proof file and print its verdict in $verdict
run_task() {
  local folder=$1 file=$2 task=$3
  local start end log
  start=$(date +%s.%N)
  (cd "$folder" && timeout "$timeout_seconds" sby -f "$file.sby" "$task" > "$file.$task.log" 2>&1)
  code=$?
  end=$(date +%s.%N)
  seconds=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "%.1f", end - start }')
  log="$folder/${file}_$task/logfile.txt"
  config="$folder/${file}_$task/config.sby"
  depth=$(awk '$1 == "depth" { print $2 }' "$config" 2>/dev/null)
  engine=$(awk '/^\[engines\]/ { getline; print; exit }' "$config" 2>/dev/null)
  step=$(grep -o 'failed assertion .* step [0-9]*' "$log" 2>/dev/null | head -1 | awk '{ print $NF }')
  [ -n "$step" ] || step=$(grep -o 'Checking assertions in step [0-9]*' "$log" 2>/dev/null | tail -1 | awk '{ print $NF }')
  if [ $code -eq 124 ]; then
    verdict=TIMEOUT
  elif grep -q 'DONE (PASS, rc=0)' "$log" 2>/dev/null; then
    verdict=PASS
  elif grep -q 'DONE (FAIL, rc=2)' "$log" 2>/dev/null && ls "$folder/${file}_$task"/engine_*/trace*.vcd > /dev/null 2>&1; then
    verdict=FAIL
  elif grep -q 'DONE (UNKNOWN' "$log" 2>/dev/null; then
    verdict=UNDECIDED
  else
    verdict=ERROR
  fi
}

count=0
bad=0
names=()
declare -A files tasks depths edits
while read -r kind first rest; do
  case $kind in
    proof)
      read -r file task depth <<< "$rest"
      names+=("$first")
      files[$first]=$file
      tasks[$first]=$task
      depths[$first]=$depth
      edits[$first]=""
      current=$first
      ;;
    edit)
      edits[$current]+="$first $rest"$'\n'
      ;;
  esac
done <<< "$table"

if [ "$mode" = prove ]; then
  echo "Proving ${#names[@]} properties on $rtl in $work"
  prepare "$work"
  for name in "${names[@]}"; do
    echo "Running $name"
    run_task "$work" "${files[$name]}" "${tasks[$name]}"
    count=$((count + 1))
    case $verdict in
      PASS)
        echo "PASS  $name: proved by k-induction, $engine, depth $depth steps, $seconds s" ;;
      FAIL)
        echo "FAIL  $name: counterexample at step $step, $engine, $seconds s, trace in $work/${files[$name]}_${tasks[$name]}"
        bad=$((bad + 1)) ;;
      UNDECIDED)
        echo "FAIL  $name: induction failed at depth $depth steps, undecided, $engine, $seconds s"
        bad=$((bad + 1)) ;;
      *)
        echo "FAIL  $name: $verdict after $seconds s, see $work/${files[$name]}.${tasks[$name]}.log"
        bad=$((bad + 1)) ;;
    esac
  done
  echo "$((count - bad)) of $count properties proved"
else
  echo "Searching ${#names[@]} bad copies of $rtl for counterexamples in $work"
  mkdir -p "$work"
  for name in "${names[@]}"; do
    folder="$work/$name"
    prepare "$folder"
    count=$((count + 1))

    # apply the edits, each of which must change its file
    applied=1
    while read -r target expression; do
      [ -n "$target" ] || continue
      cp "$folder/rtl/$target" "$folder/rtl/$target.orig"
      sed -i "$expression" "$folder/rtl/$target"
      if cmp -s "$folder/rtl/$target" "$folder/rtl/$target.orig"; then
        echo "FAIL  $name: the edit '$expression' left $target unchanged"
        applied=0
      fi
      rm "$folder/rtl/$target.orig"
    done <<< "${edits[$name]}"
    if [ $applied -eq 0 ]; then
      bad=$((bad + 1))
      continue
    fi

    # search to a fixed depth, with the property alone
    sed -i -e 's/^mode prove/mode bmc/' -e '/depth/d' -e "s/^multiclock on/multiclock on\ndepth ${depths[$name]}/" \
      -e 's/read_slang /read_slang -D PROPERTY_ONLY /' "$folder/${files[$name]}.sby"
    echo "Running $name on its bad copy"
    run_task "$folder" "${files[$name]}" "${tasks[$name]}"
    if [ "$verdict" = FAIL ]; then
      echo "PASS  $name fails on its bad copy: counterexample at step $step, $seconds s"
    else
      echo "FAIL  $name does not fail on its bad copy: $verdict to depth $depth steps, $seconds s"
      bad=$((bad + 1))
    fi
  done
  echo "$((count - bad)) of $count properties fail on their bad copies"
fi

[ $bad -eq 0 ]
