#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

ROOT=$PWD

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# LEVEL AND NETLISTS
LEVEL=${1:-}
TILE_NETLIST=${TILE_NETLIST:-build/rxpt_tile/final.v}
TOP_NETLIST=${TOP_NETLIST:-build/rxpt_top/final.v}
case "$LEVEL" in
  tile)
    [ $# -ge 2 ] && TILE_NETLIST=$2
    ;;
  top)
    [ $# -ge 2 ] && TOP_NETLIST=$2
    [ $# -ge 3 ] && TILE_NETLIST=$3
    ;;
  *)
    echo "usage: tools/scan_shift.sh tile [TILE_NETLIST]"
    echo "       tools/scan_shift.sh top [TOP_NETLIST [TILE_NETLIST]]"
    exit 2
    ;;
esac
BUILD=${BUILD:-$ROOT/build/scansim/$LEVEL}
SEED=${SEED:-1}
THREADS=${THREADS:-4}
TIME_LIMIT=${TIME_LIMIT:-1800}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
PATTERNS=${PATTERNS:-8}
EXCLUSIONS=${EXCLUSIONS:-$ROOT/flow/scan_exclusions.txt}
DUT_EDIT=${DUT_EDIT:-}
RTL=${RTL:-$ROOT/rtl}
TB=${TB:-$ROOT/tb}
BENCH=$TB/rxpt_scan_tb.sv
PACKAGE=$RTL/rxpt_pkg.sv

command -v poppy > /dev/null || fail "simulator poppy not on PATH"
command -v python3 > /dev/null || fail "python3 not on PATH"
NETLISTS=("$TILE_NETLIST")
[ "$LEVEL" = top ] && NETLISTS+=("$TOP_NETLIST")
for file in "${NETLISTS[@]}" "$BENCH" "$PACKAGE" "$EXCLUSIONS" ${DUT_EDIT:+"$DUT_EDIT"}; do
  [ -s "$file" ] || fail "missing $file"
done
[[ "$PATTERNS" =~ ^[1-9][0-9]*$ ]] || fail "PATTERNS must be a positive count, not '$PATTERNS'"
MODELS=("$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v)
[ -s "${MODELS[0]}" ] || fail "no cell models in $PLATFORM_DIR/verilog/stdcell"
mkdir -p "$BUILD" || fail "cannot make $BUILD"
rm -f "$BUILD"/rvt_*.v "$BUILD"/chains.txt "$BUILD"/capture_map.txt "$BUILD"/capture_flops.svh "$BUILD"/sim.f \
      "$BUILD"/sim.log

# NETLIST COPIES
# The kit's models exist only under the RVT names. The LVT and SLVT cells have the same function, so
# the copies take the RVT names. Physical cells without pins have no model and are dropped.
copies=()
for netlist in "${NETLISTS[@]}"; do
  copy=$BUILD/rvt_$(basename "$(dirname "$(realpath "$netlist")")")_$(basename "$netlist")
  sed -E -e 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' \
         -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\) *; *$/d' "$netlist" > "$copy" \
    || fail "cannot copy $netlist"
  copies+=("$copy")
done

# REFERENCE COPIES
# The capture check compares the design under test with a second copy of the same netlists, whose
# modules get a _reference suffix. DUT_EDIT, a sed script, changes the copies under test alone, so
# that a bad netlist can be shown to fail against a good reference.
references=()
for copy in "${copies[@]}"; do
  reference=${copy%.v}_reference.v
  sed -E -e 's/^module (rxpt_tile|rxpt_top) /module \1_reference /' \
         -e 's/^( *)rxpt_tile( +[^ ]+ +\()/\1rxpt_tile_reference\2/' "$copy" > "$reference" \
    || fail "cannot copy $copy"
  grep -Eq '^module rxpt_(tile|top)_reference ' "$reference" || fail "no module renamed in $reference"
  if grep -Eq '^ *rxpt_tile +[^ ]+ +\(' "$reference"; then
    fail "$reference still holds a tile under test"
  fi
  references+=("$reference")
done
if [ -n "$DUT_EDIT" ]; then
  edited=0
  for copy in "${copies[@]}"; do
    sed -E -f "$DUT_EDIT" "$copy" > "$copy.edited" || fail "cannot apply $DUT_EDIT"
    edited=$((edited + $(diff "$copy" "$copy.edited" | grep -c '^>')))
    mv "$copy.edited" "$copy"
  done
  [ $edited -gt 0 ] || fail "$DUT_EDIT changes no line of the netlists"
  echo "scan_shift: $DUT_EDIT changed the copies under test (lines changed: $edited)"
fi

# CHAIN TRACE
# Each chain is followed back from scan_out through flops (QN to SI), buffers, inverters, the
# isolation clamps and the tiles' own chains to scan_in. Its length and the inversions on the way
# go to the bench, and so does each flop's place. Every cell that holds state must sit on a chain or
# match a line of the exclusion list, every tile chain must be used once, and every SE pin of a
# flop or clock gate must follow scan_en.
MODEL_LIST=$(IFS=,; echo "${MODELS[*]}")
PYTHONPATH="$ROOT/flow" python3 -B - "$LEVEL" "$BUILD" "$EXCLUSIONS" "$MODEL_LIST" "$(IFS=,; echo "${copies[*]}")" \
  "$(IFS=,; echo "${references[*]}")" <<'PYTHON' || fail "chain trace"
import fnmatch
import re
import sys

from netlist_read import NetlistError, bits_of, parse_netlist, read_cell_models

BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
# Inverters, the clock inverter (CKINVDC) among them, which setup repair also puts on data nets.
INVERTERS = ("INV", "CKINVDC")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


# Cells that may stay off the chains: level, cell glob, instance glob and the reason.
def read_exclusions(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or fields[0] not in ("rxpt_tile", "rxpt_top"):
            fail(f"{path}:{number}: not LEVEL CELL INSTANCE REASON")
        rules.append({"line": number, "level": fields[0], "cell": fields[1], "instance": fields[2],
                      "reason": fields[3], "cells": []})
    return rules


def cell_kind(cell):
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", cell)


# The one driver of every net bit: an input port, an assignment, a cell or a block output.
def drivers_of(module, outputs, blocks):
    drivers = {}
    for name, direction in module.ports.items():
        if direction == "input":
            for bit in bits_of(name, module.widths):
                drivers[bit] = ("port", bit)
    for left, right in module.assigns:
        drivers[left] = ("assign", right)
    for name, (cell, pins) in module.instances.items():
        if cell in blocks:
            block = blocks[cell]
            for port, bits in pins.items():
                if block.ports.get(port) == "output":
                    for port_bit, net in zip(bits_of(port, block.widths), bits):
                        drivers[net] = ("block", name, port_bit)
            continue
        if cell not in outputs:
            fail(f"{module.name}: no model for cell {cell} ({name})")
        for pin, bits in pins.items():
            if pin in outputs[cell] and bits:
                drivers[bits[0]] = ("cell", name, pin)
    return drivers


# Whether a clamp input comes, through buffers and inverters, from a chain: a scan flop, a tile
# or the chain's own input. Timing repair may swap the pins of a clamp, so either pin can hold it.
def chain_side(module, drivers, net, chain):
    for _ in range(10000):
        driver = drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "port":
            return net == f"scan_in[{chain}]"
        if driver[0] == "block":
            return driver[2].startswith("scan_out[")
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell, pins = module.instances[driver[1]]
        kind = cell_kind(cell)
        if kind == "SDFH":
            return driver[2] == "QN"
        if kind not in BUFFERS and kind not in INVERTERS:
            return False
        net = pins["A"][0]
    return False


def trace_chain(module, drivers, chain, blocks, block_chains):
    net = f"scan_out[{chain}]"
    visited = set()
    flops = []
    segments = []
    inversions = 0
    clamps = 0
    reader = f"port scan_out[{chain}]"
    while True:
        if net in visited:
            fail(f"{module.name} chain {chain}: loops at net {net}")
        visited.add(net)
        if net.startswith("const"):
            fail(f"{module.name} chain {chain}: cut at {reader}, which reads a constant")
        driver = drivers.get(net)
        if driver is None:
            fail(f"{module.name} chain {chain}: cut at {reader}, whose net {net} has no driver")
        if driver[0] == "port":
            if net != f"scan_in[{chain}]":
                fail(f"{module.name} chain {chain}: starts at input {net}, not at scan_in[{chain}]")
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "block":
            instance, port_bit = driver[1], driver[2]
            cell, pins = module.instances[instance]
            found = re.fullmatch(r"scan_out\[(\d+)\]", port_bit)
            if not found:
                fail(f"{module.name} chain {chain}: net {net} is driven by {instance}.{port_bit}")
            inner = int(found.group(1))
            length, inner_inversions, inner_flops = block_chains[cell][inner]
            segments.append((instance, inner, length))
            flops.extend(((instance,) + path, (inversions + parity) & 1) for path, parity in inner_flops)
            inversions += inner_inversions
            inputs = dict(zip(bits_of("scan_in", blocks[cell].widths), pins["scan_in"]))
            net = inputs[f"scan_in[{inner}]"]
            reader = f"{instance}.scan_in[{inner}]"
            continue
        instance, pin = driver[1], driver[2]
        cell, pins = module.instances[instance]
        kind = cell_kind(cell)
        reader = f"{instance}.{'SI' if kind == 'SDFH' else 'A'}"
        if kind == "SDFH" and pin == "QN":
            inversions += 1
            flops.append(((instance,), inversions & 1))
            net = pins["SI"][0]
        elif kind in BUFFERS and pin == "Y":
            net = pins["A"][0]
        elif kind in INVERTERS and pin == "Y":
            inversions += 1
            net = pins["A"][0]
        elif kind == "AND2" and pin == "Y":
            clamps += 1
            data = [pins[name][0] for name in ("A", "B") if chain_side(module, drivers, pins[name][0], chain)]
            if len(data) != 1:
                fail(f"{module.name} chain {chain}: clamp {instance} has {len(data)} inputs on the chain")
            net = data[0]
        else:
            fail(f"{module.name} chain {chain}: net {net} is driven by {cell} {instance}.{pin}")
    return {"flops": flops, "segments": segments, "inversions": inversions, "clamps": clamps,
            "length": len(flops)}


# The cell or port that drives a clock pin through buffers and inverters.
def clock_source(module, drivers, net, memo):
    path = []
    while net not in memo:
        driver = drivers.get(net)
        if driver is None or driver[0] != "cell":
            memo[net] = driver[0] if driver else None
            break
        cell, pins = module.instances[driver[1]]
        kind = cell_kind(cell)
        if kind not in BUFFERS and kind not in INVERTERS:
            memo[net] = kind
            break
        path.append(net)
        net = pins["A"][0]
    for step in path:
        memo[step] = memo[net]
    return memo[net]


# The port that a scan enable pin follows through buffers and inverters, and the inversion.
def enable_source(module, drivers, net, memo):
    path = []
    while net not in memo:
        driver = drivers.get(net)
        if driver is None or driver[0] == "block":
            memo[net] = (None, 0)
            break
        if driver[0] == "port":
            memo[net] = (net, 0)
            break
        if driver[0] == "assign":
            path.append((net, 0))
            net = driver[1]
            continue
        cell, pins = module.instances[driver[1]]
        kind = cell_kind(cell)
        if kind in BUFFERS:
            path.append((net, 0))
        elif kind in INVERTERS:
            path.append((net, 1))
        else:
            memo[net] = (None, 0)
            break
        net = pins["A"][0]
    port, parity = memo[net]
    for step, inverts in reversed(path):
        parity ^= inverts
        memo[step] = (port, parity)
    return port, parity


def display(path):
    return ".".join(part.lstrip("\\") for part in path)


# A hierarchical name in the bench. An escaped name ends at a space.
def hierarchical(prefix, path):
    return prefix + ".".join(part + " " if part.startswith("\\") else part for part in path)


# Each scan flop of a reference copy takes SI from its own bit of a new reg, reference_si, which the
# bench sets before one load clock, so the copy's chains are cut and it never shifts. A flop on no
# chain keeps its SI. Forcing every SI pin instead made the tile's run about 30 times slower.
def cut_reference(path, own_index):
    text = open(path).read()
    pieces = []
    for block in re.split(r"(?m)^(?=module )", text):
        found = re.match(r"module (\w+)_reference\b", block)
        if not found:
            pieces.append(block)
            continue
        index = own_index.get(found.group(1))
        if index is None:
            fail(f"{path}: module {found.group(1)} was not traced")
        taken = set()

        def connect(instance):
            name = instance.group(2)
            if name not in index:
                return instance.group(0)
            pins, count = re.subn(r"\.SI\s*\([^()]*\)", f".SI(reference_si[{index[name]}])", instance.group(3))
            if count != 1:
                fail(f"{path}: {name} has {count} SI pins")
            taken.add(name)
            return instance.group(1) + pins + instance.group(4)

        block = re.sub(r"(^\s*SDFH\w*\s+(\\\S+|\w+)\s*\()(.*?)(\);)", connect, block, flags=re.S | re.M)
        if len(taken) != len(index):
            fail(f"{path}: {len(taken)} of the {len(index)} chained flops of {found.group(1)} found")
        header = block.index(");\n") + 3
        pieces.append(block[:header] + f" reg [{len(index) - 1}:0] reference_si;\n" + block[header:])
    with open(path, "w") as copy:
        copy.write("".join(pieces))


level, output, exclusions_path, model_list, netlists, references = sys.argv[1:7]
outputs, sequential = read_cell_models(model_list.split(","))
rules = read_exclusions(exclusions_path)
modules = {}
for path in netlists.split(","):
    try:
        modules.update(parse_netlist(path))
    except NetlistError as error:
        fail(error)
levels = ["rxpt_tile"] + (["rxpt_top"] if level == "top" else [])
level_module = levels[-1]
for name in levels:
    if name not in modules:
        fail(f"no module {name} in the netlists")

block_chains = {}
own_index = {}
for name in levels:
    module = modules[name]
    blocks = {"rxpt_tile": modules["rxpt_tile"]} if name == "rxpt_top" else {}
    drivers = drivers_of(module, outputs, blocks)
    if "scan_out" not in module.widths:
        fail(f"{name}: no scan_out bus")
    msb, lsb = module.widths["scan_out"]
    chains = [trace_chain(module, drivers, chain, blocks, block_chains) for chain in range(abs(msb - lsb) + 1)]

    # COVERAGE
    on_chains = [path[0] for chain in chains for path, _ in chain["flops"] if len(path) == 1]
    scan_flops = [inst for inst, (cell, _) in module.instances.items() if cell_kind(cell) == "SDFH"]
    if len(set(on_chains)) != len(on_chains):
        fail(f"{name}: a scan flop sits on two chains")
    used = [segment[:2] for chain in chains for segment in chain["segments"]]
    if len(set(used)) != len(used):
        fail(f"{name}: a tile chain is used twice")
    for inst, (cell, _) in module.instances.items():
        if cell in blocks:
            for inner in range(len(block_chains[cell])):
                if (inst, inner) not in used:
                    fail(f"{name}: chain {inner} of {inst} reaches no scan output")

    # CELLS OFF THE CHAINS
    # Every cell that holds state and is on no chain needs a listed reason.
    chained = set(on_chains)
    unlisted = []
    off_chains = 0
    for inst, (cell, _) in module.instances.items():
        if cell not in sequential or inst in chained:
            continue
        off_chains += 1
        plain = inst.lstrip("\\")
        master = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        for rule in rules:
            if (rule["level"] == name and fnmatch.fnmatchcase(master, rule["cell"])
                    and fnmatch.fnmatchcase(plain, rule["instance"])):
                rule["cells"].append(plain)
                break
        else:
            unlisted.append((plain, master))
    print(f"scan_shift: {name}: {len(on_chains)} flops on the chains, {off_chains} cells that hold state off them")
    for rule in rules:
        if rule["level"] == name:
            print(f"scan_shift: {name}: off the chains, {len(rule['cells'])} {rule['cell']} {rule['instance']}: "
                  f"{rule['reason']}")
            if not rule["cells"]:
                fail(f"{exclusions_path}:{rule['line']}: matches no cell off the chains of {name}")
    if unlisted:
        for inst, master in unlisted[:10]:
            print(f"scan_shift: {name}: off the chains with no listed reason: {inst} ({master})")
        scan_flops_off = sorted(inst for inst, master in unlisted if master.startswith("SDFH"))
        if scan_flops_off:
            print(f"scan_shift: {name}: {len(scan_flops_off)} scan flops on no chain, among them {scan_flops_off[0]}")
        fail(f"{name}: {len(unlisted)} cells that hold state are off the chains with no listed reason")

    # SCAN ENABLES
    memo = {}
    enables = 0
    for inst, (cell, pins) in module.instances.items():
        if cell_kind(cell) in ("SDFH", "ICG") or cell in blocks:
            pin = "scan_en" if cell in blocks else "SE"
            port, parity = enable_source(module, drivers, pins[pin][0], memo)
            if port != "scan_en" or parity:
                fail(f"{name}: {pin} of {inst} does not follow scan_en")
            enables += 1
    gates = sum(1 for cell, _ in module.instances.values() if cell_kind(cell) == "ICG")
    memo = {}
    gated = sum(1 for inst in scan_flops
                if clock_source(module, drivers, module.instances[inst][1]["CLK"][0], memo) == "ICG")
    print(f"scan_shift: {name}: {len(chains)} chains, {len(scan_flops)} scan flops ({gated} behind "
          f"{gates} clock gates), {enables} SE pins on scan_en")

    block_chains[name] = [(chain["length"], chain["inversions"], chain["flops"]) for chain in chains]
    own_index[name] = {flop: number for number, flop in enumerate(on_chains)}

# CHAIN LIST AND CAPTURE MAP
# The flops of each chain go out from the scan_out end, with the inversions on the way. The bench
# sets the same flops of its reference copy through reference_si and reads their QN back.
for path in references.split(","):
    cut_reference(path, own_index)
prefix = f"g_{level}.reference."
with open(f"{output}/chains.txt", "w") as report, open(f"{output}/capture_map.txt", "w") as capture_map, \
        open(f"{output}/capture_flops.svh", "w") as tasks:
    for index, chain in enumerate(chains):
        through = ",".join(f"{segment[0]}.{segment[1]}" for segment in chain["segments"])
        print(index, chain["length"], chain["inversions"], chain["clamps"], through or "-", file=report)
        for distance, (path, parity) in enumerate(chain["flops"]):
            print(index, distance, parity, display(path), file=capture_map)
    flops = [path for chain in chains for path, _ in chain["flops"]]
    print("task set_reference();", file=tasks)
    for number, path in enumerate(flops):
        block = "rxpt_tile" if len(path) > 1 else level_module
        bit = f"reference_si[{own_index[block][path[-1]]}]"
        print(f"  {hierarchical(prefix, path[:-1] + (bit,))} = deposit_bits[{number}];", file=tasks)
    print("endtask\n\ntask read_reference();", file=tasks)
    for number, path in enumerate(flops):
        print(f"  next_state[{number}] = ~{hierarchical(prefix, path)}.QN;", file=tasks)
    print("endtask", file=tasks)
PYTHON
for file in chains.txt capture_map.txt capture_flops.svh; do
  [ -s "$BUILD/$file" ] || fail "chain trace wrote no $file"
done
CHAIN_COUNT=$(wc -l < "$BUILD/chains.txt")
FLOP_COUNT=$(wc -l < "$BUILD/capture_map.txt")

# SIMULATION
# The kit's flops are zero-delay tables. Verilator lets data race through them into the flops
# behind the clock gates, one stage early, so the netlist runs in the event-driven simulator.
{
  printf '%s\n' "$PACKAGE" "${MODELS[@]}" "${copies[@]}" "${references[@]}" "$BENCH"
} > "$BUILD/sim.f"
SETTINGS=()
while read -r chain length inversions clamps through; do
  SETTINGS+=("+length_$chain=$length" "+inversions_$chain=$inversions")
done < "$BUILD/chains.txt"

echo "scan_shift: $LEVEL, seed $SEED, $PATTERNS capture patterns, log $BUILD/sim.log"
SECONDS=0
timeout --kill-after=30 "$TIME_LIMIT" \
  poppy sim -f "$BUILD/sim.f" +define+CAPTURE_TASKS=\""$BUILD/capture_flops.svh"\" --top rxpt_scan_tb \
    -G LEVEL="\"$LEVEL\"" -G CHAINS="$CHAIN_COUNT" -G FLOPS="$FLOP_COUNT" -nospecify --seed "$SEED" \
    --threads "$THREADS" --build-threads "$THREADS" +seed="$SEED" +patterns="$PATTERNS" \
    +capture_map="$BUILD/capture_map.txt" "${SETTINGS[@]}" \
    > "$BUILD/sim.log" 2>&1
status=$?
elapsed=$SECONDS
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "simulation stopped after the time limit of $TIME_LIMIT s"
fi

# RESULT
# Lines a chain for the shift and for the capture, taken from the log and checked against the trace.
grep -E '^(CAPTURE )?MISMATCH' "$BUILD/sim.log" | head -20
misses=0
while read -r chain length inversions clamps through; do
  line=$(grep -E "^CHAIN $chain length [0-9]+ compared [0-9]+ errors [0-9]+$" "$BUILD/sim.log")
  capture=$(grep -E "^CAPTURE chain $chain patterns [0-9]+ compared [0-9]+ errors [0-9]+$" "$BUILD/sim.log")
  if [ "$(printf '%s' "$line" | grep -c '^CHAIN')" -ne 1 ] || [ "$(printf '%s' "$capture" | grep -c '^CAPTURE')" -ne 1 ]
  then
    echo "scan_shift: chain $chain: no result"
    misses=$((misses + 1))
    continue
  fi
  read -r _ _ _ sim_length _ compared _ errors <<< "$line"
  read -r _ _ _ _ patterns _ captured _ capture_errors <<< "$capture"
  via=""
  [ "$through" = - ] || via="  through $through"
  [ "$clamps" -eq 0 ] || via="$via, $clamps clamp"
  printf 'scan_shift: chain %2d  length %4d  inversions %4d  compared %4d  errors %d  captured %5d  errors %d%s\n' \
    "$chain" "$length" "$inversions" "$compared" "$errors" "$captured" "$capture_errors" "$via"
  if [ "$sim_length" -ne "$length" ] || [ "$compared" -lt 1 ] || [ "$errors" -ne 0 ] \
     || [ "$patterns" -ne "$PATTERNS" ] || [ "$captured" -ne $((PATTERNS * length)) ] || [ "$capture_errors" -ne 0 ]; then
    misses=$((misses + 1))
  fi
done < "$BUILD/chains.txt"
# A capture that changes no bit at all has lost its clock edge.
flops=$(grep -E "^CAPTURE flops [0-9]+ patterns [0-9]+ unknowns [0-9]+ changed [0-9]+$" "$BUILD/sim.log")
if [ "$(printf '%s' "$flops" | grep -c '^CAPTURE')" -ne 1 ]; then
  echo "scan_shift: capture: no result"
  misses=$((misses + 1))
else
  read -r _ _ flop_count _ _ _ unknowns _ changed <<< "$flops"
  echo "scan_shift: capture: $flop_count flops, $PATTERNS patterns, $changed captured bits unlike the loaded ones," \
    "$unknowns unknown in the reference"
  if [ "$flop_count" -ne "$FLOP_COUNT" ] || [ "$unknowns" -ne 0 ] || [ "$changed" -eq 0 ]; then
    misses=$((misses + 1))
  fi
fi
if [ "$LEVEL" = top ]; then
  power=$(grep -E '^PWR_RX_ON checked [0-9]+ edges, drops [0-9]+$' "$BUILD/sim.log")
  if [ -z "$power" ]; then
    echo "scan_shift: pwr_rx_on: no result"
    misses=$((misses + 1))
  else
    echo "scan_shift: $power"
    [ "${power##* }" -eq 0 ] || misses=$((misses + 1))
  fi
fi

if [ $status -ne 0 ]; then
  grep -Ev '^(CAPTURE )?MISMATCH' "$BUILD/sim.log" | tail -10
fi
if [ $misses -ne 0 ]; then
  fail "results missed: $misses ($CHAIN_COUNT chains), simulator exit code $status, $elapsed s"
fi
if [ $status -ne 0 ]; then
  fail "simulator exit code $status after $elapsed s"
fi
if [ "$(grep -c '^SCAN SHIFT PASS$' "$BUILD/sim.log")" -ne 1 ] || [ "$(grep -c '^SCAN CAPTURE PASS$' "$BUILD/sim.log")" -ne 1 ]
then
  tail -20 "$BUILD/sim.log"
  fail "no result line in the log after $elapsed s"
fi
echo "scan_shift: PASS ($LEVEL, $CHAIN_COUNT chains, $FLOP_COUNT flops, $PATTERNS captures, seed $SEED, $elapsed s)"
