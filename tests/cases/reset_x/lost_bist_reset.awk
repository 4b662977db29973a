/^ *sg13g2_sdfr[a-z0-9_]* (state|lag)_bist_en_reg / {
  inside = 1
}

inside && /\.RESET_B\(/ {
  sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
  tied++
  inside = 0
}

{ print }

END {
  print tied " BIST enable resets tied" > "/dev/stderr"
  if (tied != 2) exit 1
}
