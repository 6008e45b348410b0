# Top level timing ECO

set out $::env(OUT)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $out/$from.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source flow/common/summary.tcl
source flow/top/test_mode.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2

# Time the routed layout on its extracted wires
read_spef -corner ss $::env(ECO_SPEF_SS)
read_spef -corner ff $::env(ECO_SPEF_FF)
read_spef -corner shift_ss $::env(ECO_SPEF_SS)
read_spef -corner shift_ff $::env(ECO_SPEF_FF)
set block [ord::get_db_block]
set start [clock seconds]
set cells_before [design_cells]
set wns_before [sta::worst_slack -max -corner ss]
puts [format "eco: before, setup %.1f ps (TNS %.1f ps) at ss, hold %.1f ps at ss and %.1f ps at ff" \
  $wns_before [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]

# Mean arrival of the core clock at its registers
set clock_means {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  dict set clock_means $corner [::clock_arrival::mean $pins]
}

# Hold the port paths to the flat check's reference register.
# Port budgets count from the register nearest the mean clock arrival.
# Over both levels that register is another one than the top's own, and
# with the derates its late and early arrivals differ from the top's by
# more than the means do (layout I: 586.3 against 571.9 ps late at the
# slow corner, means 548.2 ps on both). The flat reference stage reads it
# from the routed top and the final engine. For this session every setup
# budget of the core clock's ports grows by the difference, so that setup
# and hold repair both keep it, and the budgets are put back before the
# stage's own figures are written.
set channel [open $::env(FLAT_REFERENCE)]
lassign [read $channel] flat_pin flat_early flat_late
close $channel
set top_pin [lindex [at_mean_arrival clk] end]
with_output_to_variable text {report_arrival -scene ss -digits 6 [get_pins $top_pin]}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> top_early top_late]} {
  error "eco: no clock arrival at the reference $top_pin"
}
set input_margin [expr {max(0.0, $flat_late - $top_late) + 1.0}]
set output_margin [expr {max(0.0, $top_early - $flat_early) + 1.0}]
puts [format "eco: reference %s at %.1f to %.1f ps, flat reference at %.1f to %.1f ps; input margin %.1f ps, output margin %.1f ps" \
  $top_pin $top_early $top_late $flat_early $flat_late $input_margin $output_margin]
write_sdc $out/${to}_budgets.sdc
set channel [open $out/${to}_budgets.sdc]
set budgets {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*-clock \[get_clocks \{clk\}\].*-max.*)$} $line -> command value rest]} {
    lappend budgets [list $command $value $rest]
  }
}
close $channel
if {![llength $budgets]} {
  error "eco: no setup budget of the core clock's ports in $out/${to}_budgets.sdc"
}
proc set_budgets {input_add output_add} {
  foreach budget $::budgets {
    lassign $budget command value rest
    # With -add_delay the larger of the old and new budgets would stay
    set rest [string map {"-add_delay " ""} $rest]
    set add [expr {$command eq "set_input_delay" ? $input_add : $output_add}]
    eval [list $command [expr {$value + $add}]] $rest
  }
}
set_budgets $input_margin $output_margin
puts "eco: [llength $budgets] setup budgets of the core clock's ports raised"

# Free the rows and open an incremental route
remove_fillers
global_route -start_incremental

# Setup margin and hold floor of every change.
# m_axis_tready has 390 ps outside the block and fans out to the whole
# output stage, and the same cone holds the shortest paths from that
# port, so hold at the fast corner sits only 9 to 20 ps above its limit.
# A change is kept only where the hold slack through its cells stays at
# or above the floor, at both corners. Endpoints within the setup margin
# are repaired too, to leave room for the wires of the new route.
set setup_margin 1.0
set hold_floor 5.0
set changed {}
set touched_nets {}
set skipped {}
set banned {}
set name_count 0

# Limits of a later clock.
# A buffer behind a leaf costs a delayed register about 10 ps of hold at
# the fast corner. Registers stay within 25 ps of the mean clock arrival,
# inside the 30 ps by which port registers may lie from it.
set skew_hold_cost 10.0
set skew_limit 25.0

# Library cells of the same function and flavour in other drive strengths.
# The flavour is kept, so that the SLVT share stays what synthesis chose.
proc other_sizes {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(L|SL)$} $name -> base drive flavour]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set cell_name [get_name $cell]
    if {$cell_name eq $name || ![regexp "^${base}x\[0-9p\]+f?_ASAP7" $cell_name]} continue
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $cell_name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes $cell_name
    }
  }
  lsort -unique $sizes
}

# A name that no cell or net of an earlier round holds
proc free_name {base} {
  set block [ord::get_db_block]
  while 1 {
    incr ::name_count
    set name ${base}_$::name_count
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
      return $name
    }
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$inst isFixed] && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL)} [$master getName]]}
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc hold_through {insts} {
  set worst 1e9
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Keep every register's clock near the mean arrival, from which the port
# budgets count, at both corners
proc near_mean {insts} {
  foreach inst $insts {
    if {[$inst findITerm CLK] eq "NULL" || [string match BUF* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    foreach corner {ss ff} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return 0
      }
      if {abs(($early + $late) / 2 - [dict get $::clock_means $corner]) > $::skew_limit} {
        return 0
      }
    }
  }
  return 1
}

# Judge a trial change against the state before it
proc trial_slack {endpoint insts base} {
  lassign $base tns hold_ss hold_ff hold_test
  set slack [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $endpoint] 0] slack]
  set kept [expr {[hold_through $insts] >= $::hold_floor && [near_mean $insts]
    && [sta::worst_slack -min -corner ss] >= min($hold_ss, $::hold_floor)
    && [sta::worst_slack -min -corner ff] >= min($hold_ff, $::hold_floor)
    && [test_hold] >= min($hold_test, $::hold_floor)
    && [sta::total_negative_slack -max -corner ss] >= $tns - 0.05}]
  expr {$kept ? $slack : -1e9}
}

# Worst hold slack of the test mode's scenes
proc test_hold {} {
  tcl::mathfunc::min {*}[lmap scene [test_scenes] {sta::worst_slack -min -scene $scene}]
}

# Move the far half of a driver's loads to a copy of it
proc split_loads {inst} {
  set out [output_iterm $inst]
  set net [$out getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 16 || [llength [$net getBTerms]]} {
    return ""
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  set low [lrange $ordered 0 [expr {$half - 1}]]
  set high [lrange $ordered $half end]
  set own [lindex [$inst getLocation] [expr {$axis - 1}]]
  set far [expr {abs([lindex $low end 1] - $own) > abs([lindex $high 0 1] - $own) ? $low : $high}]

  set block [ord::get_db_block]
  set name [free_name eco_split]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$out getMTerm] getName]] connect $copy_net
  set x 0
  set y 0
  foreach pair $far {
    set iterm [lindex $pair 0]
    $iterm disconnect
    $iterm connect $copy_net
    incr x [lindex [$iterm getAvgXY] 1]
    incr y [lindex [$iterm getAvgXY] 2]
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  list $copy $copy_net $net [lmap pair $far {lindex $pair 0}]
}

proc undo_split {record} {
  lassign $record copy copy_net net moved
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_net
}

# Give the registers that miss setup on a leaf net a later clock, from a
# buffer beside the leaf's own driver (parallel) or behind it (series).
# The leaf's other registers keep their clock. A register is taken only
# where its data input has the hold slack to spare, and its scan input,
# whose neighbour in the chain is clocked as before, gets a buffer where
# it would miss the hold floor.
proc delay_clock {endpoint cell how} {
  set block [ord::get_db_block]
  set register [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set leaf [$clock_pin getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set pins {}
  set registers {}
  foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set data [get_pins -quiet [[$iterm getInst] getName]/D]
    set spare [expr {$how eq "series" ? $::hold_floor + $::skew_hold_cost : $::hold_floor}]
    if {[llength $data] && [get_property $data slack_max] < 0 && [get_property $data slack_min] >= $spare} {
      lappend pins $iterm
      lappend registers [$iterm getInst]
    }
  }
  if {![llength $pins]} {
    return ""
  }
  set name [free_name eco_skew]
  set x 0
  set y 0
  foreach iterm $pins {
    incr x [lindex [$iterm getAvgXY] 1]
    incr y [lindex [$iterm getAvgXY] 2]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
  if {$how eq "series"} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/CLK}] \
      -location $location -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $buffer]]
  } else {
    set parent [[$driver getInst] findITerm A]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$parent getNet]
    [$inst findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
  }

  # Pad the scan inputs of the delayed registers
  set scan_buffers {}
  foreach register $registers {
    set scan_pin [$register findITerm SI]
    if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} continue
    set scan_net [$scan_pin getNet]
    for {set count 0} {$count < 2} {incr count} {
      set slack [get_property [get_pins [$register getName]/SI] slack_min]
      if {$slack eq "" || $slack >= $::hold_floor} break
      set pad_name [free_name eco_scan_hold]
      set pad [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$register getName]/SI] \
        -buffer_name $pad_name -net_name ${pad_name}_net]
      lappend scan_buffers [list [$block findInst [get_full_name $pad]] $scan_pin $scan_net]
    }
  }
  list $inst $leaf [concat $registers [list $inst] [lmap record $scan_buffers {lindex $record 0}]] $pins $scan_buffers
}

proc undo_delay {record} {
  lassign $record inst leaf registers pins scan_buffers
  foreach pad [lreverse $scan_buffers] {
    lassign $pad buffer scan_pin scan_net
    set net [[output_iterm $buffer] getNet]
    $scan_pin disconnect
    $scan_pin connect $scan_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set net [[output_iterm $inst] getNet]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $leaf
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Try every change on the worst path and keep the best one.
# A change is a new drive strength for a cell on the path or for a side
# load with 20 ps to spare, a buffer taken one level up its tree, or a
# copy of a driver of 16 loads or more that takes the far half of them.
proc repair_worst_path {} {
  set path ""
  foreach candidate [find_timing_paths -path_delay max -corner ss -slack_max $::setup_margin \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $::skipped [get_full_name [get_property $candidate endpoint]]]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    return done
  }
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set base [list [sta::total_negative_slack -max -corner ss] \
    [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [test_hold]]
  set block [ord::get_db_block]

  # Collect the path's drivers and their side loads
  set stages {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port] || [get_property $pin is_clock]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[is_logic $inst]} {
      lappend stages $inst
    }
  }
  set sides {}
  foreach inst $stages {
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || $load in $stages || ![is_logic $load]} continue
      set load_out [output_iterm $load]
      if {$load_out eq ""} continue
      if {[get_property [get_pins [$load getName]/[[$load_out getMTerm] getName]] slack_max] >= 20} {
        lappend sides $load
      }
    }
  }

  set best {}
  set best_slack [expr {$slack + 0.2}]

  # Sizes
  foreach inst [concat $stages $sides] {
    set master [[$inst getMaster] getName]
    foreach cell [other_sizes $inst] {
      if {[dict exists $::banned "[$inst getName] $cell"]} continue
      replace_cell [$inst getName] $cell
      set trial [trial_slack $endpoint [list $inst] $base]
      if {$trial > $best_slack} {
        set best [list size $inst $cell]
        set best_slack $trial
      }
      replace_cell [$inst getName] $master
    }
  }

  # Buffers one level up
  foreach inst $stages {
    if {![is_buffer $inst]} continue
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set upper_net [$input getNet]
    set upper [$upper_net getFirstOutput]
    if {$upper eq "NULL" || ![is_logic [$upper getInst]] || ![is_buffer [$upper getInst]]} continue
    set upper_input [lindex [lmap iterm [[$upper getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $input disconnect
    $input connect [$upper_input getNet]
    set trial [trial_slack $endpoint [list $inst [$upper getInst]] $base]
    if {$trial > $best_slack} {
      set best [list bypass $inst [$upper getInst]]
      set best_slack $trial
    }
    $input disconnect
    $input connect $upper_net
  }

  # Copies of wide drivers
  foreach inst $stages {
    if {[dict exists $::banned "[$inst getName] split"]} continue
    set record [split_loads $inst]
    if {$record eq ""} continue
    set trial [trial_slack $endpoint [list $inst [lindex $record 0]] $base]
    if {$trial > $best_slack} {
      set best [list split $inst]
      set best_slack $trial
    }
    undo_split $record
  }

  # A later clock for the failing registers of the endpoint's leaf.
  # An output port has no register to clock later.
  set register NULL
  if {![get_property $endpoint is_port]} {
    set register [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
  }
  foreach how [expr {$register eq "NULL" ? {} : {parallel series}}] {
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      if {[dict exists $::banned "[$register getName] $cell $how"]} continue
      set record [delay_clock $endpoint $cell $how]
      if {$record eq ""} break
      set trial [trial_slack $endpoint [lindex $record 2] $base]
      if {$trial > $best_slack} {
        set best [list skew $register $cell $how]
        set best_slack $trial
      }
      undo_delay $record
    }
  }

  if {![llength $best]} {
    dict set ::skipped [get_full_name $endpoint] 1
    return [list stuck [get_full_name $endpoint] [format %.1f $slack]]
  }
  set name [[lindex $best 1] getName]
  if {![apply_change $best $endpoint $slack $base]} {
    return [list refused $name [lindex $best 2]]
  }
  list [lindex $best 0] $name [get_full_name $endpoint] [format %.1f $slack] [format %.1f $best_slack]
}

# Legalize the changed cells alone.
# Every other cell is locked, so that only new and resized cells move and
# the rest of the routing stays.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Make a change, legalize it and time it again.
# Legalization can push a larger or new cell aside, and the longer wires
# that follow are then estimated. A change that no longer gains is taken
# back and not tried again.
proc apply_change {change endpoint slack base} {
  set inst [lindex $change 1]
  set kind [lindex $change 0]
  set name [$inst getName]
  switch $kind {
    size {
      set master [[$inst getMaster] getName]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set before [dict exists $::changed $name]
      replace_cell $name [lindex $change 2]
      dict set ::changed $name 1
      legalize
      if {![still_gains $endpoint $slack $base [list $inst]]} {
        replace_cell $name $master
        $inst setOrient $orient
        $inst setLocation {*}$location
        if {!$before} {
          dict unset ::changed $name
        }
        dict set ::banned "$name [lindex $change 2]" 1
        legalize
        return 0
      }
    }
    bypass {
      set upper [lindex $change 2]
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set upper_input [lindex [lmap iterm [$upper getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      dict set ::touched_nets [[$input getNet] getName] 1
      $input disconnect
      $input connect [$upper_input getNet]
      dict set ::touched_nets [[$input getNet] getName] 1
      dict set ::changed $name 1
      set upper_net [[output_iterm $upper] getNet]
      if {[llength [$upper_net getITerms]] == 1 && [llength [$upper_net getBTerms]] == 0} {
        dict unset ::touched_nets [$upper_net getName]
        dict unset ::changed [$upper getName]
        odb::dbInst_destroy $upper
        odb::dbNet_destroy $upper_net
      }
    }
    skew {
      set record [delay_clock $endpoint [lindex $change 2] [lindex $change 3]]
      set added [concat [list [lindex $record 0]] [lmap pad [lindex $record 4] {lindex $pad 0}]]
      foreach cell $added {
        dict set ::changed [$cell getName] 1
      }
      legalize
      if {![still_gains $endpoint $slack $base [lindex $record 2]]} {
        foreach cell $added {
          dict unset ::changed [$cell getName]
        }
        undo_delay $record
        dict set ::banned "$name [lrange $change 2 3]" 1
        return 0
      }
      dict set ::touched_nets [[lindex $record 1] getName] 1
      foreach iterm [[lindex $record 0] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set ::touched_nets [[$iterm getNet] getName] 1
        }
      }
      foreach pad [lindex $record 4] {
        dict set ::touched_nets [[lindex $pad 2] getName] 1
        dict set ::touched_nets [[[output_iterm [lindex $pad 0]] getNet] getName] 1
      }
    }
    split {
      set record [split_loads $inst]
      dict set ::changed [[lindex $record 0] getName] 1
      legalize
      if {![still_gains $endpoint $slack $base [list $inst [lindex $record 0]]]} {
        dict unset ::changed [[lindex $record 0] getName]
        undo_split $record
        dict set ::banned "$name split" 1
        return 0
      }
      dict set ::touched_nets [[lindex $record 1] getName] 1
      dict set ::touched_nets [[lindex $record 2] getName] 1
    }
  }
  return 1
}

proc still_gains {endpoint slack base insts} {
  expr {[trial_slack $endpoint $insts $base] > $slack + 0.2}
}

# Repair the failing paths one change at a time.
# An endpoint that no change improves is passed over, and tried again in
# the next pass, after the changes made for the others.
set step 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set skipped {}
  set made 0
  while {$step < 300} {
    incr step
    set result [repair_worst_path]
    puts "eco: pass $pass, step $step, $result"
    if {$result eq "done"} break
    if {[lindex $result 0] ni {stuck refused}} {
      incr made
    }
  }
  if {$made == 0} break
}

# Put a buffer back at every data port that a repair left without one.
# The setup repairs after placement may take out a port's buffer, so that
# the port meets logic directly. Clock ports keep the tree's buffers.
set port_cells 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk tck scan_clk}} continue
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    set bare [expr {$driver ne "NULL" && ![is_buffer [$driver getInst]]}]
  }
  if {!$bare} continue
  set buffer [insert_buffer -net [$bterm getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer]
  dict set changed [get_full_name $buffer] 1
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  incr port_cells
}
legalize
puts "eco: $port_cells port buffers put back"

# Size up the drivers of engine inputs with a high slew.
# The input nets of the south-row engines cross a middle-row engine on M7
# and take no buffer, since placement holds them. Sign-off's extraction
# read their slew up to 1.54 times the flow's (334.7 against 218.0 ps at
# the worst pin, limit 319.8 ps), so each driver whose pin passes 185 ps
# here takes the next larger drive of its kind until it is below, or
# until it has none.
set slew_bar 185.0
set slew_cells 0
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "jpe_engine"} continue
  set engine [$block findInst [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[pin_slew $pin] <= $slew_bar} continue
    set net [[$engine findITerm [get_name $pin]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set current [[$inst getMaster] getName]
    set larger {}
    foreach name [other_sizes $inst] {
      set area [get_property [lindex [get_lib_cells */$name] 0] area]
      if {$area > [get_property [lindex [get_lib_cells */$current] 0] area]} {
        lappend larger [list $area $name]
      }
    }
    foreach choice [lsort -real -index 0 $larger] {
      if {[pin_slew $pin] <= $slew_bar} break
      replace_cell [$inst getName] [lindex $choice 1]
    }
    if {[[$inst getMaster] getName] ne $current} {
      dict set changed [$inst getName] 1
      incr slew_cells
    }
    puts [format "eco: %s slew %.1f ps, driver %s %s to %s" [get_full_name $pin] [pin_slew $pin] \
      [$inst getName] $current [[$inst getMaster] getName]]
  }
}
legalize
puts "eco: $slew_cells drivers of engine inputs sized up for slew"

# Repair hold on the routed wires, in both modes.
# The detailed route moves hold by some picoseconds from the global
# routes that the last hold repair saw. The repair keeps setup, and each
# cell that it adds or resizes is legalized with the others locked and
# routed again below.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set hold_before [list [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [test_hold]]
repair_timing -hold -hold_margin 3
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
    incr hold_cells
  }
}
legalize
puts [format "eco: hold repair changed %d cells; hold before %.1f, %.1f and %.1f ps, after %.1f, %.1f and %.1f ps (ss, ff, test)" \
  $hold_cells {*}$hold_before [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff] [test_hold]]

# Remove the wires of every net on a changed cell
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] cells changed, [dict size $touched_nets] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/${to}_congestion.rpt
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $out/${to}_drc.rpt \
  -verbose 1

# Count the violations that the router left
set violations 0
set channel [open $out/${to}_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $out/${to}_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows again, as the final stage does
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist before extraction
write_db $out/$to.odb
write_def $out/$to.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $out/$to.v
puts "eco: wrote $out/$to.odb, $out/$to.def and $out/$to.v"

# Measure the scan chains' wire against all signal wire, as the final
# stage does
proc scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  expr {$pin eq "SI" || [string match scan_in* $pin] || [string match DLL* [[[$iterm getInst] getMaster] getName]]}
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set scan_wire 0
set all_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set length [[$net getWire] getLength]
  incr all_wire $length
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set scan_loads [lmap iterm $loads {expr {[scan_load $iterm] ? $iterm : [continue]}}]
  if {[llength $scan_loads] == 0} continue
  if {[llength $scan_loads] == [llength $loads] && [llength [$net getBTerms]] + [llength $loads] <= 2} {
    incr scan_wire $length
    continue
  }
  set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $driver] != 1} continue
  lassign [pin_centre [lindex $driver 0]] x0 y0
  foreach iterm $scan_loads {
    lassign [pin_centre $iterm] x1 y1
    incr scan_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
set scan_share [expr {100.0 * $scan_wire / $all_wire}]

# Put the port budgets back
set_budgets 0.0 0.0

# Extract the routed wires and time both corners.
# The kit has one set of extraction rules, so the two corners' files are
# the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${to}_ss.spef
file copy -force $out/${to}_ss.spef $out/${to}_ff.spef
read_spef -corner ss $out/${to}_ss.spef
read_spef -corner ff $out/${to}_ff.spef
read_spef -corner shift_ss $out/${to}_ss.spef
read_spef -corner shift_ff $out/${to}_ff.spef
set cells_added [expr {[design_cells] - $cells_before}]
stage_summary $out $to [list scan_wire_pct [format %.2f $scan_share]]
test_summary $out $to
puts [format "eco: after, setup %.1f ps (TNS %.1f ps) at ss, hold %.1f ps at ss and %.1f ps at ff" \
  [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
puts "eco: $cells_added cells added, [dict size $changed] changed, $violations router violations, [expr {[clock seconds] - $start}] s"
