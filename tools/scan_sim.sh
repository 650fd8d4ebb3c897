#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_sim.sh
# Scan shift simulation of a placed level in poppy
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: tools/scan_sim.sh ibuf_port|ibuf [EDIT.tcl [NAME]]
# Exit 0 pass, 1 a chain broken, too long or short, 2 no verdict
level=$1
edit=${2:-}
name=${3:-$level}
threads=${THREADS:-4}
cpus=${CPUS:-0-3}
work=build/verif/scan_$name
rm -rf "$work"
mkdir -p "$work/cells"

fail() {
  echo "scan_sim $name: FAIL, $1" >&2
  exit 2
}

# Placed netlists, scan outputs kept
netlist() {
  [ -f "$1" ] || fail "$1 is missing"
  NETLIST_DB=$1 NETLIST_OUT=$2 NETLIST_EDIT=${3:-} \
    taskset -c "$cpus" laypnr -threads "$threads" -no_splash -exit -log "$2.log" \
    scripts/write_netlist.tcl > /dev/null || fail "the netlist of $1 was not written"
}

# Placed databases unless the routed ones are named
port_db=${SCAN_PORT_DB:-build/ibuf_port/6_place.odb}
top_db=${SCAN_TOP_DB:-build/ibuf/8_place.odb}
port_report=build/ibuf_port/reports/5_scan_chains.txt
top_report=build/ibuf/reports/7_scan_chains.txt
case $level in
  ibuf_port)
    netlist "$port_db" "$work/ibuf_port.v" "$edit"
    netlists=("$work/ibuf_port.v")
    clocks=(rx_clk core_clk)
    chains=12
    reports=("$port_report")
    defines=()
    ;;
  ibuf)
    netlist "$top_db" "$work/ibuf.v" "$edit"
    netlist "$port_db" "$work/ibuf_port.v"
    netlists=("$work/ibuf_port.v" "$work/ibuf.v")
    clocks=(core_clk pclk rx_clk0 rx_clk1 rx_clk2 rx_clk3)
    chains=99
    reports=("$top_report" "$port_report")
    defines=(+define+SCAN_TOP)
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for report in "${reports[@]}"; do
  [ -f "$report" ] || fail "$report is missing"
done

# Chain table from the stitch reports. At the top, chain 51 + 12 n + k runs
# through partition n's chain k on that partition's clock.
awk -v level="$level" -v names="${clocks[*]}" '
  BEGIN { split(names, name, " "); for (i in name) index_of[name[i]] = i - 1 }
  FNR == 1 { file++; next }
  level == "ibuf_port" {
    chain[$2] = index_of[$1]; length_of[$2] = $3; next
  }
  file == 1 { chain[$2] = index_of[$1]; length_of[$2] = $3; next }
  {
    for (port = 0; port < 4; port++) {
      clock = ($1 == "core_clk") ? "core_clk" : "rx_clk" port
      chain[51 + 12 * port + $2] = index_of[clock]
      length_of[51 + 12 * port + $2] = $3
    }
  }
  END {
    count = 0
    for (c in chain) count++
    printf "localparam int    CHAINS = %d;\n", count
    printf "localparam int    CLOCKS = %d;\n", length(name)
    printf "localparam string CLOCK_NAME[CLOCKS] = %s", "'\''{"
    for (i = 1; i <= length(name); i++) printf "%s\"%s\"", (i > 1 ? ", " : ""), name[i]
    printf "};\n"
    printf "localparam int    CHAIN_CLOCK[CHAINS] = %s", "'\''{"
    for (c = 0; c < count; c++) printf "%s%d", (c ? ", " : ""), chain[c]
    printf "};\n"
    printf "localparam int    CHAIN_LENGTH[CHAINS] = %s", "'\''{"
    for (c = 0; c < count; c++) printf "%s%d", (c ? ", " : ""), length_of[c]
    printf "};\n"
  }' "${reports[@]}" > "$work/scan_chains.svh"

listed_chains=$(sed -n 's/^localparam int *CHAINS = \([0-9]*\);/\1/p' "$work/scan_chains.svh")
[ "$listed_chains" = "$chains" ] || fail "the chain reports list ${listed_chains:-no} chains, not $chains"

# Every scan flop of the netlists must sit in a listed chain
flops=0
for file in "${netlists[@]}"; do
  count=$(grep -cE '^ *SDFH' "$file" || true)
  [ "$(basename "$file")" = ibuf_port.v ] && [ "$level" = ibuf ] && count=$((count * 4))
  flops=$((flops + count))
done
listed=$(sed -n 's/.*CHAIN_LENGTH\[CHAINS\] = .{\(.*\)};/\1/p' "$work/scan_chains.svh" | tr ',' '\n' | paste -sd+ | bc)
[[ "$listed" =~ ^[0-9]+$ ]] || fail "the chain reports give no lengths"
echo "scan_sim $name: $flops scan flops in the netlist, $listed in the chain reports"

# The kit's cell models are written for the R threshold; renamed copies serve
# the L and SL cells.
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/{asap7sc7p5t_*,empty}.v; do
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/$(basename "$model" .v)_$vt.v"
  done
done
models=()
[ "$level" = ibuf ] && models=(tb/models/fakeram7_256x256.sv tb/models/fakeram7_256x32.sv)

# Simulation
start=$(date +%s.%N)
status=0
taskset -c "$cpus" poppy sim --threads "$threads" --seed 1 -nospecify --top scan_tb \
  "${defines[@]}" +incdir+"$work" "$work"/cells/*.v "${models[@]}" "${netlists[@]}" \
  tb/scan_tb.sv > "$work/sim.log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep '^SCAN' "$work/sim.log" | sed 's/^/  /' || true
printf 'scan_sim %s: exit %d after %.1f s\n' "$name" "$status" "$seconds"
if grep -q '^SCAN FAIL' "$work/sim.log" || [ "$flops" -ne "$listed" ]; then
  echo "scan_sim $name: FAIL (log $work/sim.log)"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log"; then
  echo "scan_sim $name: FAIL, no verdict (log $work/sim.log)"
  exit 2
fi
echo "scan_sim $name: PASS"
