$3 ~ /^(sg13g2_|RM_IHPSG13_)/ {
  count = $1
  area = $2
  cell = $3
  cells += count
  if (cell ~ /^RM_IHPSG13_/) {
    macros += count
    macro_area += area
  } else if (cell ~ /^sg13g2_buf_/) {
    buffers += count
    cell_area += area
  } else if (cell ~ /^sg13g2_tie/) {
    ties += count
    cell_area += area
  } else {
    logic += count
    cell_area += area
    if (cell ~ /^sg13g2_s?df/) {
      flops += count
      flop_area += area
    }
  }
}

END {
  printf "logic cells     %8d  (buffers, ties and macros aside)\n", logic
  printf "flops           %8d\n", flops
  printf "buffers         %8d\n", buffers
  printf "ties            %8d\n", ties
  printf "macros          %8d\n", macros
  printf "all cells       %8d\n", cells
  printf "cell area       %11.0f um2\n", cell_area
  printf "flop area       %11.0f um2\n", flop_area
  printf "macro area      %11.0f um2\n", macro_area
}
