#!/usr/bin/env bash
# STATUS reset bench on a copy of the RTL whose APB reset no longer clears
# STATUS.MAP_USED (tests/cases/status_reset_bad.patch): the bench must fail,
# and only on the reads between the APB reset and the release of rst_pix_n.
set -uo pipefail

[[ $# -le 1 ]] || { echo "usage: run_bad.sh [OUT_DIR]"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/status_reset/bad}")
patch_file=$root/tests/cases/status_reset_bad.patch
mkdir -p "$out" || exit 2
rm -rf "$out/copy"
mkdir -p "$out/copy" && cp -r "$root/rtl" "$out/copy/" || { echo "status_reset bad: cannot copy the RTL"; exit 1; }
if ! (cd "$out/copy" && patch -p1 --quiet < "$patch_file"); then
  echo "status_reset bad: the patch does not apply"
  exit 1
fi
if cmp -s "$root/rtl/hsu_apb_regs.sv" "$out/copy/rtl/hsu_apb_regs.sv"; then
  echo "status_reset bad: the patch changed nothing"
  exit 1
fi

"$root/tests/status_reset/run.sh" "$out/check" "$out/copy/rtl" 2>&1 | tee "$out/check.log"
status=${PIPESTATUS[0]}
if [[ $status -ne 1 ]]; then
  echo "status_reset bad: the bench ended with status $status, not 1"
  exit 1
fi

# The nine reads between the APB reset and the release of rst_pix_n fail,
# each with MAP_USED 1, and nothing else does.
fails=$(grep -c '^BENCH FAIL' "$out/check.log")
held=$(grep -cE '^BENCH FAIL at [0-9.]+ us: (first read|read [0-9]+) after the APB reset, rst_pix_n low: STATUS read 0x00000010 ' "$out/check.log")
if [[ $fails -ne 9 || $held -ne 9 ]]; then
  echo "status_reset bad: $fails BENCH FAIL lines, $held of them MAP_USED held through the APB reset; 9 and 9 expected"
  exit 1
fi
echo "status_reset bad: the bench failed on the 9 STATUS reads after the APB reset (MAP_USED held at 1), and nowhere else"
