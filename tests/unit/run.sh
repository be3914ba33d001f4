#!/bin/bash
# Unit testbenches in Verilator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/unit}
seeds=${SEEDS:-"1 2 3"}
limit=${UNIT_TIMEOUT:-600}
passed=0
failed=0

# Kit models, read in place
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
kit_files=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

# Design files of each bench, after the package
declare -A sources=(
  [spi_register_tb]="sync_2ff spi_target register_file"
  [clock_reset_tb]="sata_pkg sync_2ff clock_mux clock_gate clock_enable pulse_hold sata_wake clock_reset"
  [sram_wrappers_tb]="sync_2ff clock_gate sram_1p_64x64 sram_2p_256x32"
  [buffer_crossbar_tb]="clock_gate sram_1p_512x64 bank_channel buffer_crossbar"
  [sector_allocator_tb]="sector_allocator"
  [lane_feeder_tb]="clock_gate sram_1p_512x64 bank_channel buffer_crossbar lane_feeder"
  [memory_bist_tb]="sync_2ff clock_gate sram_1p_512x64 sram_1p_64x64 sram_2p_256x32 bank_channel buffer_crossbar memory_bist"
  [usb_device_tb]="sync_2ff clock_gate sram_2p_256x32 usb_crc5 usb_crc16 usb_receiver usb_transmitter usb_protocol usb_bus_control usb_packet_bridge usb_device"
  [uas_command_tb]="clock_gate sram_1p_64x64 uas_tag_table uas_iu_parser uas_iu_builder uas_data_mover uas_command control_relay"
  [sata_lane_tb]="sata_pkg sata_crc32 sata_scrambler sata_link sata_transport sata_registers sata_read_fifo sata_ncq sata_control sata_wake sata_lane sata_passthrough"
  [mirror_engine_tb]="write_tracker rebuild_window mirror_engine"
)

# Each run is a bench and its plusargs
runs=(
  "spi_register_tb"
  "clock_reset_tb"
  "sram_wrappers_tb"
  "buffer_crossbar_tb"
  "sector_allocator_tb"
  "lane_feeder_tb"
  "memory_bist_tb"
  "memory_bist_tb +fault=3"
  "memory_bist_tb +fault=10"
  "usb_device_tb"
  "uas_command_tb"
  "sata_lane_tb"
  "mirror_engine_tb"
)

# Start these benches from zeros, because their checks assume it. The memory
# test bench samples its select lines before the first reset edge, and the
# wrapper bench releases reset after one clk_utmi edge where the read data
# register needs two.
declare -A zero_start=([memory_bist_tb]=1 [sram_wrappers_tb]=1)

# Outputs that a bench leaves off its instance because it never reads them.
# Every other missing pin stops the build, above all an open input, which
# would float to a random value on each seed.
declare -A open_outputs=(
  [lane_feeder_tb]="busy lane_request buffer_wake"
  [uas_command_tb]="buffer_wake"
)

declare -A built=()

# Build one bench, once
build_bench() {
  local bench=$1
  local dir=$build/$bench
  local files=(rtl/uddevalla_pkg.sv)
  local module
  if [ -n "${built[$bench]:-}" ]; then
    [ "${built[$bench]}" = ok ]
    return
  fi
  for module in ${sources[$bench]}; do
    files+=("rtl/$module.sv")
  done
  mkdir -p "$dir"
  echo "build: $bench"

  # List the bench's open outputs
  {
    echo '`verilator_config'
    for pin in ${open_outputs[$bench]:-}; do
      echo "lint_off -rule PINMISSING -file \"*/$bench.sv\" -match \"*missing pin: '$pin'\""
    done
  } > "$dir/open_outputs.vlt"

  # Build with random initial values so that a missing reset can show, and
  # fail on a missing pin
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      -Wwarn-PINMISSING -Werror-PINMISSING \
      -DFUNCTIONAL --timescale 1ns/1ps --x-assign unique --x-initial unique \
      --top-module "$bench" -Mdir "$dir" -o "$bench" "$dir/open_outputs.vlt" \
      "${kit_files[@]}" "${files[@]}" "tests/unit/$bench.sv" > "$dir/build.log" 2>&1; then
    built[$bench]=ok
  else
    built[$bench]=failed
    echo "build failed: $bench, see $dir/build.log"
    grep -E '^%Error' "$dir/build.log" | head -5
    return 1
  fi
}

# Judge a log by the pass line and the absence of error lines
judge() {
  local bench=$1
  local log=$2
  grep -qE "^(UNIT PASS|BENCH PASS|$bench: PASS)" "$log" \
    && ! grep -qE 'FAIL|ERROR|%Error|%Fatal' "$log"
}

for run in "${runs[@]}"; do
  read -r bench args <<< "$run"
  name=$bench${args:+ $args}
  tag=$(echo "${args:-default}" | tr -c 'A-Za-z0-9\n' '_')

  if ! build_bench "$bench"; then
    echo "fail: $name (build)"
    failed=$((failed + 1))
    continue
  fi

  # Run every seed
  start=2
  if [ -n "${zero_start[$bench]:-}" ]; then
    start=0
  fi
  result=pass
  for seed in $seeds; do
    log=$build/$bench/run_${tag}_$seed.log
    echo "run: $name seed $seed"
    timeout "$limit" "$build/$bench/$bench" $args +verilator+rand+reset+"$start" +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && judge "$bench" "$log"; then
      continue
    fi
    result=fail
    echo "  exit $status, see $log"
    grep -E 'FAIL|ERROR|%Error|%Fatal' "$log" | head -5 | sed 's/^/  /'
    if ! grep -qE "^(UNIT PASS|BENCH PASS|$bench: PASS)" "$log"; then
      echo "  no pass line"
    fi
  done

  echo "$result: $name"
  if [ $result = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
