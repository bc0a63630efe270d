#!/usr/bin/env bash
# Stand-in for sign-off's drc at the top level
# Sign-off's drc check on the top's GDS was stopped by the kernel's
# out-of-memory killer at about 45 GB, twice, on a 47 GB machine. Until it
# can run, this script runs the platform's KLayout deck over the top's own
# back-end shapes and fails on any marker. In a copy of the GDS the
# partitions' cells are emptied, since each partition has its own sign-off
# drc, and the front-end layers below V0 (well to LISD) are removed, which
# come only from the kit's cells: over the whole top the deck had not
# passed its well rules after 40 minutes, and over the top's own shapes
# it spent over 20 minutes on one active-layer rule. The deck asks for
# tiles and threads but then for deep (hierarchical) mode, to which its
# tiles do not apply, and a 1 mm tile would hold the whole top anyway. A
# run-time copy of it in the output folder drops the 'deep' line and sets
# 50 um tiles, so that it runs flat on its 8 threads (a marker on a tile
# border may count twice). The whole run takes over an hour. Left out,
# therefore: every front-end rule, and shapes of the top that break a rule only
# against a partition's shapes. Unlike sign-off it sets no rule aside, so
# rules that stock blocks break also fail it.
set -u

usage() {
  echo "usage: scripts/top_drc.sh [--variant NAME] [--gds FILE] [--out DIR] [--timeout SECONDS]"
  exit 2
}

variant=base
gds=""
out=build/top_drc
limit=10800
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

# Empty the partitions' cells and drop the front-end layers in a copy of the GDS
rm -rf "${out}"
mkdir -p "${out}"
own_gds=${out}/top_own.gds
"${PYTHON_EXE:-python3}" - "${gds}" "${own_gds}" lsu_slice lsu_frontend <<'PYTHON'
import sys
import klayout.db as db

source, target, blocks = sys.argv[1], sys.argv[2], sys.argv[3:]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()
if len(top) != 1 or top[0].name != "tarland_lsu":
    print("top_drc: FAIL, the GDS's top cell is not tarland_lsu alone")
    sys.exit(1)
for name in blocks:
    cell = layout.cell(name)
    if cell is None:
        print("top_drc: FAIL, the GDS has no cell %s" % name)
        sys.exit(1)
    cell.clear()
# Remove the front-end layers (GDS layers 1 to 17: well, fin, gate, dummy,
# gate cut, active, implants, LIG and LISD)
removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if 1 <= info.layer <= 17:
        layout.clear_layer(index)
        removed += 1
print("top_drc: removed %d front-end layer and datatype pairs" % removed)
# Write the top's tree alone: cells used only inside the partitions are left out
options = db.SaveLayoutOptions()
options.select_cell(top[0].cell_index())
layout.write(target, options)
print("top_drc: emptied %s in %s" % (", ".join(blocks), target))
PYTHON
[ $? -eq 0 ] || exit 1

# Run a copy of the deck without its deep mode, in smaller tiles
if [ "$(grep -c '^deep[[:space:]]*$' "${deck}")" != 1 ]; then
  echo "top_drc: FAIL, ${deck} does not have exactly one 'deep' line"
  exit 1
fi
if [ "$(grep -c '^tiles(1000.um)[[:space:]]*$' "${deck}")" != 1 ]; then
  echo "top_drc: FAIL, ${deck} does not have exactly one 'tiles(1000.um)' line"
  exit 1
fi
grep -v '^deep[[:space:]]*$' "${deck}" | sed 's/^tiles(1000.um)/tiles(50.um)/' > "${out}/tiled.lydrc"

# Run the deck
report=${out}/drc.lyrdb
echo "top_drc: running the platform deck on ${own_gds}, log in ${out}/klayout.log"
timeout "${limit}" /usr/bin/time -q -f "top_drc: deck took %e s and %M kB" -o "${out}/time.txt" \
  klayout -b -r "${out}/tiled.lydrc" -rd in_gds="${own_gds}" -rd report_file="${report}" > "${out}/klayout.log" 2>&1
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
