#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

ROOT=$PWD
RTL=${RTL:-$ROOT/rtl}
TB=${TB:-$ROOT/tb}
NETLISTS=${NETLISTS:-}
# The routed netlists ran the passing sequence (7,097 cycles) in 44 minutes, so the bench's limit of
# 20,000 cycles needs about two hours.
if [ -n "$NETLISTS" ]; then
  BUILD=${BUILD:-$ROOT/build/fourstate_layout}
  TIME_LIMIT=${TIME_LIMIT:-9000}
else
  BUILD=${BUILD:-$ROOT/build/fourstate}
  TIME_LIMIT=${TIME_LIMIT:-1800}
fi
SEED=${SEED:-1}
THREADS=${THREADS:-4}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
TOP=rxpt_power_cycle_tb

fail() {
  echo "power_cycle: FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "simulator poppy not on PATH"
for file in "$RTL/rxpt_pkg.sv" "$TB/rxpt_tb_pkg.sv" "$TB/rxpt_fe_model.sv" "$TB/rxpt_far_end.sv" "$TB/$TOP.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$BUILD" || fail "cannot make $BUILD"
rm -f "$BUILD/design.vcd" "$BUILD/rxpt_power_cycle_nets.svh" "$BUILD/sim.log" "$BUILD"/rvt_*.v

if [ -z "$NETLISTS" ]; then
  for file in "$RTL/rxpt_top.sv" "$TB/cells/asap7_cells.v"; do
    [ -f "$file" ] || fail "missing $file"
  done

  # FILE LISTS
  {
    echo "$RTL/rxpt_pkg.sv"
    ls "$RTL"/*.sv | grep -v '/rxpt_pkg\.sv$'
    echo "$TB/cells/asap7_cells.v"
  } > "$BUILD/design.f"
  SIM_OPTIONS=()
  SIM_ENV=()

  # SIGNAL LISTS
  # The top alone is elaborated with a signal dump, whose scope header names
  # every variable of the design.
  poppy sim -f "$BUILD/design.f" --top rxpt_top --threads 1 -vcd "$BUILD/design.vcd" +vcd_arrays -timeout 1 \
    > "$BUILD/scopes.log" 2>&1 || fail "elaboration of rxpt_top failed, see $BUILD/scopes.log"
  [ -s "$BUILD/design.vcd" ] || fail "no signal dump from the elaboration"

  # Every variable inside u_tile_0 to u_tile_7 is forced while the rail is down.
  # A port of a submodule can be a copy of its parent's variable, so every name
  # is forced, not one a signal. Outside the tiles, one name of each signal is
  # checked, except the tile side of the clamps: the tile outputs themselves,
  # the top's buses that gather them, and the pins of the clamp cells, which
  # are bits of the buses on either side.
  TILE_SIDE="tile_pi_code tile_ad_data tile_err tile_arrival tile_found tile_locked tile_lane_error tile_ack tile_rdata tile_scan_out"

  awk -v tile_side="$TILE_SIDE" '
    BEGIN {
      split(tile_side, names, " ")
      for (n in names) {
        excluded[names[n]] = 1
      }
    }
    $1 == "$scope" {
      depth++
      scope[depth] = $3
      next
    }
    $1 == "$upscope" {
      depth--
      next
    }
    $1 == "$var" && $2 != "parameter" && scope[1] == "rxpt_top" {
      path = ""
      for (level = 2; level <= depth; level++) {
        path = path scope[level] "."
      }
      path = path $5
      if (depth >= 2 && scope[2] ~ /^u_tile_[0-9]+$/) {
        if ($2 == "reg") {
          forced[++forced_count] = path
          tile_id[$4] = 1
        }
        next
      }
      if (path ~ /_clamp\[[0-9]+\]\./ || path ~ /\.g_bit\[[0-9]+\]\./ || (depth == 1 && ($5 in excluded))) {
        next
      }
      top_count++
      top_path[top_count] = path
      top_id[top_count] = $4
    }
    END {
      for (n = 1; n <= top_count; n++) {
        if (!(top_id[n] in tile_id) && !(top_id[n] in seen)) {
          seen[top_id[n]] = 1
          checked[++checked_count] = top_path[n]
        }
      }
      printf "localparam int RAIL_FORCED = %d;\n", forced_count
      printf "localparam int TOP_CHECKED = %d;\n\n", checked_count
      print "task rail_down();"
      for (n = 1; n <= forced_count; n++) {
        printf "  force dut.%s = '\''x;\n", forced[n]
      }
      print "endtask\n"
      print "task rail_up();"
      for (n = 1; n <= forced_count; n++) {
        printf "  release dut.%s;\n", forced[n]
      }
      print "endtask\n"
      print "function automatic void check_top_known();"
      for (n = 1; n <= checked_count; n++) {
        printf "  if ($isunknown(dut.%s)) note_unknown(\"%s\");\n", checked[n], checked[n]
      }
      print "endfunction"
    }
  ' "$BUILD/design.vcd" > "$BUILD/rxpt_power_cycle_nets.svh" || fail "signal lists not written"
  grep -q "force dut.u_tile_7\." "$BUILD/rxpt_power_cycle_nets.svh" || fail "no tile variables found in the signal dump"
  grep -q "isunknown(dut.u_power_seq\." "$BUILD/rxpt_power_cycle_nets.svh" || fail "no top signals found in the signal dump"
else
  command -v python3 > /dev/null || fail "python3 not on PATH"
  read -r -a netlists <<< "$NETLISTS"
  [ ${#netlists[@]} -eq 2 ] || fail "NETLISTS must name the top netlist and the tile netlist, not '$NETLISTS'"
  for file in "${netlists[@]}"; do
    [ -s "$file" ] || fail "missing $file"
  done
  MODELS=("$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v)
  [ -s "${MODELS[0]}" ] || fail "no cell models in $PLATFORM_DIR/verilog/stdcell"

  # NETLIST COPIES
  # The kit's models exist only under the RVT names. The LVT and SLVT cells have the same function, so
  # the copies take the RVT names. Physical cells without pins have no model and are dropped.
  # The tiles' state sits in the kit's flop and latch tables, which no force reaches. In the tile's
  # copy the data pin of every flop and the enable of every clock gate pass an XOR with a new input,
  # tile_rail, which the bench holds unknown while the rail is down and at 0 once it is up, so that
  # the clocked tiles load unknown state while off and start from it. Forcing every tile net, or
  # flipping the cells' notifiers, made the run a hundred times slower or more.
  STATE_CELLS='(SDFH|ICG)[A-Za-z0-9]*_ASAP7_75t_R'
  copies=()
  for netlist in "${netlists[@]}"; do
    copy=$BUILD/rvt_$(basename "$(dirname "$(realpath "$netlist")")")_$(basename "$netlist")
    [ -e "$copy" ] && fail "two netlists would share the copy $copy"
    sed -E -e 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' \
           -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\) *; *$/d' "$netlist" \
      | awk -v cells="^$STATE_CELLS$" '
          /^module rxpt_(top|tile) \(/ {
            module = $2
            if (module == "rxpt_tile") {
              sub(/\(/, "(tile_rail, ")
            }
            header = 1
          }
          header && /\);$/ {
            print
            print (module == "rxpt_tile" ? " input tile_rail;" : " wire tile_rail;")
            header = 0
            next
          }
          module == "rxpt_tile" && $1 ~ cells {
            pin = ($1 ~ /^ICG/) ? ".ENA(" : ".D("
          }
          pin && index($0, pin) {
            sub(pin == ".D(" ? "\\.D\\(" : "\\.ENA\\(", pin "tile_rail ^ ")
          }
          pin && /\);$/ {
            pin = ""
          }
          module == "rxpt_top" && $1 == "rxpt_tile" {
            sub(/\(/, "(.tile_rail(tile_rail), ")
          }
          { print }
        ' > "$copy" || fail "cannot copy $netlist"
    copies+=("$copy")
  done
  {
    echo "$RTL/rxpt_pkg.sv"
    printf '%s\n' "${MODELS[@]}" "${copies[@]}"
  } > "$BUILD/design.f"
  SIM_OPTIONS=(-nospecify)
  # Poppy's default form met an internal fault on the routed netlists in every run ("starting anew (at
  # level 5, behind an internal fault: time stood still in final code)") and went on at a lower level.
  # Its plain form had no fault, gave the same words on seed 1 and ran 16% faster (2,630 s against
  # 3,131 s at two threads).
  SIM_ENV=(POPPY_OPT=0 POPPY_CELLS=plain)

  # SIGNAL LISTS
  # While the rail is down the tile outputs are forced unknown, and every flop and clock gate of the
  # tiles loads unknown state. Outside the tiles every net and port of the top is checked, except the
  # tile side of the clamps (the nets that tile outputs drive), and so is every output pin of a top
  # register that drives no net. Each spare flop, whose D pin is tied low, must read 0 (QN high): the
  # top's once the resets are over, and the tiles' from the first rx_clk edge after each rail rise.
  # A spare that a functional fix took (a row of TILE_PATCH or TOP_PATCH) is no longer tied, and is
  # left out of that check.
  PYTHONPATH="$ROOT/flow" python3 -B - "$BUILD/rxpt_power_cycle_nets.svh" "$(IFS=,; echo "${MODELS[*]}")" \
    "${copies[@]}" <<'PYTHON' || fail "signal lists not written"
import os
import sys

from netlist_read import NetlistError, bits_of, parse_netlist, read_cell_models

TILES = 8


def fail(message):
    print(f"power_cycle: {message}")
    sys.exit(1)


# A hierarchical name in the bench. An escaped name ends at a space.
def hierarchical(path):
    return "dut." + ".".join(part + " " if part.startswith("\\") else part for part in path)


def display(path):
    return ".".join(part.lstrip("\\") for part in path)


output_path, model_list = sys.argv[1:3]
outputs, sequential = read_cell_models(model_list.split(","))
modules = {}
for path in sys.argv[3:]:
    try:
        modules.update(parse_netlist(path, assigns=False, name_constants=False))
    except NetlistError as error:
        fail(error)
for name in ("rxpt_top", "rxpt_tile"):
    if name not in modules:
        fail(f"no module {name} in the netlists")
top = modules["rxpt_top"]
tile = modules["rxpt_tile"]

# TILE NETS
tiles = sorted((name for name, (cell, _) in top.instances.items() if cell == "rxpt_tile"),
               key=lambda name: int(name.rsplit("_", 1)[-1]) if name.rsplit("_", 1)[-1].isdigit() else -1)
if tiles != [f"u_tile_{index}" for index in range(TILES)]:
    fail(f"tile instances are {', '.join(tiles) or 'none'}, not u_tile_0 to u_tile_{TILES - 1}")
if tile.ports.get("tile_rail") != "input" or "tile_rail" not in top.nets:
    fail("the copies carry no tile_rail")
top.nets.remove("tile_rail")
tile_outputs = [name for name, kind in tile.ports.items() if kind == "output"]
forced = [(instance, port) for instance in tiles for port in tile_outputs]
state_cells = sorted(name for name, (cell, _) in tile.instances.items() if cell in sequential)
for name in state_cells:
    cell, pins = tile.instances[name]
    if pins.get("ENA" if cell.startswith("ICG") else "D", [None])[:1] != ["tile_rail"]:
        fail(f"rxpt_tile: {name} ({cell}) holds state but its data does not pass tile_rail")
state = [(instance, name) for instance in tiles for name in state_cells]
tile_flops = [(instance, name) for instance, name in state if "QN" in outputs[tile.instances[name][0]]]

# TOP NETS
# A net bit that a tile output drives is on the tile side of its clamp.
tile_side = set()
for instance in tiles:
    _, pins = top.instances[instance]
    for port, bits in pins.items():
        if tile.ports.get(port) == "output":
            tile_side.update(bit for bit in bits if bit)
checked = [(name,) for name in top.ports]
left_out = 0
for name in top.nets:
    bits = bits_of(name, top.widths)
    kept = [bit for bit in bits if bit not in tile_side]
    left_out += len(bits) - len(kept)
    if len(kept) == len(bits):
        checked.append((name,))
    else:
        checked.extend((bit,) for bit in kept)
register_outputs = 0
register_pins = []
for instance, (cell, pins) in top.instances.items():
    if cell not in sequential:
        continue
    for pin in sorted(outputs.get(cell, ())):
        register_outputs += 1
        if not pins.get(pin):
            register_pins.append((instance, pin))
checked.extend(register_pins)
if not left_out:
    fail("no top net is driven by a tile output")

# SPARE FLOPS
def taken(variable, module):
    names = set()
    path = os.environ.get(variable, "")
    if not path:
        return names
    try:
        with open(path) as patch:
            for line in patch:
                if line.strip() and not line.lstrip().startswith("#") and line.startswith("spare_flop_"):
                    names.add(line.split("\t")[0])
    except OSError as error:
        fail(f"cannot read {variable}: {error}")
    missing = sorted(names - set(module.instances))
    if missing:
        fail(f"{variable} names spare flops that {module.name} lacks: {', '.join(missing[:5])}")
    return names


top_taken = taken("TOP_PATCH", top)
tile_taken = taken("TILE_PATCH", tile)
top_spares = sorted(name for name, (cell, _) in top.instances.items()
                    if name.startswith("spare_flop_") and cell in sequential and name not in top_taken)
tile_spares = sorted(name for name, (cell, _) in tile.instances.items()
                     if name.startswith("spare_flop_") and cell in sequential and name not in tile_taken)
if not top_spares or not tile_spares:
    fail(f"spare flops: {len(top_spares)} at the top and {len(tile_spares)} in the tile")

with open(output_path, "w") as svh:
    print(f"localparam int RAIL_FORCED = {len(forced) + len(state)};", file=svh)
    print(f"localparam int TOP_CHECKED = {len(checked)};\n", file=svh)

    print("event rail_rise;\n\ntask rail_down();", file=svh)
    for path in forced:
        print(f"  force {hierarchical(path)} = 'x;", file=svh)
    print("  force dut.tile_rail = 1'bx;\nendtask\n\ntask rail_up();\n  force dut.tile_rail = 1'b0;", file=svh)
    for path in forced:
        print(f"  release {hierarchical(path)};", file=svh)
    print("  -> rail_rise;\nendtask\n\nfunction automatic void check_top_known();", file=svh)
    for path in checked:
        name = path[0]
        if "[" in name and not name.startswith("\\"):
            base, index = name[:-1].split("[")
            reference = hierarchical((base,)) + f"[{index}]"
        else:
            reference = hierarchical(path)
        print(f"  if ($isunknown({reference})) note_unknown(\"{display(path)}\");", file=svh)
    print("endfunction\n", file=svh)

    # TILE STATE AT THE RISE
    print("// TILE STATE AT THE RISE", file=svh)
    print(f"localparam int TILE_FLOPS = {len(tile_flops)};\n", file=svh)
    print("function automatic int tile_flops_unknown();\n  int count = 0;", file=svh)
    for path in tile_flops:
        print(f"  count += $isunknown({hierarchical(path + ('QN',))});", file=svh)
    print("  return count;\nendfunction\n", file=svh)

    # SPARE FLOPS
    print("// SPARE FLOPS", file=svh)
    print(f"localparam int SPARE_TOP = {len(top_spares)};", file=svh)
    print(f"localparam int SPARE_TILE = {len(tiles) * len(tile_spares)};", file=svh)
    print("int spare_edges = 0;\nint spare_top_samples = 0;\nint spare_tile_samples = 0;\n"
          "int spare_misses = 0;\nint spare_rise = 0;\nint spare_unknown_at_rise = 0;\n", file=svh)
    print("function automatic void spare_flop(logic qn, string name, inout int low, inout int high,\n"
          "                                 inout int unknown, input bit report);\n"
          "  if (qn === 1'b1) begin\n    low++;\n  end else begin\n"
          "    if ($isunknown(qn)) unknown++; else high++;\n"
          "    if (report) begin\n      spare_misses++;\n"
          "      report_failure($sformatf(\"spare flop %s reads %b, not 0\", name, ~qn));\n    end\n"
          "  end\nendfunction\n", file=svh)
    print("function automatic void check_top_spares(inout int low, inout int high, inout int unknown);", file=svh)
    for name in top_spares:
        print(f"  spare_flop({hierarchical((name, 'QN'))}, \"{display((name,))}\", low, high, unknown, 1'b1);",
              file=svh)
    print("endfunction\n", file=svh)
    print("function automatic void check_tile_spares(inout int low, inout int high, inout int unknown, input bit report);",
          file=svh)
    for instance in tiles:
        for name in tile_spares:
            print(f"  spare_flop({hierarchical((instance, name, 'QN'))}, \"{display((instance, name))}\", low, high, "
                  "unknown, report);", file=svh)
    print("endfunction\n", file=svh)
    print("""// Sampled a tenth of a nanosecond after the rail rise, before the next rx_clk edge.
always @(rail_rise) begin
  int low;
  int high;
  int unknown;
  int flops;
  #(0.1);
  low = 0;
  high = 0;
  unknown = 0;
  check_tile_spares(low, high, unknown, 1'b0);
  spare_unknown_at_rise = unknown;
  flops = tile_flops_unknown();
  $display("TILE STATE at the rail rise, cycle %0d: %0d of %0d tile flops unknown", rx_cycle, flops, TILE_FLOPS);
  if (flops != TILE_FLOPS) begin
    report_failure($sformatf("%0d tile flops kept a known value while the rail was down", TILE_FLOPS - flops));
  end
end

always @(posedge rx_clk) begin
  spare_edges <= (pwr_rx_good === 1'b1) ? spare_edges + 1 : 0;
end

always @(negedge rx_clk) begin
  int low;
  int high;
  int unknown;
  if (rx_rst_n === 1'b1 && mgmt_rst_n === 1'b1) begin
    low = 0;
    high = 0;
    unknown = 0;
    check_top_spares(low, high, unknown);
    spare_top_samples++;
  end
  if (spare_edges >= 1 && pwr_rx_good === 1'b1) begin
    low = 0;
    high = 0;
    unknown = 0;
    check_tile_spares(low, high, unknown, 1'b1);
    spare_tile_samples++;
    if (spare_edges == 1) begin
      spare_rise++;
      $display("SPARE FLOPS rail rise %0d, cycle %0d: %0d tile spare flops, %0d unknown at the rise; after the first rx_clk edge %0d at 0, %0d at 1, %0d unknown",
               spare_rise, rx_cycle, SPARE_TILE, spare_unknown_at_rise, low, high, unknown);
    end
  end
end

final begin
  $display("SPARE FLOPS %0d top spare flops checked in %0d cycles, %0d tile spare flops in %0d cycles after %0d rail rises, %0d not at 0",
           SPARE_TOP, spare_top_samples, SPARE_TILE, spare_tile_samples, spare_rise, spare_misses);
end""", file=svh)

print(f"power_cycle: tiles: {len(tile_outputs)} output ports forced and {len(state_cells)} cells that hold state "
      f"({len(state_cells) - len(tile_flops) // len(tiles)} clock gates) fed through tile_rail in each of {len(tiles)} tiles, "
      f"{len(tile_spares)} spare flops a tile ({len(tile_taken)} more taken by a patch list)")
print(f"power_cycle: top: {len(checked)} signals checked ({len(top.ports)} ports, "
      f"{len(checked) - len(top.ports) - len(register_pins)} nets, {len(register_pins)} register pins on no net), "
      f"{register_outputs} register outputs, {len(top_spares)} spare flops ({len(top_taken)} more taken by a patch list), "
      f"{left_out} net bits from tile outputs left out")
PYTHON
fi

{
  cat "$BUILD/design.f"
  for unit in rxpt_tb_pkg rxpt_fe_model rxpt_far_end $TOP; do
    echo "$TB/$unit.sv"
  done
} > "$BUILD/bench.f"

# SIMULATION
echo "power_cycle: seed $SEED, log $BUILD/sim.log"
SECONDS=0
env "${SIM_ENV[@]}" timeout --kill-after=30 "$TIME_LIMIT" \
  poppy sim -f "$BUILD/bench.f" +incdir+"$BUILD" --top $TOP "${SIM_OPTIONS[@]}" --seed "$SEED" --threads "$THREADS" \
    --build-threads "$THREADS" +seed="$SEED" "$@" > "$BUILD/sim.log" 2>&1
status=$?
elapsed=$SECONDS

# RESULT
grep -E '^(FAIL|NOTE|CHECK|CYCLES|UNKNOWN CHECK|PAYLOAD CHECK|TILE STATE|SPARE FLOPS|BENCH FAIL)' "$BUILD/sim.log" | head -60
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "simulation stopped after the time limit of $TIME_LIMIT s"
fi
if grep -q '^POWER CYCLE FAIL' "$BUILD/sim.log"; then
  fail "$(grep '^POWER CYCLE FAIL' "$BUILD/sim.log" | head -1), $elapsed s"
fi
if [ $status -ne 0 ]; then
  tail -20 "$BUILD/sim.log"
  fail "simulator exit code $status after $elapsed s"
fi
if [ "$(grep -c '^POWER CYCLE PASS$' "$BUILD/sim.log")" -ne 1 ]; then
  tail -20 "$BUILD/sim.log"
  fail "no result line in the log after $elapsed s"
fi
if [ -n "$NETLISTS" ]; then
  spares=$(grep -E '^SPARE FLOPS [0-9]+ top spare flops' "$BUILD/sim.log")
  [ -n "$spares" ] || fail "no spare flop summary in the log after $elapsed s"
  [ "$(grep -c '^SPARE FLOPS rail rise' "$BUILD/sim.log")" -eq 2 ] || fail "spare flops not checked after both rail rises"
  [ "${spares##*, }" = "0 not at 0" ] || fail "$spares"
fi
echo "power_cycle: PASS (seed $SEED, $elapsed s)"
