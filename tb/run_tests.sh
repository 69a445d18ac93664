#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Build the card testbench and run its tests
# ============================================================================

set -euo pipefail

# --full builds the model without SHORT_FRAMES and runs each test on its
# full-size case, tests/cases/<test>_full.json. loop_step_full and
# loop_delay_step_full are full-size cases of their own and run only when
# named, outside CI.
full=0
if [[ ${1:-} == --full ]]; then
  full=1
  shift
fi
if [[ $# -lt 1 ]]; then
  echo "usage: tb/run_tests.sh [--full] BUILD_DIR [TEST ...]" >&2
  exit 2
fi

build=$(realpath -m "$1")
shift
known_list=$(realpath -m "${KNOWN_FAILURES:-$(dirname "$0")/known_failures.txt}")
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

all_tests=(smoke latency_resets link_loss_mute spi_weights_commit commit_phase_sweep
           domain_resets spi_timing clock_stop_access release_offset_write
           commit_while_pending ctrl_reset_in_copy bank_flag tb_selfcheck
           loop_step loop_calibration loop_recalibration loop_empty_subbands loop_late_return loop_clamp
           loop_freeze loop_resets loop_registers loop_transfer_resets sync_reload core_phase_alarm first_cycle_spi
           core_start_skew core_clock_loss loop_offset_change
           statistics stats_selfcheck release_offset_modulo release_offset_jump clock_stop_in_read
           calibrate_in_reset loop_fold_saturation
           layer_skew_limit obs_skew_limit obs_clock_loss skew_selfcheck range_selfcheck
           loop_delay_step loop_delay_off loop_delay_limit loop_delay_switch loop_delay_clamp
           loop_delay_calibration loop_delay_freeze loop_delay_transfer_resets loop_updates_rotate
           loop_fold_batch loop_delay_alarm loop_calibration_alarm loop_calibration_alarm_delay
           release_offset_start)
size_suffix=
frame_define=-DSHORT_FRAMES
model_dir=$build/obj
if (( full )); then
  all_tests=(smoke tb_selfcheck release_offset_jump release_offset_start)
  size_suffix=_full
  frame_define=
  model_dir=$build/obj_full
fi
if [[ $# -gt 0 ]]; then tests=("$@"); else tests=("${all_tests[@]}"); fi

scenario_of() {
  local name=$1
  [[ $name == tb_selfcheck ]] && name=smoke
  [[ $name == stats_selfcheck ]] && name=statistics
  [[ $name == range_selfcheck ]] && name=loop_clamp
  [[ $name == loop_fold_batch ]] && name=loop_updates_rotate
  [[ $name == *_full ]] && { echo "$name"; return; }
  echo "$name$size_suffix"
}

# The model runs under the interpreter that make names, as in the unit scripts.
python=${PYTHON:-/usr/bin/python3}
jobs=${JOBS:-15}
timeout_s=${TEST_TIMEOUT:-900}
mkdir -p "$build/cases" "$build/logs"

# COVERAGE=1 builds a line-coverage model beside the normal one and leaves
# one coverage file per test in BUILD_DIR/coverage.
coverage_build=()
if [[ ${COVERAGE:-0} == 1 ]]; then
  coverage_build=(--coverage-line)
  model_dir=${model_dir}_coverage
  rm -rf "$build/coverage"
  mkdir -p "$build/coverage"
fi

# ---------------------------------------------------------------- model
rtl_files=(rtl/card_pkg.sv rtl/cdc_sync.sv)
for file in rtl/*.sv; do
  case $file in rtl/card_pkg.sv|rtl/cdc_sync.sv) ;; *) rtl_files+=("$file") ;; esac
done

# NETLIST names a synthesized netlist (module card_top_netlist) that takes the
# place of the RTL, built with the same frame size, behind the probe wrapper.
# The logic cells are yosys's own models, the DP16KD is the testbench's.
# The precompiled headers are not used: GCC writes them differently on every
# build, so ccache would miss every file that includes one.
extra_options=()
compile_options=(-CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1 VK_PCH_I_FAST= VK_PCH_I_SLOW=")
if [[ -n ${NETLIST:-} ]]; then
  [[ -f $NETLIST ]] || { echo "FAIL: no netlist $NETLIST"; exit 1; }
  cells=$(yosys-config --datdir)/ecp5
  rtl_files=(rtl/card_pkg.sv "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$cells/../simcells.v" tb/primitives/ecp5_ram.sv
             "$(realpath "$NETLIST")" tb/netlist/card_top.sv)
  extra_options=(-DNETLIST +incdir+"$cells")
  # g++ -O2 takes over ten minutes for some files of a flat netlist
  compile_options=(-CFLAGS -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
fi

tb_files=(tb/primitives/ecp5_clock.sv tb/primitives/ecp5_io.sv tb/primitives/ecp5_dsp.sv tb/tb_pkg.sv
          tb/fronthaul_model.sv tb/frontend_model.sv tb/obs_link_driver.sv
          tb/spi_master.sv tb/card_tb.sv)

# The model builds in the background while the vectors are written.
rm -f "$build/logs/verilator.exit"
( status=0
  verilator --binary --timing -j "$jobs" -O3 \
    $frame_define ${TB_DEFINES:-} "${coverage_build[@]}" "${extra_options[@]}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    "${compile_options[@]}" \
    --top-module card_tb --Mdir "$model_dir" -o card_tb \
    "${rtl_files[@]}" "${tb_files[@]}" > "$build/logs/verilator.log" 2>&1 || status=$?
  echo "$status" > "$build/logs/verilator.exit" ) &

# ---------------------------------------------------------------- vectors
# A case folder is reused only when it is newer than its scenario and every
# model source. Scenarios are written side by side, each once however many
# tests share it.
declare -A problem=()
declare -A generated=()
newest_model=$(ls -t model/*.py | head -n 1)
for test in "${tests[@]}"; do
  scenario=$(scenario_of "$test")
  case_txt=$build/cases/$scenario/case.txt
  if [[ $test == *_full && $full == 0 ]]; then
    problem[$test]="$test is a full-size case, run it with --full"
  elif [[ ! -f tests/cases/$scenario.json ]]; then
    problem[$test]="no scenario tests/cases/$scenario.json"
  elif [[ -z ${generated[$scenario]:-} ]]; then
    generated[$scenario]=1
    [[ -f $case_txt && $case_txt -nt tests/cases/$scenario.json && $case_txt -nt $newest_model ]] && continue
    generated[$scenario]=2
    rm -f "$build/logs/generate_$scenario.exit"
    ( status=0
      "$python" -m model.generate "tests/cases/$scenario.json" "$build/cases/$scenario" \
        > "$build/logs/generate_$scenario.log" 2>&1 || status=$?
      echo "$status" > "$build/logs/generate_$scenario.exit" ) &
    while (( $(jobs -rp | wc -l) >= jobs )); do wait -n || true; done
  fi
done
wait
for test in "${tests[@]}"; do
  scenario=$(scenario_of "$test")
  [[ -n ${problem[$test]:-} || ${generated[$scenario]:-} != 2 ]] && continue
  [[ $(cat "$build/logs/generate_$scenario.exit" 2>/dev/null) == 0 ]] ||
    problem[$test]="vector generation failed, see $build/logs/generate_$scenario.log"
done
[[ $(cat "$build/logs/verilator.exit" 2>/dev/null) == 0 ]] || {
  tail -n 40 "$build/logs/verilator.log" >&2
  for test in "${tests[@]}"; do echo "FAIL $test: testbench did not build"; done
  echo "0 passed, ${#tests[@]} failed"
  exit 1
}

# ---------------------------------------------------------------- runs
# tb_selfcheck runs the smoke test on a copy of its vectors with one expected
# word changed, and passes only if the smoke checks name that word.
selfcheck_frame=4
selfcheck_word=17
selfcheck_dir=$build/cases/tb_selfcheck$size_suffix
if [[ " ${tests[*]} " == *" tb_selfcheck "* && -z ${problem[tb_selfcheck]:-} ]]; then
  rm -rf "$selfcheck_dir"
  cp -r "$build/cases/$(scenario_of tb_selfcheck)" "$selfcheck_dir"
  if ! "$python" - "$selfcheck_dir" $selfcheck_frame $selfcheck_word <<'PY'
import sys
folder, frame, word = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
settings = dict(line.split()[:2] for line in open(f"{folder}/case.txt") if line.strip())
lines = open(f"{folder}/expected_0.hex").read().split()
frames = int(settings["frames"])
if frame >= frames or len(lines) % frames:
    sys.exit(f"{folder}: no word {word} in frame {frame} of {frames}")
index = frame * (len(lines) // frames) + word
lines[index] = f"{int(lines[index], 16) ^ 0x0000_0001_0000_0000:016x}"
open(f"{folder}/expected_0.hex", "w").write("\n".join(lines) + "\n")
PY
  then
    problem[tb_selfcheck]="no expected word to change in $selfcheck_dir"
  fi
fi

# stats_selfcheck runs the statistics test with one more saturated sample
# of antenna 3 in one layer frame, and passes only if the SATURATED check of
# that antenna fails.
stats_frame=30
stats_antenna=3
stats_dir=$build/cases/stats_selfcheck
if [[ " ${tests[*]} " == *" stats_selfcheck "* && -z ${problem[stats_selfcheck]:-} ]]; then
  rm -rf "$stats_dir"
  cp -r "$build/cases/statistics" "$stats_dir"
  if ! "$python" - "$stats_dir" $stats_frame $stats_antenna <<'PY'
import sys
folder, frame, antenna = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
lines = open(f"{folder}/statistics_0.hex").read().split()
index = frame * 136 + antenna
if index >= len(lines):
    sys.exit(f"{folder}: no layer frame {frame}")
lines[index] = f"{int(lines[index], 16) + 1:016x}"
open(f"{folder}/statistics_0.hex", "w").write("\n".join(lines) + "\n")
PY
  then
    problem[stats_selfcheck]="no statistics word to change in $stats_dir"
  fi
fi

# Limits of the outcome checks that a loop case states (Card Testbench and
# Test Plan, section 3.2.8)
declare -A outcome_limits=(
  [loop_delay_step]="+follow_deg=1.0"
  [loop_delay_off]="+follow_miss_deg=5.0"
  [loop_delay_limit]="+settle_deg=1.7"
  [loop_delay_switch]="+step_deg=2.8"
  [loop_delay_clamp]="+min_at_limit=4"
  [loop_delay_calibration]="+step_deg=1.5 +step_from=780 +calibration_delay_alarms=40 +calibration_kept"
  [loop_calibration_alarm]="+step_deg=1.5 +step_from=780 +calibration_kept +calibration_kept_alone=4"
  [loop_calibration_alarm_delay]="+step_deg=1.5 +step_from=780 +calibration_kept +calibration_kept_alone=1 +calibration_kept_beside_empty=2"
  [loop_updates_rotate]="+update_stride=5"
  [loop_fold_batch]="+fold_batch_sweep"
  [loop_delay_alarm]="+irq_states"
  [loop_step_full]="+update_stride=1"
  [loop_delay_step_full]="+follow_deg=1.0 +update_stride=1"
)

# The loop and statistics tests run longest, so they start first; the
# summary keeps the listed order.
run_order=()
for test in "${tests[@]}"; do
  [[ $test == loop_* || $test == range_selfcheck || $test == stat* ]] && run_order+=("$test")
done
for test in "${tests[@]}"; do
  [[ $test == loop_* || $test == range_selfcheck || $test == stat* ]] || run_order+=("$test")
done

for test in "${run_order[@]}"; do
  [[ -n ${problem[$test]:-} ]] && continue
  case_dir=$build/cases/$(scenario_of "$test")
  name=$test
  if [[ $test == tb_selfcheck ]]; then
    case_dir=$selfcheck_dir
    name=smoke
  fi
  if [[ $test == stats_selfcheck ]]; then
    case_dir=$stats_dir
    name=statistics
  fi
  if [[ $test == range_selfcheck ]]; then
    name=loop_clamp
  fi
  options=()
  [[ ${COVERAGE:-0} == 1 ]] && options+=(+verilator+coverage+file+"$build/coverage/$test.dat")
  [[ $test == commit_phase_sweep ]] && options+=(+commit_on_time)
  [[ $test == core_phase_alarm || $test == first_cycle_spi ]] && options+=(+eclk_wrong_edge=tx_sync)
  [[ $test == core_start_skew ]] && options+=(+stop_delay_ps=1000 +launch_skew=tx_sync,0,0,2000,0)
  [[ $test == range_selfcheck ]] && options+=(+range_selfcheck)
  [[ -n ${outcome_limits[$test]:-} ]] && options+=(${outcome_limits[$test]})
  rm -f "$build/logs/$test.exit"
  ( status=0
    timeout "$timeout_s" "$model_dir/card_tb" +test="$name" +case="$case_dir" +seed=1 "${options[@]}" \
      > "$build/logs/$test.log" 2>&1 || status=$?
    echo "$status" > "$build/logs/$test.exit" ) &
  while (( $(jobs -rp | wc -l) >= jobs )); do wait -n || true; done
done
wait

# ---------------------------------------------------------------- summary
# A listed known failure still runs and counts as failed, but does not fail
# the run; one that passes must be taken off the list. KNOWN_FAILURES names
# another list, for checking this rule.
[[ -f $known_list ]] || { echo "FAIL: no known-failure list $known_list"; exit 1; }
declare -A known
while IFS= read -r entry; do
  [[ -z $entry || $entry == \#* ]] && continue
  known[${entry%%:*}]=${entry#*: }
done < "$known_list"

passed=0
failed=0
unexpected=0
for test in "${tests[@]}"; do
  log=$build/logs/$test.log
  if [[ -n ${problem[$test]:-} ]]; then
    line="FAIL $test: ${problem[$test]}"
  elif [[ $test == tb_selfcheck ]]; then
    want="layer frame $selfcheck_frame word $selfcheck_word "
    if grep -q "^FAIL smoke: .*$want" "$log"; then
      line="PASS tb_selfcheck"
    else
      line="FAIL tb_selfcheck: the smoke checks did not name the corrupted word ($want)"
    fi
  elif [[ $test == skew_selfcheck ]]; then
    if grep -q "check failed: obs link up at .* with a lane 12 bits late" "$log"; then
      line="PASS skew_selfcheck"
    else
      line="FAIL skew_selfcheck: the skew checks did not catch a link up inside the deskew range"
    fi
  elif [[ $test == range_selfcheck ]]; then
    if grep -q "check failed: correction .* outside the clamp's range" "$log"; then
      line="PASS range_selfcheck"
    else
      line="FAIL range_selfcheck: the range check passed a clamped correction against a range narrowed by 0.05 dB and 0.05 degrees"
    fi
  elif [[ $test == stats_selfcheck ]]; then
    if grep -q "check failed: SATURATED of antenna $stats_antenna read" "$log"; then
      line="PASS stats_selfcheck"
    else
      line="FAIL stats_selfcheck: the statistics checks did not catch the changed count of antenna $stats_antenna"
    fi
  else
    line=$(grep -E "^(PASS|FAIL) $test\b" "$log" | tail -n 1 || true)
    if [[ -z $line && $(cat "$build/logs/$test.exit" 2>/dev/null) == 124 ]]; then
      line="FAIL $test: stopped after $timeout_s s of wall time, see $log"
    elif [[ -z $line ]] && stop=$(grep -m 1 -o "%Error: .*" "$log"); then
      line="FAIL $test: simulation stopped, $stop"
    elif [[ -z $line ]]; then
      line="FAIL $test: no result line, see $log"
    fi
  fi
  if [[ $line == PASS* ]]; then
    passed=$((passed + 1))
    if [[ -n ${known[$test]:-} ]]; then
      line="$line (listed as a known failure: take it off tb/known_failures.txt)"
      unexpected=$((unexpected + 1))
    fi
  else
    failed=$((failed + 1))
    if [[ -n ${known[$test]:-} ]]; then
      line="$line (known failure: ${known[$test]})"
    else
      unexpected=$((unexpected + 1))
    fi
  fi
  echo "$line"
done

echo "$passed passed, $failed failed"
[[ $unexpected -eq 0 ]]
