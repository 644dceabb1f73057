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
BENCH=$ROOT/tb/rxpt_scan_tb.sv

command -v poppy > /dev/null || fail "simulator poppy not on PATH"
command -v python3 > /dev/null || fail "python3 not on PATH"
NETLISTS=("$TILE_NETLIST")
[ "$LEVEL" = top ] && NETLISTS+=("$TOP_NETLIST")
for file in "${NETLISTS[@]}" "$BENCH"; do
  [ -s "$file" ] || fail "missing $file"
done
MODELS=("$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v)
[ -s "${MODELS[0]}" ] || fail "no cell models in $PLATFORM_DIR/verilog/stdcell"
mkdir -p "$BUILD" || fail "cannot make $BUILD"
rm -f "$BUILD"/rvt_*.v "$BUILD/chains.txt" "$BUILD/sim.f" "$BUILD/sim.log"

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

# CHAIN TRACE
# Each chain is followed back from scan_out through flops (QN to SI), buffers, inverters, the
# isolation clamps and the tiles' own chains to scan_in. Its length and the inversions on the way
# go to the bench. Every scan flop must sit on a chain, every tile chain must be used once, and
# every SE pin of a flop or clock gate must follow scan_en.
MODEL_LIST=$(IFS=,; echo "${MODELS[*]}")
python3 - "$LEVEL" "$BUILD/chains.txt" "$MODEL_LIST" "${copies[@]}" <<'PYTHON' || fail "chain trace"
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def read_tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                continue
            found = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def bits_of(name, widths):
    if name not in widths:
        return [name]
    msb, lsb = widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.lower().split("'")
    value = value.lstrip("s")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0]]
    digits = value[1:].replace("_", "")
    if any(digit in "xz?" for digit in digits):
        return ["constx"] * int(size)
    number = int(digits, base)
    return [f"const{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]


# Bits of a connection, most significant first.
def expression_bits(tokens, position, widths):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                inner, position = expression_bits(tokens, position + 1, widths)
                bits.extend(inner * count)
                position += 1
            else:
                inner, position = expression_bits(tokens, position, widths)
                bits.extend(inner)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                fail(f"unexpected {tokens[position]} in a concatenation")
    if "'" in token:
        return constant_bits(token), position + 1
    if tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return bits_of(token, widths), position + 1


def parse_netlist(path):
    tokens = read_tokens(path)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            end = tokens.index(";", position)
            if keyword in ("input", "output", "inout", "wire", "reg"):
                statement = tokens[position + 1:end]
                if statement and statement[0] in ("wire", "reg"):
                    statement = statement[1:]
                msb = None
                if statement and statement[0] == "[":
                    msb, lsb = int(statement[1]), int(statement[3])
                    statement = statement[5:]
                for name in statement:
                    if name == ",":
                        continue
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if keyword not in ("wire", "reg"):
                        module.ports[name] = keyword
            elif keyword == "assign":
                equals = tokens.index("=", position)
                left, _ = expression_bits(tokens, position + 1, module.widths)
                right, _ = expression_bits(tokens, equals + 1, module.widths)
                module.assigns.extend(zip(left, right))
            else:
                here = position + 1
                if tokens[here] == "#":
                    depth = 0
                    while True:
                        here += 1
                        if tokens[here] == "(":
                            depth += 1
                        elif tokens[here] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    here += 1
                name = tokens[here]
                pins = {}
                here += 2
                while here < end:
                    if tokens[here] != ".":
                        here += 1
                    elif tokens[here + 3] == ")":
                        pins[tokens[here + 1]] = []
                        here += 4
                    else:
                        pins[tokens[here + 1]], here = expression_bits(tokens, here + 3, module.widths)
                        here += 1
                module.instances[name] = (keyword, pins)
            position = end + 1
    return modules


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
        if kind not in BUFFERS and kind != "INV":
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
            length, inner_inversions = block_chains[cell][inner]
            segments.append((instance, inner, length))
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
            flops.append(instance)
            inversions += 1
            net = pins["SI"][0]
        elif kind in BUFFERS and pin == "Y":
            net = pins["A"][0]
        elif kind == "INV" and pin == "Y":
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
            "length": len(flops) + sum(segment[2] for segment in segments)}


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
        if kind not in BUFFERS and kind != "INV":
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
        elif kind == "INV":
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


level, chains_path, model_list = sys.argv[1], sys.argv[2], sys.argv[3]
outputs = read_cell_outputs(model_list.split(","))
modules = {}
for path in sys.argv[4:]:
    modules.update(parse_netlist(path))
levels = ["rxpt_tile"] + (["rxpt_top"] if level == "top" else [])
for name in levels:
    if name not in modules:
        fail(f"no module {name} in the netlists")

block_chains = {}
for name in levels:
    module = modules[name]
    blocks = {"rxpt_tile": modules["rxpt_tile"]} if name == "rxpt_top" else {}
    drivers = drivers_of(module, outputs, blocks)
    if "scan_out" not in module.widths:
        fail(f"{name}: no scan_out bus")
    msb, lsb = module.widths["scan_out"]
    chains = [trace_chain(module, drivers, chain, blocks, block_chains) for chain in range(abs(msb - lsb) + 1)]

    # COVERAGE
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = [inst for inst, (cell, _) in module.instances.items() if cell_kind(cell) == "SDFH"]
    if len(set(on_chains)) != len(on_chains):
        fail(f"{name}: a scan flop sits on two chains")
    missing = sorted(set(scan_flops) - set(on_chains))
    if missing:
        fail(f"{name}: {len(missing)} scan flops on no chain, among them {missing[0]}")
    used = [segment[:2] for chain in chains for segment in chain["segments"]]
    if len(set(used)) != len(used):
        fail(f"{name}: a tile chain is used twice")
    for inst, (cell, _) in module.instances.items():
        if cell in blocks:
            for inner in range(len(block_chains[cell])):
                if (inst, inner) not in used:
                    fail(f"{name}: chain {inner} of {inst} reaches no scan output")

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

    block_chains[name] = [(chain["length"], chain["inversions"]) for chain in chains]
    if name == levels[-1]:
        with open(chains_path, "w") as report:
            for index, chain in enumerate(chains):
                through = ",".join(f"{segment[0]}.{segment[1]}" for segment in chain["segments"])
                print(index, chain["length"], chain["inversions"], chain["clamps"], through or "-", file=report)
PYTHON
[ -s "$BUILD/chains.txt" ] || fail "no chains traced"
CHAIN_COUNT=$(wc -l < "$BUILD/chains.txt")

# SIMULATION
# The kit's flops are zero-delay tables. Verilator lets data race through them into the flops
# behind the clock gates, one stage early, so the netlist runs in the event-driven simulator.
{
  printf '%s\n' "${MODELS[@]}" "${copies[@]}" "$BENCH"
} > "$BUILD/sim.f"
SETTINGS=()
while read -r chain length inversions clamps through; do
  SETTINGS+=("+length_$chain=$length" "+inversions_$chain=$inversions")
done < "$BUILD/chains.txt"

echo "scan_shift: $LEVEL, seed $SEED, log $BUILD/sim.log"
SECONDS=0
timeout --kill-after=30 "$TIME_LIMIT" \
  poppy sim -f "$BUILD/sim.f" --top rxpt_scan_tb -G LEVEL="\"$LEVEL\"" -G CHAINS="$CHAIN_COUNT" -nospecify \
    --seed "$SEED" --threads "$THREADS" --build-threads "$THREADS" +seed="$SEED" "${SETTINGS[@]}" \
    > "$BUILD/sim.log" 2>&1
status=$?
elapsed=$SECONDS
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "simulation stopped after the time limit of $TIME_LIMIT s"
fi

# RESULT
# One line a chain, taken from the log and checked against the trace.
grep '^MISMATCH' "$BUILD/sim.log" | head -20
misses=0
while read -r chain length inversions clamps through; do
  line=$(grep -E "^CHAIN $chain length [0-9]+ compared [0-9]+ errors [0-9]+$" "$BUILD/sim.log")
  if [ "$(printf '%s' "$line" | grep -c '^CHAIN')" -ne 1 ]; then
    echo "scan_shift: chain $chain: no result"
    misses=$((misses + 1))
    continue
  fi
  read -r _ _ _ sim_length _ compared _ errors <<< "$line"
  via=""
  [ "$through" = - ] || via="  through $through"
  [ "$clamps" -eq 0 ] || via="$via, $clamps clamp"
  printf 'scan_shift: chain %2d  length %4d  inversions %4d  compared %4d  errors %d%s\n' \
    "$chain" "$length" "$inversions" "$compared" "$errors" "$via"
  if [ "$sim_length" -ne "$length" ] || [ "$compared" -lt 1 ] || [ "$errors" -ne 0 ]; then
    misses=$((misses + 1))
  fi
done < "$BUILD/chains.txt"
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
  grep -v '^MISMATCH' "$BUILD/sim.log" | tail -10
fi
if [ $misses -ne 0 ]; then
  fail "$misses of $CHAIN_COUNT chains or checks missed, simulator exit code $status, $elapsed s"
fi
if [ $status -ne 0 ]; then
  fail "simulator exit code $status after $elapsed s"
fi
if [ "$(grep -c '^SCAN SHIFT PASS$' "$BUILD/sim.log")" -ne 1 ]; then
  tail -20 "$BUILD/sim.log"
  fail "no result line in the log after $elapsed s"
fi
echo "scan_shift: PASS ($LEVEL, $CHAIN_COUNT chains, seed $SEED, $elapsed s)"
