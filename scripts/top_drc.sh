#!/usr/bin/env bash
# Stand-in for sign-off's drc at the top level
# Sign-off's drc check on the top's GDS was stopped by the kernel's
# out-of-memory killer at about 45 GB, twice, on a 47 GB machine. Until it
# can run, this script runs the platform's KLayout deck over the whole top
# GDS, partitions included, in the deck's own hierarchical mode, and fails
# on any marker. Unlike sign-off it sets no rule aside, so rules that stock
# blocks break also fail it.
set -u

usage() {
  echo "usage: scripts/top_drc.sh [--variant NAME] [--gds FILE] [--out DIR] [--timeout SECONDS]"
  exit 2
}

variant=base
gds=""
out=build/top_drc
limit=5400
while [ $# -gt 0 ]; do
  case "$1" in
    --variant) variant=$2; shift ;;
    --gds) gds=$2; shift ;;
    --out) out=$2; shift ;;
    --timeout) limit=$2; shift ;;
    *) usage ;;
  esac
  shift
done
gds=${gds:-build/tarland_lsu/${variant}/final.gds}
deck=${FLOW_HOME:-/nonexistent}/platforms/asap7/drc/asap7.lydrc

# Check the inputs and tools
for tool in klayout "${PYTHON_EXE:-python3}" timeout; do
  if ! command -v "${tool}" > /dev/null; then
    echo "top_drc: FAIL, ${tool} is not installed"
    exit 1
  fi
done
for file in "${deck}" "${gds}"; do
  if [ ! -s "${file}" ]; then
    echo "top_drc: FAIL, ${file} is missing"
    exit 1
  fi
done

# Run the deck
rm -rf "${out}"
mkdir -p "${out}"
report=${out}/drc.lyrdb
echo "top_drc: running the platform deck on ${gds}, log in ${out}/klayout.log"
timeout "${limit}" /usr/bin/time -q -f "top_drc: deck took %e s and %M kB" -o "${out}/time.txt" \
  klayout -b -r "${deck}" -rd in_gds="${gds}" -rd report_file="${report}" > "${out}/klayout.log" 2>&1
status=$?
[ -f "${out}/time.txt" ] && cat "${out}/time.txt"
if [ ${status} -ne 0 ]; then
  echo "top_drc: FAIL, the deck ended with status ${status} (124 is the ${limit} s time-out)"
  tail -5 "${out}/klayout.log" | sed 's/^/    /'
  exit 1
fi

# Count the markers of each rule
"${PYTHON_EXE:-python3}" - "${report}" <<'PYTHON'
import sys
import xml.etree.ElementTree as tree

try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    print("top_drc: FAIL, the report cannot be read: %s" % error)
    sys.exit(1)
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print("top_drc: FAIL, the report has no categories or items section")
    sys.exit(1)
counts = {}
for item in items.findall("item"):
    name = (item.findtext("category") or "").strip().strip("'")
    if not name:
        print("top_drc: FAIL, a marker has no rule")
        sys.exit(1)
    counts[name] = counts.get(name, 0) + 1
print("top_drc: %d rules checked" % len(categories.findall("category")))
for name in sorted(counts):
    print("top_drc: %s %d markers" % (name, counts[name]))
total = sum(counts.values())
if total:
    print("top_drc: FAIL, %d markers in %d rules" % (total, len(counts)))
    sys.exit(1)
print("top_drc: PASS, no marker")
PYTHON
