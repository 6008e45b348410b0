# Mutant equivalence proof

# Run from the project root as: PROOF=NAME PROOF_DIR=DIR yosys -c checks/mutant_proofs/prove.tcl
# The RTL as written is the gold design and a copy with the mutation is the gate design. Every
# matched signal, the top's outputs among them, is proved equal by induction from any state in
# which the matched signals agree, which covers every start state after reset.

source [file join [file dirname [info script]] proofs.tcl]

set name $::env(PROOF)
set work [file join $::env(PROOF_DIR) $name]
if {![dict exists $proofs $name]} {
  puts "mutant proof $name: FAIL, no such proof"
  exit 1
}
set proof [dict get $proofs $name]
set top [dict get $proof top]
set target [dict get $proof target]
file mkdir $work
puts "mutant proof $name: $top with a mutated copy of $target"

# Copy the target with its edits
set handle [open $target r]
set text [read $handle]
close $handle
foreach {old new} [dict get $proof edits] {
  set old [subst -nocommands -novariables $old]
  set new [subst -nocommands -novariables $new]
  set count 0
  set from [string first $old $text]
  while {$from >= 0} {
    incr count
    set from [string first $old $text [expr {$from + 1}]]
  }
  if {$count != 1} {
    puts "mutant proof $name: FAIL, edit text found $count times in $target"
    exit 1
  }
  set at [string first $old $text]
  set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}
set mutated [file join $work [file tail $target]]
set handle [open $mutated w]
puts -nonewline $handle $text
close $handle

# Read both designs
proc read_design {files label top} {
  yosys design -reset
  yosys read_slang {*}$files --top $top
  yosys hierarchy -top $top
  yosys proc
  yosys chformal -remove
  yosys memory
  yosys flatten
  yosys opt_clean
  yosys rename $top $label
  yosys design -stash $label
}

set gold_files [dict get $proof files]
set gate_files {}
foreach file $gold_files {
  lappend gate_files [expr {$file eq $target ? $mutated : $file}]
}
read_design $gold_files gold $top
read_design $gate_files gate $top
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# Match the designs, leaving out what the mutation changes
set blacklist [file join $work unmatched.txt]
set handle [open $blacklist w]
foreach signal [dict get $proof unmatched] {
  puts $handle $signal
}
close $handle
yosys equiv_make -blacklist $blacklist gold gate equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_struct

# Prove by induction
set depth [dict get $proof depth]
yosys equiv_simple
yosys equiv_induct -seq $depth
set status [file join $work status.txt]
yosys tee -q -o $status equiv_status
set handle [open $status r]
set report [read $handle]
close $handle
if {[string match "*Equivalence successfully proven*" $report]} {
  set proved 1
} elseif {[regexp {and ([0-9]+) are unproven} $report -> unproven] && $unproven > 0} {
  set proved 0
} else {
  puts "mutant proof $name: FAIL, no result in $status"
  exit 1
}

set expect [dict get $proof expect]
if {$proved && $expect eq "pass"} {
  puts "mutant proof $name: PASS, the mutation changes no matched signal"
} elseif {!$proved && $expect eq "fail"} {
  puts "mutant proof $name: PASS, the control mutation is found, as it must be"
} elseif {$proved} {
  puts "mutant proof $name: FAIL, the control mutation was proved equal"
  exit 1
} else {
  puts "mutant proof $name: FAIL, unproved signals are listed in $status"
  exit 1
}
