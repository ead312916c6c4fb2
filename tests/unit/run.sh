#!/usr/bin/env bash
# Unit bench runner
# Usage: run.sh BENCH, with BENCH one of counter_bank, slice, run_ctrl, reg_bridge, readout.
# Set RTL_DIR to run the bench on another copy of the RTL, SEEDS to change the seeds.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
SEEDS=${SEEDS:-"1 2 3"}
BENCH=${1:-}
ICG_MODEL=$ROOT/tb/cells/ICGx1_ASAP7_75t_L.v

# Name each bench's sources and checks
case "$BENCH" in
  counter_bank)
    SOURCES="cov_pkg.sv cov_clock_gate.sv macro/fakeregfile_128x64.sv cov_counter_ram.sv cov_counter_bank.sv"
    CHECKS="back_to_back every_other forward_distances saturation carry_boundaries carry_one_zero random clear readout write_mask busy"
    ;;
  slice)
    SOURCES="cov_pkg.sv cov_clock_gate.sv macro/fakeregfile_128x64.sv cov_counter_ram.sv cov_counter_bank.sv
      cov_probe_in.sv cov_detect.sv cov_packer.sv cov_event_queue.sv cov_dispatch.sv cov_slice_ctrl.sv cov_slice.sv"
    CHECKS="reset_ready class_register clear full_rate counts_fitting counts_holds empty_uncounted counts_uncounted
      empty_exact write_latency counts_latency known_after_reset class_reset read_timing"
    ;;
  run_ctrl)
    SOURCES="cov_pkg.sv cov_run_ctrl.sv"
    CHECKS="run_active run_busy clear count_flag status events readout_go registers reset"
    ;;
  reg_bridge)
    SOURCES="cov_sync.sv cov_reset_sync.sv cov_reg_port.sv cov_reg_bridge.sv"
    CHECKS="local bridge handshake clk_reset_wait clk_reset_access reset_status reg_reset"
    ;;
  readout)
    SOURCES="cov_pkg.sv cov_clock_gate.sv cov_readout_stage.sv cov_readout.sv"
    CHECKS="order last hold rate backpressure reset requests"
    ;;
  *)
    echo "usage: $0 counter_bank|slice|run_ctrl|reg_bridge|readout"
    exit 2
    ;;
esac

BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/$BENCH}
mkdir -p "$BUILD_DIR"
passed=0
failed=0
files=""
for source in $SOURCES; do
  files="$files $RTL_DIR/$source"
done

# Build the bench
echo "building $BENCH in $BUILD_DIR"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal --x-assign unique --x-initial unique --timescale 1ns/1ps \
    --top-module "${BENCH}_tb" -Mdir "$BUILD_DIR/obj" $files "$ICG_MODEL" "$ROOT/tests/unit/${BENCH}_tb.sv" \
    >"$BUILD_DIR/build.log" 2>&1; then
  grep -E "%Error" "$BUILD_DIR/build.log" | head -20
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each seed and count its checks
for seed in $SEEDS; do
  log="$BUILD_DIR/seed$seed.log"
  echo "seed $seed"
  timeout 300 "$BUILD_DIR/obj/V${BENCH}_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" >"$log" 2>&1
  status=$?
  grep -E "^(CHECK|BENCH|  )|cycles after" "$log" | head -40
  for check in $CHECKS; do
    if grep -q "^CHECK $check PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
  if [ $status -eq 0 ] && [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    echo "seed $seed did not pass (status $status)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
