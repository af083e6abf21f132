#!/usr/bin/env bash
# usage: scripts/fourstate.sh [BUILD] [FILE...]
# Each FILE stands in for the design file of its name, to try a bad input.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/sims}")/fourstate
shift || true
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

fail() {
  echo "fourstate FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "no iverilog"
command -v vvp > /dev/null || fail "no vvp"
rm -rf "$build/rtl"
mkdir -p "$build/rtl"

# design files as listed in design.json, with any stand-ins
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
  || fail "design.json unreadable"
for file in $files; do
  cp "$root/$file" "$build/rtl/" || fail "missing $file"
done
for file in "$@"; do
  name=$(basename "$file")
  [ -f "$build/rtl/$name" ] || fail "$name is not a design file"
  cp "$file" "$build/rtl/$name"
  echo "stand-in: $file"
done

# Icarus cannot part-select an element of a packed array under a variable
# index, so that one shift is written without the select. The result is
# truncated to the same 32 bits.
decoder=$build/rtl/link_decoder.sv
if grep -q '{words\[payload_word\]\[27:0\], entry_nibble}' "$decoder"; then
  sed -i 's/{words\[payload_word\]\[27:0\], entry_nibble}/32'"'"'({words[payload_word], entry_nibble})/' "$decoder"
  echo "link_decoder.sv: payload shift rewritten for Icarus"
fi

# Pads with the pad pin in its real direction: the kit's models make it inout,
# which Icarus rejects on a top output declared as a variable.
cat > "$build/pads.v" << 'EOF'
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
EOF

# compile
sources=()
for file in $files; do
  sources+=("$build/rtl/$(basename "$file")")
done
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$build/pads.v"
)
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/sim.vvp" "${models[@]}" "${sources[@]}" \
  "$root/tb/fourstate_tb.sv" > "$build/build.log" 2>&1 || { grep -v sorry "$build/build.log" | tail -20; fail "iverilog failed"; }
echo "built in $(( $(date +%s) - start )) s"

# run
timeout 300 vvp -n "$build/sim.vvp" > "$build/run.log" 2>&1 || { tail -20 "$build/run.log"; fail "vvp failed or timed out"; }
grep -v '^VCD\|\$finish called' "$build/run.log" | tail -40
last=$(grep -v '\$finish called' "$build/run.log" | tail -1)
[ "$last" = "FOURSTATE PASS" ] && ! grep -q 'FOURSTATE FAIL' "$build/run.log" || fail "unknown levels after reset, see $build/run.log"
echo "fourstate: passed in $(( $(date +%s) - start )) s"
