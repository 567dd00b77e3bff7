#!/usr/bin/env bash
# Standard cells per unit of one level, as a reStructuredText list-table
set -euo pipefail

usage="usage: scripts/unit_cells.sh group_bank|gconv_engine WORK_DIR [SYNTH_STAT]"
level=${1:?$usage}
work=${2:?$usage}
stat=${3:-}
cd "$(dirname "$0")/.."

# Synthesis as in the flow, hierarchy kept by the level's config.mk
if [[ -z $stat ]]; then
  mkdir -p "$work"
  work=$(cd "$work" && pwd)

  # ORFS judges its steps by time stamps, so an earlier run of the level goes first
  for area in results logs reports objects; do
    rm -rf "${work:?}/$area/asap7/$level"
  done

  dont_use=$(sed -n 's/^[A-Z_]*_DONT_USE *:\?= *//p' "flow/$level.mk")
  make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$work" NUM_CORES="${THREADS:-2}" \
    DONT_USE_CELLS="$dont_use" \
    "$work/results/asap7/$level/base/1_2_yosys.v" > "$work/$level.synth.log" 2>&1 \
    || { tail -n 30 "$work/$level.synth.log"; exit 1; }
  stat=$work/reports/asap7/$level/base/synth_stat.txt
fi

# Units from the synthesis report
# Every module section counts toward the first instance below the top on its
# path, generate scopes (gen_*) skipped. The units must add up to the
# hierarchy's total less macros and black boxes, or no table is written.
rows=$(awk -v top="$level" '
  function unit_path(name,    parts, count, i, result) {
    count = split(substr(name, index(name, "$") + length(top) + 2), parts, ".")
    for (i = 1; i <= count; i++) {
      result = result (i > 1 ? "." : "") parts[i]
      if (parts[i] !~ /^gen_/) break
    }
    return result
  }

  /^=== design hierarchy ===/ { hierarchy = 1; module = ""; next }
  /^=== / { module = $2; modules[module] = 1; next }
  /^ +[0-9]+ +[-0-9.eE+]+ +cells$/ { listing = 1; if (hierarchy) total = $1; next }
  /submodules$/ || /^ *$/ { listing = 0; next }

  listing && $3 ~ /_ASAP7_75t_[A-Z]+$/ {
    if (hierarchy) { hierarchy_cells += $1; next }
    if ($2 ~ /[eE]/) { print "unit_cells: rounded area in " module ": " $0 > "/dev/stderr"; failed = 1 }
    cells[module] += $1
    area[module] += $2
    next
  }
  listing && $3 ~ /^fakeram/ {
    if (hierarchy) hierarchy_macros += $1; else macros[module] += $1
    next
  }
  listing && $3 !~ /\$/ {
    if (hierarchy) black_boxes += $1
    next
  }

  END {
    if (!(top in modules) || total == "") {
      print "unit_cells: no hierarchy of " top " in the report" > "/dev/stderr"
      exit 1
    }

    for (module in modules)
      if (module != top)
        type_at[substr(module, index(module, "$") + length(top) + 2)] = substr(module, 1, index(module, "$") - 1)

    for (module in modules) {
      if (module == top) {
        unit = top " (own logic)"
        instances[unit] = 1
      } else {
        path = unit_path(module)
        if (!(path in type_at)) {
          print "unit_cells: no section for instance " path > "/dev/stderr"
          exit 1
        }
        unit = type_at[path]
        if (module == type_at[path] "$" top "." path) instances[unit]++
      }
      unit_cells[unit] += cells[module]
      unit_area[unit] += area[module]
      unit_macros[unit] += macros[module]
    }

    for (unit in unit_cells) {
      sum_cells += unit_cells[unit]
      sum_macros += unit_macros[unit]
    }
    if (sum_cells != hierarchy_cells || sum_macros != hierarchy_macros || sum_cells + sum_macros + black_boxes != total) {
      printf "unit_cells: units hold %d cells and %d macros, the hierarchy %d in all with %d cells, %d macros and %d black boxes\n", \
        sum_cells, sum_macros, total, hierarchy_cells, hierarchy_macros, black_boxes > "/dev/stderr"
      exit 1
    }
    if (failed) exit 1

    for (unit in unit_cells)
      printf "%s\t%d\t%d\t%d\t%.3f\n", unit, instances[unit], unit_macros[unit], unit_cells[unit], unit_area[unit]
  }
' "$stat")

# Table, largest unit first, with a macro column only where there are macros
macros=$(awk -F '\t' '{ sum += $3 } END { print sum + 0 }' <<< "$rows")
printf '.. list-table:: Cells of %s by unit (scripts/unit_cells.sh %s)\n' "$level" "$level"
if (( macros > 0 )); then
  printf '   :header-rows: 1\n   :widths: 40 15 15 15 15\n\n'
  printf '   * - unit\n     - instances\n     - macros\n     - cells\n     - area (um2)\n'
else
  printf '   :header-rows: 1\n   :widths: 40 20 20 20\n\n'
  printf '   * - unit\n     - instances\n     - cells\n     - area (um2)\n'
fi
sort -t $'\t' -k4,4nr -k1,1 <<< "$rows" | awk -F '\t' -v with_macros=$(( macros > 0 )) '
  function grouped(number,    text) {
    text = sprintf("%d", number)
    while (text ~ /[0-9][0-9][0-9][0-9]/)
      sub(/[0-9][0-9][0-9]($|,)/, ",&", text)
    return text
  }
  function row(unit, instances, macros, cells, area,    tenths) {
    tenths = int(area * 10 + 0.5)
    printf "   * - %s\n     -%s\n", unit, (instances == "" ? "" : " " instances)
    if (with_macros) printf "     - %s\n", macros
    printf "     - %s\n     - %s.%d\n", grouped(cells), grouped(int(tenths / 10)), tenths % 10
  }
  { row($1, $2, $3, $4, $5); macros += $3; cells += $4; area += $5 }
  END { row("total", "", macros, cells, area) }
'
