set block [ord::get_db_block]

source $::env(MSE_PROJECT_DIR)/flow/scan_common.tcl
scan_classify $block
set domains $::scan_domains
set domain_of $::scan_domain_of
set total $::scan_total
set first_stages $::scan_first_stages

# ORDER BY LOCATION
# Chains 0 to 14 take the core domain and chain 15 the fabric domain, as the scan port budgets in the
# constraints assume. Each domain is cut into vertical stripes of equal register count, one chain a stripe, and each chain runs
# up its stripe.
proc order_chains {cells count} {
  set placed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set size [expr {([llength $placed] + $count - 1) / $count}]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $placed [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set chain {}
    foreach item [lsort -integer -index 1 $stripe] {
      lappend chain [lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}
set chains [concat [order_chains [dict get $domains core_clk] 15] [order_chains [dict get $domains fabric_clk] 1]]

# STITCH
# SDFH has only QN, so every chain inverts at each register.
set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    utl::error FLW 951 "Scan chain $index has no registers."
  }
  set chain [scan_chain_end $chain $index]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 953 "Scan chain $index: [llength $chain] registers, [dict get $domain_of [lindex $chain 0]]."
  incr index
}
utl::info FLW 954 "Stitched $total scan registers, [dict size $first_stages] synchronizer first stages kept off chain ends."
