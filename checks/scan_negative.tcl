# Copy of a stitched database with the first flop of chain 0 fed from scan_in[1]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set crossed [[$block findBTerm "scan_in\[1\]"] getNet]
set moved 0
foreach iterm [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $crossed
    incr moved
  }
}
if {$moved != 1} {
  error "scan_negative: $moved scan inputs on scan_in\[0\]"
}
write_db $::env(CHECK_COPY)
