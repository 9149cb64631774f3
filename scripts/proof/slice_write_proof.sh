#!/usr/bin/env bash
# Own proof for the tile's mutant of slice 2's write enable (held at 1): with the
# clock gates' test enable low, a slice whose register file has its write enable
# held at 1 reads the same data as the design's slice, from a start of zeros,
# for every input sequence. Run again with the test enable free, the same miter
# must fail, which shows that the check can fail.
#   slice_write_proof.sh OUT_DIR
# Exit 0 only when the held run is proved and the free run fails.
set -u
out=${1:?usage: slice_write_proof.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$out"
for tool in yosys yosys-abc; do
  command -v $tool > /dev/null || { echo "slice write proof: FAIL, no $tool"; exit 1; }
done

# run NAME DEFINES: writes NAME.aig and NAME.log, prints the prover's verdict
run() {
  local name=$1 defines=$2
  yosys -q -l "$out/$name.yosys.log" -p "
    read_slang $defines --top slice_write_miter \
      $here/icg_model.sv $root/rtl/mrn_clock_gate.sv $root/rtl/mrn_sram_128x64.sv \
      $root/tb/fakeregfile_128x64.sv $here/slice_write_miter.sv
    hierarchy -top slice_write_miter
    proc; flatten; opt_clean
    memory -nomap; memory_map; opt_clean
    clk2fflogic; techmap; opt -fast; dffunmap; aigmap; opt_clean
    setundef -undriven -zero; setundef -init -zero
    write_aiger -zinit -map $out/$name.map $out/$name.aig" 2>> "$out/$name.yosys.log" \
    || { echo "slice write proof: FAIL, $name did not build (see $out/$name.yosys.log)"; return 2; }
  timeout 600 yosys-abc -c "read_aiger $out/$name.aig; strash; &get; &lcorr; &scl; &scorr; &put; pdr -T 500" \
    > "$out/$name.log" 2>&1
  if grep -q "Property proved" "$out/$name.log"; then echo proved
  elif grep -q -E "was asserted in frame|Output 0 of miter .* was asserted" "$out/$name.log"; then echo failed
  else echo undecided; fi
}

held=$(run held "-D SCAN_EN_HELD") || { echo "$held"; exit 1; }
free=$(run free "") || { echo "$free"; exit 1; }
echo "slice write proof: test enable held low: $held ($out/held.log)"
echo "slice write proof: test enable free: $free ($out/free.log)"
if [ "$held" = proved ] && [ "$free" = failed ]; then
  echo "slice write proof: PASS"
  exit 0
fi
echo "slice write proof: FAIL, the held run must be proved and the free run must fail"
exit 1
