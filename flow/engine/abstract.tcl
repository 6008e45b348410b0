# Engine abstract and scan chains

set out $::env(OUT)
set layout $out/8_final
set views $out/views
if {[info exists ::env(VIEW_LAYOUT)]} {
  set layout $::env(VIEW_LAYOUT)
  set views $::env(VIEW_DIR)
}
file mkdir $views
read_db $layout.odb
foreach library $::env(LIBS) {
  read_liberty $library
}

# Write the abstract for the top
# Every layer up to M6 is blocked over the whole engine, so the top routes
# across it on M7 alone and joins the M6 supply pins from there.
write_abstract_lef -bloat_occupied_layers $views/jpe_engine.lef
puts "abstract: wrote $views/jpe_engine.lef"

# Write the functional constraints as the layout resolves them
set ::clock_tree_built 1
read_sdc constraints/engine/func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/jpe_engine_func.sdc
puts "abstract: wrote $views/jpe_engine_func.sdc"

# Follow a scan bit from a net to the next scan input
# Buffers and inverters on the way are passed, and each inverter flips
# the parity. Returns the pin reached and the parity, or an empty list.
proc next_scan_input {net parity} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return [list $iterm $parity]
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set found [next_scan_input $output [expr {[string match *INV $kind] ? 1 - $parity : $parity}]]
      if {[llength $found] > 0} {
        return $found
      }
    }
  }
  return {}
}

# Trace each chain from its scan_in port to its lockup latch
set block [ord::get_db_block]
set chains {}
set lines {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set position 0
  while {1} {
    set found [next_scan_input $net $parity]
    if {[llength $found] == 0} {
      error "abstract: chain $chain breaks after $position flops"
    }
    lassign $found iterm parity
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      break
    }
    incr position
    lappend lines [format "%d %d %s %d" $chain $position [$inst getName] $parity]

    # The scan flops have only an inverted output
    set net [[$inst findITerm QN] getNet]
    set parity [expr {1 - $parity}]
  }
  lappend chains [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d lockup %s" \
    $chain $chain $chain $position [$inst getName]]
  puts "abstract: chain $chain has $position flops and ends in [$inst getName]"
}

# Write the chain definition
# One line per chain, then one line per flop with its chain, position from
# scan_in, instance and the parity of the bit at its scan input.
set channel [open $views/jpe_engine_scan.txt w]
puts $channel [join $chains \n]
puts $channel [join $lines \n]
close $channel
puts "abstract: wrote $views/jpe_engine_scan.txt"
