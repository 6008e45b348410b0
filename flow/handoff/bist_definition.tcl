#!/usr/bin/env tclsh
# Memory BIST definition of the block

package require json::write

lassign $argv json_output text_output

proc source_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Find one value in a source file, or stop
proc find {path pattern} {
  if {![regexp -- $pattern [source_text $path] -> value]} {
    error "bist: no match for '$pattern' in $path"
  }
  return $value
}

# Read a SystemVerilog number such as 4'b1000, 32'h14A5_0001 or 9
proc number {text} {
  set text [string map {_ {}} $text]
  if {[regexp {^\d+'([bhd])([0-9a-fA-F]+)$} $text -> base digits]} {
    return [expr [dict get {b 0b h 0x d {}} $base]$digits]
  }
  if {[string is integer -strict $text]} {
    return $text
  }
  error "bist: cannot read the number $text"
}

# Read the package constants
set package rtl/jpe_pkg.sv
foreach name {NUM_ENGINES LANES WINDOW_ROWS PROG_WORDS IR_BITS MACROS_PER_ENGINE} {
  set constant($name) [number [find $package "localparam int $name = (\[^;\]+);"]]
}
foreach name {IR_IDCODE IR_MBIST_RUN IR_MBIST_STATUS IR_BYPASS IDCODE_DEFAULT REVISION} {
  set constant($name) [number [find $package "localparam logic \\\[\[0-9:\]+\\\] $name = (\[^;\]+);"]]
}

# Read the test access port
set tap rtl/top/tap.sv
set capture [number [find $tap {IR_CAPTURE = ([^;]+);}]]
set status_extra [find $tap {STATUS_BITS = MACROS_PER_ENGINE \* NUM_ENGINES \+ (\d+)}]
set status_bits [expr {$constant(MACROS_PER_ENGINE) * $constant(NUM_ENGINES) + $status_extra}]
set reset_instruction [find $tap {state == TEST_LOGIC_RESET\) begin\s+instruction <= (IR_\w+);}]
find $tap {(mbist_run <= instruction == IR_MBIST_RUN);}

# Check the status word's order against the crossing that builds it
find rtl/top/bist_cdc.sv {(assign status = \{done_tck \? fail_held : '0, busy_tck, done_tck\};)}
find rtl/top/bist_cdc.sv {(\[NUM_ENGINES-1:0\]\[MACROS_PER_ENGINE-1:0\] fail_held;)}

# Read the march from the BIST controller.
# Each element's name lists its accesses, so UP_R0_W1 makes two.
set mbist rtl/engine/mbist.sv
set elements [regexp -all -inline {\m(?:UP|DOWN)_[RW][01](?:_[RW][01])*\M} [find $mbist {enum logic \[2:0\] \{([^\}]+)\}}]]
set accesses 0
foreach element $elements {
  incr accesses [expr {[llength [split $element _]] - 1}]
}
set address_bits [expr {[find $mbist {logic \[(\d+):0\]\s+address;}] + 1}]
set sweep [expr {1 << $address_bits}]
if {$sweep != $constant(WINDOW_ROWS)} {
  error "bist: the march sweeps $sweep addresses and a window macro has $constant(WINDOW_ROWS)"
}
set program_bits [find $mbist {address\[(\d+:\d+)\] == 2'b00}]
set march_cycles [expr {$accesses * $sweep}]

# Name the macros as the RTL's generate blocks do.
# Window macro m is lane m mod LANES of buffer m / LANES, and the program
# macro follows the window's.
find rtl/engine/window.sv {(bist_ce\[LANES\*buffer \+ lane\])}
set engine_label [find rtl/top/jpe_top.sv {begin : (g_\w+)\s+jpe_engine}]
set engine_name [find rtl/top/jpe_top.sv {jpe_engine (u_\w+) \(}]
set window_macro [find rtl/lib/sram_256x64.sv {(fakeram\w+) u_macro}]
set program_macro [find rtl/lib/sram_64x256.sv {(fakeram\w+) u_macro}]
set macros {}
for {set buffer 0} {$buffer < 2} {incr buffer} {
  for {set lane 0} {$lane < $constant(LANES)} {incr lane} {
    lappend macros [list $window_macro "u_window.g_buffer\[$buffer\].g_lane\[$lane\].u_sram.u_macro" "buffer $buffer lane $lane"]
  }
}
lappend macros [list $program_macro u_prog_mem.u_sram.u_macro "program memory"]
if {[llength $macros] != $constant(MACROS_PER_ENGINE)} {
  error "bist: [llength $macros] macros named and MACROS_PER_ENGINE is $constant(MACROS_PER_ENGINE)"
}

# Read the clock periods
set clock_period [find constraints/top/func.sdc {create_clock -name clk -period (\d+)}]
set tck_period [find constraints/top/func.sdc {create_clock -name tck -period (\d+)}]

# Count the test clock cycles of each step from Run-Test/Idle back to it.
# An instruction scan passes Select-DR, Select-IR, Capture-IR, the shifts,
# Exit1-IR, Update-IR and Run-Test/Idle. A data scan skips Select-IR.
set ir_scan [expr {$constant(IR_BITS) + 6}]
set status_scan [expr {$status_bits + 5}]
set idcode_scan [expr {32 + 5}]
set march_tck [expr {int(ceil(double($march_cycles) * $clock_period / $tck_period))}]
set sequence_tck [expr {1 + $ir_scan + $march_tck + $ir_scan + $status_scan}]

# Write the definition as JSON
proc code {value bits} {
  format %0${bits}b $value
}
set instructions {}
foreach name {IDCODE BYPASS MBIST_RUN MBIST_STATUS} register {IDCODE BYPASS BYPASS MBIST_STATUS} length [list 32 1 1 $status_bits] {
  lappend instructions [json::write object name [json::write string $name] \
    code [json::write string [code $constant(IR_$name) $constant(IR_BITS)]] \
    data_register [json::write string $register] length $length]
}

# Take the version field from the revision cells
set idcode [expr {($constant(REVISION) << 28) | ($constant(IDCODE_DEFAULT) & 0x0FFFFFFF)}]
set map {}
for {set engine 0} {$engine < $constant(NUM_ENGINES)} {incr engine} {
  set index 0
  foreach macro $macros {
    lassign $macro master instance role
    lappend map [json::write object bit [expr {$status_extra + $constant(MACROS_PER_ENGINE) * $engine + $index}] \
      engine $engine macro $index master [json::write string $master] role [json::write string $role] \
      instance [json::write string "$engine_label\[$engine\].$engine_name/$instance"]]
    incr index
  }
}
json::write indented 1
set channel [open $json_output w]
puts $channel [json::write object \
  design [json::write string jpe_top] \
  tap [json::write object \
    instruction_bits $constant(IR_BITS) \
    capture [json::write string [code $capture $constant(IR_BITS)]] \
    reset_instruction [json::write string [string range $reset_instruction 3 end]] \
    other_codes [json::write string BYPASS] \
    instructions [json::write array {*}$instructions]] \
  idcode [json::write object \
    value [json::write string [format 0x%08X $idcode]] \
    version [expr {$idcode >> 28}] \
    part [json::write string [format 0x%04X [expr {($idcode >> 12) & 0xFFFF}]]] \
    manufacturer [json::write string [format 0x%03X [expr {($idcode >> 1) & 0x7FF}]]] \
    parameter [json::write string IDCODE]] \
  status [json::write object \
    length $status_bits \
    shift_order [json::write string "bit 0 first"] \
    done_bit 0 busy_bit 1 \
    fail_bits_valid_when [json::write string "done is 1"] \
    passing_value [json::write string [format "%d'h1" $status_bits]] \
    macros [json::write array {*}$map]] \
  march [json::write object \
    algorithm [json::write string "March C-"] \
    elements [json::write array {*}[lmap element $elements {json::write string $element}]] \
    accesses_per_address $accesses \
    addresses $sweep \
    program_addresses $constant(PROG_WORDS) \
    clk_cycles $march_cycles] \
  run_time [json::write object \
    clk_period_ps $clock_period \
    tck_period_ps $tck_period \
    march_clk_cycles $march_cycles \
    march_tck_cycles $march_tck \
    instruction_scan_tck $ir_scan \
    status_scan_tck $status_scan \
    least_sequence_tck $sequence_tck]]
close $channel
puts "bist: wrote $json_output"

# Write the same as readable text
set channel [open $text_output w]
puts $channel "Memory BIST of jpe_top"
puts $channel ""
puts $channel "Every engine runs March C- on its nine macros at once, started through the"
puts $channel "test access port. The instruction register has $constant(IR_BITS) bits, captures [code $capture $constant(IR_BITS)], and holds"
puts $channel "[string range $reset_instruction 3 end] after Test-Logic-Reset. Codes not listed select BYPASS."
puts $channel ""
puts $channel [format "%-14s %-6s %-14s %s" Instruction Code "Data register" Length]
foreach name {IDCODE BYPASS MBIST_RUN MBIST_STATUS} register {IDCODE BYPASS BYPASS MBIST_STATUS} length [list 32 1 1 $status_bits] {
  puts $channel [format "%-14s %-6s %-14s %d" $name [code $constant(IR_$name) $constant(IR_BITS)] $register $length]
}
puts $channel ""
puts $channel [format "IDCODE is 0x%08X: version %d, part 0x%04X, manufacturer 0x%03X. The version" $idcode \
  [expr {$idcode >> 28}] [expr {($idcode >> 12) & 0xFFFF}] [expr {($idcode >> 1) & 0x7FF}]]
puts $channel "comes from the revision cells, which a metal-only change can set. The other"
puts $channel "fields are the parameter IDCODE of jpe_top, which chip integration sets."
puts $channel ""
puts $channel "BIST starts on the rising edge of the request that MBIST_RUN raises while it"
puts $channel "is the current instruction, once the core has drained. MBIST_STATUS captures"
puts $channel "$status_bits bits, shifted out bit 0 first. Bit 0 is DONE and bit 1 BUSY. Bit"
puts $channel "$status_extra + $constant(MACROS_PER_ENGINE) * engine + macro is the fail flag of that macro, valid while DONE"
puts $channel "is 1. A passing run reads DONE 1 and every other bit 0."
puts $channel ""
puts $channel [format "%-5s %-4s %-6s %-16s %-18s %s" Macro Bit Engine Master Role Instance]
set index 0
foreach macro $macros {
  lassign $macro master instance role
  puts $channel [format "%-5d %-4d %-6d %-16s %-18s %s" $index [expr {$status_extra + $index}] 0 $master $role \
    "$engine_label\[0\].$engine_name/$instance"]
  incr index
}
puts $channel "Engine e uses the same macros, with bits [expr {$constant(MACROS_PER_ENGINE)}] * e higher, for e up to [expr {$constant(NUM_ENGINES) - 1}]."
puts $channel ""
puts $channel "The march makes $accesses accesses at each of $sweep addresses in the elements"
puts $channel "[join $elements {, }]."
puts $channel [format "It takes %d clk cycles, or %.3f us at %s ps. The program macro takes part at" \
  $march_cycles [expr {$march_cycles * $clock_period / 1e6}] $clock_period]
puts $channel "the addresses whose bits $program_bits are zero, its $constant(PROG_WORDS) words. The start and done"
puts $channel "handshakes add some clk and tck cycles to the march, so poll DONE rather than"
puts $channel "count on a fixed wait."
puts $channel ""
puts $channel "Test clock cycles at $tck_period ps, from Run-Test/Idle back to it:"
puts $channel [format "  %-38s %d" "instruction scan" $ir_scan]
puts $channel [format "  %-38s %d" "MBIST_STATUS scan" $status_scan]
puts $channel [format "  %-38s %d" "IDCODE scan" $idcode_scan]
puts $channel [format "  %-38s %d" "wait in Run-Test/Idle for the march" $march_tck]
puts $channel [format "  %-38s %d" "least whole run from Test-Logic-Reset" $sequence_tck]
puts $channel "The whole run leaves Test-Logic-Reset, loads MBIST_RUN, waits for the march,"
puts $channel "loads MBIST_STATUS and reads it once."
close $channel
puts "bist: wrote $text_output"
