#!/bin/bash
# -----------------------------------------------------------------------------
# scan_shift.sh   Scan shift simulation of the routed netlist
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

netlist="${1:-build/pnr/final.v}"
chains="${2:-build/pnr/scan_chains.txt}"
work="${3:-build/checks/scan_shift}"
limit="${SCAN_TIMEOUT:-1800}"
shift_count="${SCAN_SHIFT_COUNT:-}"
settings=flow/settings.tcl
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
top=scan_shift_tb

# =============================================================================
# Inputs
# =============================================================================
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ]  || fail "no chain list $chains"
[ -d "$cells" ]   || fail "no cell models in $cells"
[[ "$shift_count" =~ ^[1-9][0-9]*$ ]] || fail "no shift count of the test sequence (SCAN_SHIFT_COUNT)"

chain_limit=$(printf 'source %s\nputs "$scan_chain_limit $scan_lockup_cell"\n' "$settings" | env -u FLOW_HOOKS tclsh 2>&1)
read -r chain_limit lockup_cell <<< "$chain_limit"
[[ "$chain_limit" =~ ^[1-9][0-9]*$ && -n "$lockup_cell" ]] \
  || fail "no chain limit and lockup cell in $settings"

# A chain longer than the limit leaves no room for ECO flops, and one longer
# than the shift is loaded out of step, which a shift of each chain's own
# length would not see.
too_long=$(awk -v limit="$chain_limit" -v shifts="$shift_count" '
  $1 == "chain" && $4 + 0 > limit { printf "chain %s holds %s flops, above the limit of %s\n", $2, $4, limit }
  $1 == "chain" && $4 + 0 > shifts { printf "chain %s holds %s flops, more than the %s shift cycles\n", $2, $4, shifts }
  ' "$chains" | head -n 1)
[ -z "$too_long" ] || fail "$too_long ($chains)"

FOURSTATE_SIM="${FOURSTATE_SIM:-}"
[ -n "${FOURSTATE_SIM// /}" ] || fail "no simulator command"
command -v "${FOURSTATE_SIM%% *}" > /dev/null || fail "simulator not found: ${FOURSTATE_SIM%% *}"

mkdir -p "$work" || fail "cannot create $work"
echo "netlist $netlist"
echo "chains  $chains"

# =============================================================================
# Chain tracing, cell models and file list
# =============================================================================
# Each listed flop's scan input is traced back through buffers and inverters
# to the flop before it, which gives the inversion at every flop. The kit
# models only the regular threshold cells, so the low and super-low ones are
# copies under their own names.
python3 - "$netlist" "$chains" "$work" "$cells" "$shift_count" "$chain_limit" "$lockup_cell" <<'PY' || fail "cannot trace the chains of $netlist against $chains"
import os, re, sys

netlist, chain_path, work, cells = sys.argv[1:5]
shift_count, chain_limit = int(sys.argv[5]), int(sys.argv[6])
lockup_cell = sys.argv[7]
CHAINS = 16
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def net_name(text):
    return re.sub(r"\s+", "", text)


def verilog_name(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


# Chain list
# A lockup line names the latch between the flop above it and the one below.
chains, chain = [], None
for line in open(chain_path):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain" and len(fields) == 4:
        chain = {"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                 "flops": [], "lockups": {}}
        chains.append(chain)
    elif chain is None or len(fields) not in (1, 2) or (len(fields) == 2 and fields[0] != "lockup"):
        sys.exit(f"unexpected line in {chain_path}: {line.rstrip()}")
    elif len(fields) == 2:
        if not chain["flops"]:
            sys.exit(f"chain {chain['index']} starts with a lockup latch")
        chain["lockups"][len(chain["flops"])] = re.sub(r"\\(.)", r"\1", fields[1])
    else:
        chain["flops"].append(re.sub(r"\\(.)", r"\1", fields[0]))
if [c["index"] for c in chains] != list(range(CHAINS)):
    sys.exit(f"{chain_path} does not list chains 0 to {CHAINS - 1} in order")
for c in chains:
    if len(c["flops"]) != c["length"] or c["length"] < 2:
        sys.exit(f"chain {c['index']} lists {len(c['flops'])} flops, its header says {c['length']}")

for c in chains:
    if c["length"] > shift_count:
        sys.exit(f"chain {c['index']} holds {c['length']} flops, more than the {shift_count} cycles that the test sequence shifts")
    if c["length"] > chain_limit:
        sys.exit(f"chain {c['index']} holds {c['length']} flops, more than the limit of {chain_limit}")

# Netlist connections
text = open(netlist).read()
if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
    sys.exit(f"{netlist} is not a single flat module")
masters, pins, driver, alias = {}, {}, {}, {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    masters[name] = master
    pins[name] = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    for pin, net in pins[name].items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)
for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
    alias[net_name(left)] = net_name(right)


def trace(net, source_flop, source_port, lockup=None):
    inverted = 0
    for _ in range(1000):
        if net == source_port:
            return inverted
        if net in alias:
            net = alias[net]
            continue
        if net not in driver:
            raise SystemExit(f"net {net} has no driver, expected {source_flop or source_port}")
        name, pin = driver[net]
        master = masters[name]
        if name == source_flop and pin == "QN":
            if lockup is not None:
                raise SystemExit(f"lockup latch {lockup} is missing before the flop after {source_flop}")
            return inverted
        if name == lockup and master == lockup_cell and pin == "Q":
            net, lockup = pins[name]["D"], None
            continue
        if re.match(r"(BUF|HB)\w*x", master):
            net = pins[name]["A"]
        elif re.match(r"(INV|CKINVDC)\w*x", master):
            net = pins[name]["A"]
            inverted ^= 1
        else:
            raise SystemExit(f"net {net} is driven by {master} {name}, expected {source_flop or source_port}")
    raise SystemExit(f"no end to the trace towards {source_flop or source_port}")


lengths, invert, out_invert, probes = [], [], [], []
for c in chains:
    index, previous, polarity, bits = c["index"], None, 0, []
    for position, flop in enumerate(c["flops"]):
        if flop not in masters:
            sys.exit(f"chain {index}: flop {flop} is not in {netlist}")
        if not masters[flop].startswith("SDFH"):
            sys.exit(f"chain {index}: flop {flop} is a {masters[flop]}, not an inverting scan flop")
        path = trace(pins[flop]["SI"], previous, f"scan_in[{index}]" if previous is None else None,
                     c["lockups"].get(position))
        polarity ^= path ^ 1
        bits.append(polarity)
        probes.append(f"  assign state[{index}][{position}] = scan_shift_tb.dut.{verilog_name(flop)}.QN;")
        previous = flop
    out_invert.append(polarity ^ trace(f"scan_out[{index}]", previous, None))
    lengths.append(c["length"])
    invert.append(bits)

# Generated package and probes
longest = max(lengths)
def vector(bits):
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{longest}'h{value:x}"
with open(os.path.join(work, "scan_shift_chains.sv"), "w") as out:
    out.write("package scan_shift_chain_pkg;\n")
    out.write(f"  localparam int CHAINS = {CHAINS};\n  localparam int MAX_LENGTH = {longest};\n")
    out.write(f"  localparam int SHIFT_COUNT = {shift_count};\n")
    out.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
    out.write("  localparam logic [CHAINS-1:0] OUT_INVERT = %d'b%s;\n"
              % (CHAINS, "".join(str(bit) for bit in reversed(out_invert))))
    out.write("  localparam logic [MAX_LENGTH-1:0] INVERT [CHAINS] = '{\n    %s};\n"
              % ",\n    ".join(vector(bits) for bits in invert))
    out.write("endpackage\n\nmodule scan_shift_chains (output logic [%d:0] state [%d]);\n" % (longest - 1, CHAINS))
    for c, length in enumerate(lengths):
        if length < longest:
            out.write(f"  assign state[{c}][{longest - 1}:{length}] = '0;\n")
    out.write("\n".join(probes) + "\nendmodule\n")

# Cell models
library = []
for file in sorted(os.listdir(cells)):
    if not (file.startswith("asap7sc7p5t_") or file == "empty.v") or not file.endswith(".v"):
        continue
    path = os.path.join(cells, file)
    library.append(path)
    source = open(path).read()
    copy = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.M | re.S)
    for flavor in ("L", "SL"):
        flavored = os.path.join(work, f"{flavor}_{file}")
        open(flavored, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", copy))
        library.append(flavored)
if len(library) < 6:
    sys.exit(f"cell models missing in {cells}")

lines = ["-v " + path for path in library]
lines += ["tb/models/fakeregfile_128x64.sv", netlist,
          os.path.join(work, "scan_shift_chains.sv"), "tb/scan_shift_tb.sv"]
open(os.path.join(work, "files.f"), "w").write("\n".join(lines) + "\n")
lockups = sum(len(c["lockups"]) for c in chains)
print(f"traced {len(chains)} chains, {sum(lengths)} flops and {lockups} lockup latches, longest {longest}")
PY

# =============================================================================
# Run
# =============================================================================
log="$work/scan_shift.log"
timeout "$limit" $FOURSTATE_SIM -f "$work/files.f" --top "$top" > "$log" 2>&1
status=$?

[ "$status" -ne 124 ] || fail "time-out after $limit s, see $log"
grep -E '^chain ' "$log"
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)

case "$status:$last" in
  "0:SCAN PASS"*)
    echo "$last ($netlist)"
    ;;
  *":SCAN FAIL"*)
    grep -m 20 -E ': chain [0-9]+: ' "$log"
    echo "SCAN FAIL chains with errors: $(awk '/^chain / && $(NF - 1) != 0 { printf "%s%s", sep, $2; sep = " " }' "$log")"
    fail "${last#SCAN FAIL } ($netlist), see $log"
    ;;
  *)
    tail -n 20 "$log"
    fail "simulator exit status $status without a verdict, see $log"
    ;;
esac
