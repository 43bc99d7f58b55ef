#!/bin/sh
# =============================================================================
# cell_counts.sh : cells and area by module from a cell usage report
# =============================================================================
# Usage: cell_counts.sh REPORT. The report comes from a build that keeps
# every module. Each module's own cells are counted once, its variants
# summed under its name; the last line is the whole design.

report=$1
[ -f "$report" ] || { echo "cell_counts.sh: missing $report" >&2; exit 1; }

awk '
  /^=== design hierarchy ===$/ { whole = 1; next }
  whole && $NF == "cells" && NF == 3 { design = $1; design_area = $2; exit }
  /^=== .* ===$/ { module = $2; sub(/(\$[0-9]+|__[0-9a-f]+)$/, "", module); next }
  module != "" && $NF == "cells" && NF == 3 {
    cells[module] += $1; area[module] += $2; total += $1; total_area += $2; module = ""
  }
  END {
    if (total == 0 || design == 0) { print "cell_counts.sh: no cell counts found" > "/dev/stderr"; exit 1 }
    printf "%-24s %8s %12s\n", "module", "cells", "area um2"
    for (name in cells) printf "%-24s %8d %12.0f\n", name, cells[name], area[name] | "sort -k2,2nr"
    close("sort -k2,2nr")
    printf "%-24s %8d %12.0f\n", "design", design, design_area
  }
' "$report"
