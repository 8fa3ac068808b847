#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift of a stitched netlist in Poppy
# ----------------------------------------------------------------------------
# Usage: tools/scan_shift.sh OUT NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]
#
# The block netlist and its chain order stand for every hardened block
# that the chains pass through.

set -u
cd "$(dirname "$0")/.."

if [[ $# -ne 3 && $# -ne 5 ]]; then
    echo "usage: tools/scan_shift.sh OUT NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]" >&2
    exit 1
fi
out=$1
netlist=$2
chains=$3
block_netlist=${4:-}
block_chains=${5:-}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
period_ns=10

for input in "$netlist" "$chains" $block_netlist $block_chains; do
    if [[ ! -s $input ]]; then
        echo "scan_shift: $input is missing or empty" >&2
        exit 1
    fi
done
mkdir -p "$out"

# ============================================================================
# Cell models
# ============================================================================
cell_list=$(PLATFORM_DIR=$platform tools/cell_models.sh "$out") || exit 1

# ============================================================================
# Bench
# ============================================================================
python3 - "$out" "$netlist" "$chains" "$block_chains" "$period_ns" << 'EOF' || exit 1
import re
import sys

out, netlist, chain_file, block_file, period = sys.argv[1:6]


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = chains[int(words[1])] = {"clock": words[4], "flops": 0, "invert": 0, "blocks": []}
        elif words[0] == "flop":
            current["flops"] += 1
            current["invert"] ^= int(words[2])
        elif words[0] == "block":
            current["blocks"].append(int(re.search(r"\d+", words[3]).group()))
            current["invert"] ^= int(words[4])
    if not chains:
        sys.exit(f"scan_shift: {path} holds no chain")
    return chains


chains = read_chains(chain_file)
inner = read_chains(block_file) if block_file else {}
for index, chain in chains.items():
    for segment in chain["blocks"]:
        if segment not in inner:
            sys.exit(f"scan_shift: chain {index} passes through block chain {segment}, which is not given")
        chain["flops"] += inner[segment]["flops"]
        chain["invert"] ^= inner[segment]["invert"]

text = open(netlist).read()
top = re.search(r"^module\s+(\w+)", text, re.M).group(1)
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
clocks = sorted({chain["clock"] for chain in chains.values()})
names = [name for _, _, name in ports]
for needed in clocks + ["scan_en", "test_mode", "scan_in", "scan_out"]:
    if needed not in names:
        sys.exit(f"scan_shift: {top} has no port {needed}")

width = max(chains) + 1
order = sorted(chains)
cycles = max(chain["flops"] for chain in chains.values()) + 100
connections = []
for direction, _, name in ports:
    if name in clocks:
        value = "clock"
    elif name in ("scan_en", "test_mode"):
        value = "1'b1"
    elif name in ("scan_in", "scan_out"):
        value = name
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"        .{name:<16} ({value})")
connections = ",\n".join(connections)

lengths = ", ".join(str(chains[index]["flops"]) for index in order)
inverts = ", ".join(str(chains[index]["invert"]) for index in order)
indices = ", ".join(str(index) for index in order)
with open(f"{out}/scan_shift_tb.sv", "w") as bench:
    bench.write(f"""// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift bench of {top}, written by tools/scan_shift.sh
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = {len(order)};
    localparam int CYCLES = {cycles};
    localparam int PORT   [CHAINS] = '{{{indices}}};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERT [CHAINS] = '{{{inverts}}};

    logic clock = 1'b0;
    logic [{width - 1}:0] scan_in = '0;
    wire  [{width - 1}:0] scan_out;
    logic [CYCLES:0] pattern [CHAINS];
    logic [CYCLES:0] sample  [CHAINS];

    always #{float(period) / 2} clock = ~clock;

    {top} dut (
{connections}
    );

    // Each chain gets its own pseudo-random pattern, so that a chain of the
    // wrong length, or one that takes another's input, shows mismatches.
    initial begin
        int unsigned state;
        int failed;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h2545f491 ^ (PORT[chain] * 32'h9e3779b9);
            for (int cycle = 0; cycle <= CYCLES; cycle++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][cycle] = state[7];
            end
            scan_in[PORT[chain]] = pattern[chain][0];
        end

        for (int cycle = 1; cycle <= CYCLES; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                sample[chain][cycle] = scan_out[PORT[chain]];
                scan_in[PORT[chain]] = pattern[chain][cycle];
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int first;
            int early;
            int wrong;
            first = -1;
            early = 0;
            wrong = 0;
            for (int cycle = 1; cycle <= CYCLES; cycle++) begin
                if (first < 0 && !$isunknown(sample[chain][cycle]))
                    first = cycle;
                if (cycle < LENGTH[chain])
                    early += !$isunknown(sample[chain][cycle]);
                else if (sample[chain][cycle] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain]))
                    wrong++;
            end
            $display("scan_shift: chain %0d  length %0d  first value after %0d cycles  %0d wrong  %0d early  %s",
                     PORT[chain], LENGTH[chain], first, wrong, early, (wrong || early) ? "FAIL" : "ok");
            failed += (wrong || early);
        end
        if (failed)
            $error("scan_shift: %0d of %0d chains FAIL", failed, CHAINS);
        else
            $display("scan_shift: all %0d chains PASS", CHAINS);
        $finish;
    end

endmodule
""")
print(f"scan_shift: {top}, {len(order)} chains of {min(c['flops'] for c in chains.values())} to "
      f"{max(c['flops'] for c in chains.values())} flops, {cycles} cycles at {period} ns")
EOF

# ============================================================================
# Run
# ============================================================================
{
    echo "$out/scan_shift_tb.sv"
    echo "$netlist"
    [[ -n $block_netlist ]] && echo "$block_netlist"
    echo "$cell_list"
    for model in tb/models/*.v; do
        echo "-v $model"
    done
} > "$out/files.f"

log=$out/scan_shift.log
start=$(date +%s)
poppy sim -f "$out/files.f" --top scan_shift_tb --seed 1 -nospecify > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

grep "^scan_shift: chain" "$log" | grep -v " ok$" | head -10
verdict=$(grep -oE "[0-9]+ of [0-9]+ chains FAIL|all [0-9]+ chains PASS" "$log" | tail -1)
echo "scan_shift: exit $code after $seconds s, ${verdict:-no verdict} ($log)"
if [[ -z $verdict ]]; then
    grep -m 5 -iE "error|fatal" "$log"
fi
if [[ $code -ne 0 || $verdict != *PASS ]]; then
    exit 1
fi
