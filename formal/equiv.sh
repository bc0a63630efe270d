#!/usr/bin/env bash
# Equivalence against the frozen RTL
set -u
cd "$(dirname "$0")/.."

frozen_commit=0803a57
units="slice_fifo slice_serializer slice_write frontend_skid frontend_broadcast frontend_coalescer"

# Look up a unit
# The --break edit inverts one term of the first file, so the proof must fail on that copy. A unit may
# span several files and modules; every module of the unit is renamed in the frozen copies.
# An empty task list runs the .sby file as a whole. A unit with a Yosys script (ys_file) in place of a
# .sby file is proved by Yosys's equiv passes, and passes only when its log says that every point is proven.
# A unit with a frozen_map edit also gets a mapped copy of the frozen module (src/NAME_frozen_mapped.v),
# and a unit with both a Yosys script and a .sby file runs both, the script first.
select_unit() {
  shared=
  frozen_map=
  same_text=
  sby_file=
  ys_file=
  case $1 in
    slice_fifo)
      rtl=rtl/lsu_slice_fifo.v
      module=lsu_slice_fifo
      break_edit="s/next_lanes = (count > 3'd1) ?/next_lanes = !(count > 3'd1) ?/"
      break_grep="next_lanes = !(count > 3'd1) ?"
      sby_file=formal/slice_fifo_equiv.sby
      tasks="prove cover"
      ;;
    slice_serializer)
      rtl=rtl/lsu_slice_serializer.v
      module=lsu_slice_serializer
      break_edit="s/node_valid\[2 \* node\] ? node_row/node_valid[2 * node + 1] ? node_row/"
      break_grep="node_valid[2 * node + 1] ? node_row"
      shared=formal/icg_model.v
      ys_file=formal/slice_serializer_equiv.ys
      ;;
    slice_write)
      rtl="rtl/lsu_slice_sram_stage.v rtl/lsu_slice_row_set.v"
      module="lsu_slice_sram_stage lsu_slice_row_set"
      break_edit="s/\.group_first(group_first),/.group_first(group_last),/"
      break_grep=".group_first(group_last),"
      shared="rtl/lsu_sram_64x256.v rtl/lsu_secded_encode.v"
      sby_file=formal/slice_write_equiv.sby
      tasks="prove cover"
      ;;
    frontend_skid)
      rtl=rtl/lsu_frontend_skid.v
      module=lsu_frontend_skid
      break_edit='s/(advance & (tail_valid | accept))/(advance \& (tail_valid \& accept))/'
      break_grep="(advance & (tail_valid & accept))"
      sby_file=formal/frontend_skid_equiv.sby
      tasks=""
      ;;
    frontend_broadcast)
      rtl=rtl/lsu_frontend_broadcast.v
      module=lsu_frontend_broadcast
      break_edit="s/\.enable(capture)/.enable(!capture)/"
      break_grep=".enable(!capture)"
      sby_file=formal/frontend_broadcast_equiv.sby
      tasks="prove cover"
      ;;
    frontend_coalescer)
      rtl=rtl/lsu_frontend_coalescer.v
      module=lsu_frontend_coalescer
      break_edit="s/    .lanes(load_lanes),/    .lanes(~load_lanes),/"
      break_grep="    .lanes(~load_lanes),"
      sby_file=formal/frontend_coalescer_equiv.sby
      ys_file=formal/frontend_coalescer_equiv.ys
      tasks="prove cover"
      shared="rtl/lsu_frontend_first.v formal/icg_model.v"
      frozen_map='/^  input  wire \[31:0\]  load_first,$/d
        s/^  input  wire         load,$/&\n  input  wire         capture,/
        s/^  wire \[31:0\]  rest_first;$/&\n  wire [31:0]  load_first;/
        s/^  \/\/ Remaining lanes and their lowest lane$/  lsu_frontend_first u_load_first (\n    .lanes(load_lanes),\n    .first(load_first)\n  );\n\n&/
        s/\.enable(load)/.enable(capture)/
        s/^\( *\)\([a-z]*\) <= load_\2;$/\1\2 <= load ? load_\2 : \2;/'
      ;;
    *)
      return 1
      ;;
  esac
}

usage() {
  echo "usage: formal/equiv.sh {slice_fifo|slice_serializer|slice_write|frontend_skid|frontend_broadcast|frontend_coalescer|all} [--out DIR] [--git DIR] [--break]"
}

fail() {
  echo "equiv: ${unit}: FAIL: $*"
  exit 1
}

# Prove one unit, in a subshell so that fail ends only this unit
prove_unit() (
  unit=$1
  out=$2
  select_unit "${unit}"
  job=$(basename "${sby_file}" .sby)

  mkdir -p "${out}/src" || fail "cannot create ${out}/src"
  rm -rf "${out}"/src/* "${out}/prove" "${out}/cover"
  echo "equiv: ${unit}: output in ${out}"

  # Fetch the frozen modules under names of their own
  renames=$(for name in ${module}; do printf 's/\\b%s\\b/%s_frozen/g;' "${name}" "${name}"; done)
  for file in ${rtl}; do
    base=$(basename "${file}" .v)
    git -C "${repository}" show "${frozen_commit}:${file}" > "${out}/src/frozen.v" 2> "${out}/src/git.log" \
      || fail "cannot read ${file} at ${frozen_commit} from ${repository}: $(head -1 "${out}/src/git.log")"
    sed "${renames}" "${out}/src/frozen.v" > "${out}/src/${base}_frozen.v"
  done
  rm -f "${out}/src/frozen.v"
  for name in ${module}; do
    [ "$(cat "${out}"/src/*_frozen.v | grep -c "^module ${name}_frozen ")" -eq 1 ] || fail "module ${name} not found at ${frozen_commit}"
    echo "equiv: ${unit}: frozen ${name} from ${frozen_commit}"
  done

  # Map the frozen module's reworked lines to the current ones, and check that every edit applied
  if [ -n "${frozen_map}" ]; then
    base=$(basename "${rtl%% *}" .v)
    while read -r edit; do
      sed -e "${edit}" "${out}/src/${base}_frozen.v" | cmp -s - "${out}/src/${base}_frozen.v" \
        && fail "the mapping edit ${edit} changes nothing in the frozen ${base}"
    done <<< "${frozen_map}"
    sed -e "${frozen_map}" "${out}/src/${base}_frozen.v" > "${out}/src/${base}_frozen_mapped.v" || fail "cannot map the frozen ${base}"
    echo "equiv: ${unit}: mapped copy of the frozen ${base}, every edit applied"
  fi

  # Copy the current modules, with one term of the first inverted on request
  first=${rtl%% *}
  for file in ${rtl}; do
    cp "${file}" "${out}/src/" || fail "missing ${file}"
  done
  if [ ${break_copy} -eq 1 ]; then
    candidate="${out}/src/$(basename "${first}")"
    sed "${break_edit}" "${first}" > "${candidate}" || fail "cannot edit ${first}"
    grep -qF "${break_grep}" "${candidate}" && ! cmp -s "${first}" "${candidate}" \
      || fail "--break edit did not apply to ${first}"
    echo "equiv: ${unit}: --break, copy of ${first} has ${break_grep}"
  fi

  # Check that the rest of the text is the frozen module's
  # Mapping the reworked lines back to the frozen ones, with comments dropped, must give the frozen
  # text, so that the proof below need only compare the reworked registers.
  if [ -n "${same_text:-}" ]; then
    base=$(basename "${first}" .v)
    sed -e '/^ *\/\//d' -e "${same_text}" "${out}/src/${base}.v" > "${out}/src/mapped.v" || fail "cannot map ${first}"
    sed -e '/^ *\/\//d' -e "s/\b${module}_frozen\b/${module}/g" "${out}/src/${base}_frozen.v" > "${out}/src/frozen_text.v"
    diff "${out}/src/frozen_text.v" "${out}/src/mapped.v" > "${out}/src/text.diff" \
      || fail "the text differs from the frozen module beyond the reworked lines (${out}/src/text.diff)"
    echo "equiv: ${unit}: the text outside the reworked lines is the frozen module's"
  fi

  # Stage the unchanged wrappers and the miter
  for file in rtl/lsu_clock_gate.v ${shared}; do
    cp "${file}" "${out}/src/" || fail "missing ${file}"
  done
  if [ -n "${ys_file}" ]; then
    cp "${ys_file}" "${out}/" || fail "missing ${ys_file}"
    echo "equiv: ${unit}: running yosys $(basename "${ys_file}")"
    (cd "${out}" && timeout 3600 yosys -q -l equiv.log "$(basename "${ys_file}")") > "${out}/yosys.out" 2>&1
    status=$?
    grep -E 'Of those cells|unproven|ERROR' "${out}/equiv.log" | tail -5 | sed "s/^/equiv: ${unit}:     /"
    [ ${status} -ne 124 ] || fail "yosys timed out after 3600 s (${out}/equiv.log)"
    [ ${status} -eq 0 ] || fail "yosys exited with status ${status} (${out}/equiv.log)"
    grep -q '^  Equivalence successfully proven!$' "${out}/equiv.log" || fail "the log does not say that every point is proven (${out}/equiv.log)"
    if [ -z "${sby_file}" ]; then
      echo "equiv: ${unit}: PASS"
      return 0
    fi
  fi
  cp "${sby_file}" "${out}/" || fail "missing ${sby_file}"

  # Run each task, or the whole file when it has no tasks
  for task in ${tasks:-prove}; do
    echo "equiv: ${unit}: running ${task}"
    (cd "${out}" && timeout 3600 sby -f -d "${task}" "${job}.sby" ${tasks:+"${task}"}) > "${out}/${task}.log" 2>&1
    status=$?
    grep -E 'summary|DONE|Assert failed' "${out}/${task}.log" | tail -15 | sed "s/^/equiv: ${unit}:     /"

    [ ${status} -ne 124 ] || fail "${task} timed out after 3600 s (${out}/${task}.log)"
    [ -f "${out}/${task}/status" ] || fail "${task} wrote no status (${out}/${task}.log)"
    verdict=$(awk 'NR == 1 { print $1 }' "${out}/${task}/status")
    [ "${verdict}" = "PASS" ] || fail "${task} ended with ${verdict:-an empty status} (${out}/${task}.log)"
    [ ${status} -eq 0 ] || fail "${task} exited with status ${status} (${out}/${task}.log)"
  done

  echo "equiv: ${unit}: PASS"
)

# Read the unit and the options
[ $# -ge 1 ] || { usage >&2; exit 2; }
case $1 in
  -h|--help)
    usage
    exit 0
    ;;
esac
unit=$1
shift
if [ "${unit}" != all ] && ! select_unit "${unit}"; then
  usage >&2
  echo "equiv: ${unit}: FAIL: unknown unit"
  exit 2
fi

out=
repository=.
break_copy=0

while [ $# -gt 0 ]; do
  case $1 in
    --out)
      [ $# -ge 2 ] || { usage >&2; exit 2; }
      out=$2
      shift 2
      ;;
    --git)
      [ $# -ge 2 ] || { usage >&2; exit 2; }
      repository=$2
      shift 2
      ;;
    --break)
      break_copy=1
      shift
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      usage >&2
      exit 2
      ;;
  esac
done

# Check the tools
for tool in git sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "${tool}" > /dev/null 2>&1 || fail "missing tool: ${tool}"
done

# Prove one unit, or each in turn under its own folder
if [ "${unit}" != all ]; then
  prove_unit "${unit}" "${out:-build/formal/${unit}}"
  exit
fi

failed=
for each in ${units}; do
  prove_unit "${each}" "${out:-build/formal}/${each}" || failed="${failed} ${each}"
done
[ -z "${failed}" ] || fail "failed:${failed}"
echo "equiv: all: PASS"
