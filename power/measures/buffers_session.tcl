# Buffer removal session

source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl
source flow/settings/back_end.tcl
source flow/settings/$::env(LEVEL)_back_end.tcl
set top_level [expr {$::env(LEVEL) eq "qpa_array"}]
set ::clock_tree_built 1
set modes {func shift}
set corners {slow fast}
set session_start [clock milliseconds]

proc progress {text} {
  global session_start
  puts [format "buffers %7.1f s: %s" [expr {([clock milliseconds] - $session_start) / 1000.0}] $text]
  flush stdout
}

proc require_file {path} {
  if {![file readable $path]} {
    error "buffers: missing input $path"
  }
  return $path
}

# Library files of one corner
# The SRAMs have one view, which serves every corner, and the tile's views lie
# beside the slow one that TILE_LIB names.
proc corner_files {corner} {
  global corner_libs top_level sram_libs
  set files [dict get $corner_libs $corner]
  if {$top_level} {
    lappend files {*}$sram_libs [file dirname $::env(TILE_LIB)]/qpa_tile_$corner.lib
  }
  foreach file $files {
    require_file $file
  }
  return $files
}

# Load a routed copy with one scene per mode and corner
# The constraints are read again once the parasitics are in, because the port
# budgets follow the clock's mean arrival, as in the flow's final stage.
proc load_level {db spef} {
  global modes corners platform_dir top_level m8_resistance m9_resistance
  set read_files {}
  foreach corner $corners {
    foreach file [corner_files $corner] {
      if {$file ni $read_files} {
        read_liberty $file
        lappend read_files $file
      }
    }
  }
  read_db [require_file $db]
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode [require_file $::env(SDC_FILE)]
  }
  source $platform_dir/setRC.tcl
  if {$top_level} {
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
  }
  read_spef -name routed [require_file $spef]
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_files $corner] -spef routed
    }
  }
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  progress "loaded $db with $spef, [llength [[ord::get_db_block] getInsts]] instances"
}

# Signal wire values of the platform, in kilo-ohm and fF per micron
proc signal_wire_rc {} {
  global platform_dir
  set stream [open $platform_dir/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> resistance capacitance]} {
    error "buffers: no 'set_wire_rc -signal' line in $platform_dir/setRC.tcl"
  }
  return [list $resistance $capacitance]
}
lassign [signal_wire_rc] wire_resistance wire_capacitance

# Names in SPEF
proc spef_name {name} {
  set name [string map {\\[ [ \\] ] \\. .} $name]
  return [string map {. \\. [ \\[ ] \\] $ \\$ / \\/} $name]
}

proc spef_header {stream} {
  puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$::env(LEVEL)\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"buffers\"\n*VERSION \"1\""
  puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $stream "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
}

# Index the nets of a plain-name SPEF by their unescaped names
proc index_spef {path} {
  global spef_text spef_offsets
  set stream [open [require_file $path]]
  set spef_text [read $stream]
  close $stream
  set spef_offsets [dict create]
  foreach {whole name} [regexp -all -inline -indices -line {^\*D_NET (\S+) } $spef_text] {
    set plain [string map {\\ ""} [string range $spef_text {*}$name]]
    dict set spef_offsets $plain [lindex $whole 0]
  }
  if {[dict size $spef_offsets] == 0} {
    error "buffers: no *D_NET in $path"
  }
  progress "indexed [dict size $spef_offsets] routed nets of $path"
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Routed section of a net
proc routed_section {name} {
  global spef_text spef_offsets
  set key [plain_name $name]
  if {![dict exists $spef_offsets $key]} {
    error "buffers: net $name has no routed parasitics"
  }
  set start [dict get $spef_offsets $key]
  set end [string first "*END" $spef_text $start]
  if {$end < 0} {
    error "buffers: the section of net $name has no *END"
  }
  return "[string range $spef_text $start [expr {$end + 3}]]\n"
}

# Parasitics of the nets that a removal changes
# A merged net takes the routed sections of the nets that it joins, with the
# removed cell's pins turned into inner nodes and a short wire across the
# cell. The router keeps those wires and closes the gaps, so the estimate
# follows the route that it will get. Each estimate is a pair of late and
# early text, which differ only in the detour factor on the new wire.
set net_sections [dict create]
set estimate_detour [dict create max 1.0 min 1.0]
if {[info exists ::env(BUFFERS_DETOUR)] && $::env(BUFFERS_DETOUR) ne ""} {
  dict set estimate_detour max $::env(BUFFERS_DETOUR)
}
if {[info exists ::env(BUFFERS_DETOUR_MIN)] && $::env(BUFFERS_DETOUR_MIN) ne ""} {
  dict set estimate_detour min $::env(BUFFERS_DETOUR_MIN)
}
# The router closes the gap of a large merged net where its new guides lead,
# not always at the removed cell, and the path to some loads then doubled in
# resistance. The late side of a merged net with more pins than this gets its
# resistances scaled.
set large_net_pins 16
set large_net_resistance 1.0
if {[info exists ::env(BUFFERS_LARGE_NET_PINS)] && $::env(BUFFERS_LARGE_NET_PINS) ne ""} {
  set large_net_pins $::env(BUFFERS_LARGE_NET_PINS)
}
if {[info exists ::env(BUFFERS_LARGE_NET_RESISTANCE)] && $::env(BUFFERS_LARGE_NET_RESISTANCE) ne ""} {
  set large_net_resistance $::env(BUFFERS_LARGE_NET_RESISTANCE)
}

proc pin_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc pin_id {iterm} {
  return "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
}

# Section pair of a net as it stands in the trials
proc net_section {name} {
  global net_sections
  set key [plain_name $name]
  if {[dict exists $net_sections $key]} {
    return [dict get $net_sections $key]
  }
  set text [routed_section $name]
  return [list $text $text]
}

# Split a section into its name, pin lines, ground caps and resistors
# Names stay as written, escapes and all.
proc section_parts {text} {
  set part ""
  set name ""
  set pins [dict create]
  set caps {}
  set resistors {}
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    switch -- [lindex $words 0] {
      *D_NET {
        set name [lindex $words 1]
        continue
      }
      *CONN - *CAP - *RES {
        set part [lindex $words 0]
        continue
      }
      *END {
        break
      }
    }
    if {$part eq "*CONN" && [lindex $words 0] in {*I *P}} {
      dict set pins [lindex $words 1] $line
    } elseif {$part eq "*CAP" && [llength $words] == 3} {
      lappend caps [lrange $words 1 2]
    } elseif {$part eq "*RES" && [llength $words] == 4} {
      lappend resistors [lrange $words 1 3]
    } else {
      error "buffers: unreadable line '$line' in the section of $name"
    }
  }
  if {$name eq ""} {
    error "buffers: a section has no *D_NET line"
  }
  return [list $name $pins $caps $resistors]
}

proc section_text {name pins caps resistors} {
  set total 0.0
  foreach cap $caps {
    set total [expr {$total + [lindex $cap 1]}]
  }
  set text "*D_NET $name [format %.6g $total]\n*CONN\n"
  foreach line [dict values $pins] {
    append text "$line\n"
  }
  append text "*CAP\n"
  set index 0
  foreach cap $caps {
    append text "[incr index] [join $cap { }]\n"
  }
  append text "*RES\n"
  set index 0
  foreach resistor $resistors {
    append text "[incr index] [join $resistor { }]\n"
  }
  append text "*END\n"
  return $text
}

# Merge sections into one net
# Each piece is a section text and the pins that become inner nodes there,
# as a dict from pin to a label. Every inner node is numbered afresh in the
# merged net, and a label names the same node in every piece. Links join two
# labels or pins with a new wire of a given length in microns. Returns the
# merged section text for one side.
proc inner_node {map_name count_name name node} {
  upvar $map_name map $count_name count
  if {![dict exists $map $node]} {
    dict set map $node "$name:[incr count]"
  }
  return [dict get $map $node]
}

proc merge_sections {name pieces links side} {
  global wire_resistance wire_capacitance estimate_detour
  set detour [dict get $estimate_detour $side]
  set pins [dict create]
  set caps {}
  set resistors {}
  set labels [dict create]
  set count 0
  foreach piece $pieces {
    lassign $piece text turned
    lassign [section_parts $text] piece_name piece_pins piece_caps piece_resistors
    set renamed [dict create]
    dict for {pin line} $piece_pins {
      if {[dict exists $turned $pin]} {
        dict set renamed $pin [inner_node labels count $name [dict get $turned $pin]]
      } else {
        dict set pins $pin $line
        dict set renamed $pin $pin
      }
    }
    foreach pin [dict keys $turned] {
      if {![dict exists $piece_pins $pin]} {
        error "buffers: pin $pin is not in the section of $piece_name"
      }
    }
    foreach cap $piece_caps {
      lappend caps [list [inner_node renamed count $name [lindex $cap 0]] [lindex $cap 1]]
    }
    foreach resistor $piece_resistors {
      lassign $resistor first second value
      lappend resistors [list [inner_node renamed count $name $first] [inner_node renamed count $name $second] $value]
    }
  }
  foreach link $links {
    lassign $link first second length
    set ends {}
    foreach end [list $first $second] {
      if {[dict exists $labels $end]} {
        lappend ends [dict get $labels $end]
      } elseif {[dict exists $pins $end]} {
        lappend ends $end
      } else {
        error "buffers: link end $end is neither a label nor a pin of $name"
      }
    }
    set length [expr {$length * $detour}]
    set cap [format %.6g [expr {$length * $wire_capacitance * 1e-3 / 2}]]
    lappend caps [list [lindex $ends 0] $cap] [list [lindex $ends 1] $cap]
    lappend resistors [list {*}$ends [format %.6g [expr {max($length * $wire_resistance * 1e3, 1e-3)}]]]
  }

  # Scale the late resistances of a large net
  if {$side eq "max" && [llength $pieces] > 1 && [dict size $pins] > $::large_net_pins} {
    set scaled {}
    foreach resistor $resistors {
      lassign $resistor first second value
      lappend scaled [list $first $second [format %.6g [expr {$value * $::large_net_resistance}]]]
    }
    set resistors $scaled
  }
  return [section_text $name $pins $caps $resistors]
}

proc pin_distance {first second} {
  lassign [pin_place $first] x0 y0
  lassign [pin_place $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# New sections of the nets that a unit changes, as a dict of section pairs
# Call it before the unit is cut, while the pins still sit on their nets.
# Both sides start from the early sections, which hold no scaled resistance.
proc merged_sections {shape} {
  set cells [dict get $shape cells]
  set back [lindex $cells 0]
  set back_in [lindex [cell_pins $back input] 0]
  set back_out [lindex [cell_pins $back output] 0]
  set target [dict get $shape target]
  set source [dict get $shape source]
  set name [spef_name [$target getName]]
  set result [dict create]
  foreach side {max min} index {0 1} {
    set source_piece [list [lindex [net_section [$source getName]] 1] \
      [dict create [pin_id $back_out] back_out]]
    if {[llength $cells] == 2} {
      set front [lindex $cells 1]
      set front_in [lindex [cell_pins $front input] 0]
      set front_out [lindex [cell_pins $front output] 0]
      set middle [$back_in getNet]
      set pieces [list \
        [list [lindex [net_section [$target getName]] 1] [dict create [pin_id $front_in] front_in]] \
        [list [lindex [net_section [$middle getName]] 1] \
          [dict create [pin_id $front_out] front_out [pin_id $back_in] back_in]] \
        $source_piece]
      set links [list [list front_in front_out [pin_distance $front_in $front_out]] \
        [list back_in back_out [pin_distance $back_in $back_out]]]
    } elseif {[llength [dict get $shape changed]] == 2} {
      set front_in [lindex [cell_pins [[net_driver [$back_in getNet]] getInst] input] 0]
      set pieces [list [list [lindex [net_section [$target getName]] 1] {}] $source_piece]
      set links [list [list [pin_id $front_in] back_out [pin_distance $front_in $back_out]]]
      set stub [$back_in getNet]
      set stub_name [spef_name [$stub getName]]
      dict set result [plain_name [$stub getName]] $index \
        [merge_sections $stub_name [list [list [lindex [net_section [$stub getName]] 1] \
          [dict create [pin_id $back_in] back_in]]] {} $side]
    } else {
      set pieces [list [list [lindex [net_section [$target getName]] 1] [dict create [pin_id $back_in] back_in]] \
        $source_piece]
      set links [list [list back_in back_out [pin_distance $back_in $back_out]]]
    }
    dict set result [plain_name [$target getName]] $index [merge_sections $name $pieces $links $side]
  }

  # Turn the index dicts into pairs
  set pairs [dict create]
  dict for {key sides} $result {
    dict set pairs $key [list [dict get $sides 0] [dict get $sides 1]]
  }
  return $pairs
}

# Read parasitics for some nets, leaving the others as they are
# Each section is a pair of late and early text.
proc read_sections {sections path} {
  foreach side {max min} index {0 1} {
    set stream [open [file rootname $path]_$side.spef w]
    spef_header $stream
    foreach section $sections {
      puts $stream [lindex $section $index]
    }
    close $stream
    read_spef -$side [file rootname $path]_$side.spef
  }
}

# Endpoints under a slack, in ps, of one scene and side
proc low_ends {scene side threshold} {
  set text [sta::with_output_to_variable report {
    report_checks -path_delay $side -scenes $scene -slack_max $threshold \
      -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 -no_line_splits
  }]
  set ends [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\([^)]*\)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

proc worst_slack {scene side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
}

# Checks by name, each a scene and a side
# Setup is judged at the slow corner and hold at both corners.
set timing_checks [dict create]
foreach mode $modes {
  dict set timing_checks setup_${mode}_slow [list ${mode}_slow max]
  dict set timing_checks hold_${mode}_fast [list ${mode}_fast min]
  dict set timing_checks hold_${mode}_slow [list ${mode}_slow min]
}

proc check_worst_slacks {} {
  global timing_checks
  set worsts [dict create]
  dict for {check item} $timing_checks {
    dict set worsts $check [worst_slack {*}$item]
  }
  return $worsts
}

# Floors of the checks
# Each check is held at the lower of its margin after routing and the
# baseline's worst slack, plus the guard of the trials.
set check_floors [dict create]
proc set_floors {worsts {setup_guard 0.0} {hold_guard 0.0}} {
  global timing_checks check_floors routed_setup_margin hold_margin
  dict for {check item} $timing_checks {
    if {[lindex $item 1] eq "max"} {
      set floor [expr {min([dict get $worsts $check], $routed_setup_margin) + $setup_guard}]
    } else {
      set floor [expr {min([dict get $worsts $check], $hold_margin) + $hold_guard}]
    }
    dict set check_floors $check $floor
    progress [format "floor of %s: %.2f ps" $check $floor]
  }
}

proc check_floor {check} {
  global check_floors
  if {![dict exists $check_floors $check]} {
    error "buffers: no floor is set for $check"
  }
  return [dict get $check_floors $check]
}

# Pins that break a slew, load or fanout limit in any scene
proc limit_violators {} {
  set text [sta::with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  }]
  set pins {}
  set kind ""
  foreach line [split $report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins "$kind $pin"
    }
  }
  return [lsort -unique $pins]
}

proc limit_violation_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Timing figures of the design as it stands
# Each check keeps its worst slack and its endpoints under the floor.
proc timing_figures {} {
  global timing_checks
  set figures [dict create]
  dict for {check item} $timing_checks {
    lassign $item scene side
    set floor [check_floor $check]
    set worst [worst_slack $scene $side]
    set low [low_ends $scene $side $floor]
    if {$worst < $floor && [dict size $low] == 0} {
      error "buffers: $check has worst slack $worst ps but no endpoint was read under $floor ps"
    }
    dict set figures $check worst $worst
    dict set figures $check low $low
  }
  dict set figures limits [limit_violators]
  if {[limit_violation_count] > 0 && [llength [dict get $figures limits]] == 0} {
    error "buffers: the limit counts show violations that the report did not list"
  }
  return $figures
}

proc check_worsts {} {
  global timing_checks
  set values {}
  dict for {check item} $timing_checks {
    lappend values [worst_slack {*}$item]
  }
  return $values
}

# Judge the design against the baseline
# Setup keeps the worst slack at or above the floor, and no endpoint falls
# under the floor that was above it. Hold lets no endpoint fall under the
# floor that was above it, and none already under it gets worse by more than
# the tolerance, which covers rounding. Returns the reasons for a refusal.
proc judge {baseline {quick 0}} {
  global timing_checks
  set tolerance 0.01
  set reasons {}
  dict for {check item} $timing_checks {
    lassign $item scene side
    set floor [check_floor $check]
    set worst [worst_slack $scene $side]
    set base_low [dict get $baseline $check low]
    if {$side eq "max" && $worst < $floor - $tolerance} {
      lappend reasons [format "%s worst %.2f ps" $check $worst]
    } elseif {$worst < $floor} {
      dict for {pin slack} [low_ends $scene $side $floor] {
        if {![dict exists $base_low $pin] && $slack < $floor - $tolerance} {
          lappend reasons [format "%s %s %.2f ps" $check $pin $slack]
        } elseif {$side eq "min" && [dict exists $base_low $pin] && $slack < [dict get $base_low $pin] - $tolerance} {
          lappend reasons [format "%s %s %.2f ps from %.2f ps" $check $pin $slack [dict get $base_low $pin]]
        }
      }
    }
    if {$quick && [llength $reasons] > 0} {
      return $reasons
    }
  }
  if {[limit_violation_count] > 0 || [llength [dict get $baseline limits]] > 0} {
    foreach violation [limit_violators] {
      if {$violation ni [dict get $baseline limits]} {
        lappend reasons "limit $violation"
      }
    }
  }
  return $reasons
}

# Write timing figures as rows of check, item and value
proc write_figures {figures path} {
  set stream [open $path w]
  puts $stream "check\titem\tvalue"
  dict for {check values} $figures {
    if {$check eq "limits"} {
      foreach violation $values {
        puts $stream "limits\tviolation\t$violation"
      }
      continue
    }
    puts $stream "$check\tworst\t[format %.3f [dict get $values worst]]"
    dict for {pin slack} [dict get $values low] {
      puts $stream "$check\tlow $pin\t$slack"
    }
  }
  close $stream
}

proc read_figures {path} {
  set stream [open [require_file $path]]
  gets $stream header
  if {$header ne "check\titem\tvalue"} {
    error "buffers: $path is no figures file"
  }
  set figures [dict create limits {}]
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] check item value
    if {$check eq "limits"} {
      dict lappend figures limits $value
    } elseif {$item eq "worst"} {
      dict set figures $check worst $value
      if {![dict exists $figures $check low]} {
        dict set figures $check low [dict create]
      }
    } elseif {[string match "low *" $item]} {
      dict set figures $check low [string range $item 4 end] $value
    } else {
      error "buffers: unreadable line '$line' in $path"
    }
  }
  close $stream
  dict for {check item} $::timing_checks {
    if {![dict exists $figures $check worst]} {
      error "buffers: $path has no worst slack of $check"
    }
  }
  return $figures
}

# Standard cell area of the block, fillers and taps left out
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Removal of one buffer or inverter pair
# A unit is a buffer, or an inverter whose input comes from an inverter. Its
# loads move to the net before it, and the inverter in front goes too when it
# drives nothing else. Returns a dict of the cells to take out, the loads
# that move, the net that takes them and the nets whose pins change, or an
# empty dict if the cell no longer fits that shape.
proc unit_shape {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  set input [lindex [cell_pins $inst input] 0]
  set output [lindex [cell_pins $inst output] 0]
  if {$input eq "" || $output eq ""} {
    return {}
  }
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || $in_net eq $out_net} {
    return {}
  }
  set loads [net_loads $out_net $inst]
  if {[llength $loads] == 0} {
    return {}
  }
  if {[sta::LibertyCell_is_buffer $cell]} {
    return [dict create cells [list $inst] loads $loads source $out_net target $in_net \
      changed [list $in_net] emptied [list $out_net] pins [list $input $in_net $output $out_net]]
  }
  set driver [net_driver $in_net]
  if {$driver eq ""} {
    return {}
  }
  set front [$driver getInst]
  set front_cell [sta::find_liberty_cell [[$front getMaster] getName]]
  if {![sta::LibertyCell_is_inverter $front_cell]} {
    return {}
  }
  set front_input [lindex [cell_pins $front input] 0]
  set front_net [$front_input getNet]
  if {$front_net eq "NULL" || $front_net in [list $in_net $out_net]} {
    return {}
  }
  if {[llength [net_loads $in_net $inst]] == 0} {
    return [dict create cells [list $inst $front] loads $loads source $out_net target $front_net \
      changed [list $front_net] emptied [list $in_net $out_net] \
      pins [list $input $in_net $output $out_net $front_input $front_net $driver $in_net]]
  }
  return [dict create cells [list $inst] loads $loads source $out_net target $front_net \
    changed [list $front_net $in_net] emptied [list $out_net] pins [list $input $in_net $output $out_net]]
}

proc cell_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Move the loads of a unit and cut its cells loose
proc cut_unit {shape} {
  foreach {iterm net} [dict get $shape pins] {
    $iterm disconnect
  }
  foreach load [dict get $shape loads] {
    $load disconnect
    $load connect [dict get $shape target]
  }
}

# Put a cut unit back as it was
proc mend_unit {shape} {
  foreach load [dict get $shape loads] {
    $load disconnect
  }
  foreach {iterm net} [dict get $shape pins] {
    $iterm connect $net
  }
  foreach load [dict get $shape loads] {
    $load connect [dict get $shape source]
  }
}

# Take the cells of a cut unit out and drop its emptied nets
proc delete_unit {shape} {
  foreach inst [dict get $shape cells] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $shape emptied] {
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
      error "buffers: net [$net getName] still has pins after its unit was cut"
    }
    odb::dbNet_destroy $net
  }
}

# Hand the wire of a net that goes to the net that takes its loads
# The two pieces then meet only at the cut cell's pins, and the router joins
# them, so wires near the cut keep their neighbours.
proc join_wire {source target} {
  set wire [$source getWire]
  if {$wire eq "NULL"} {
    return
  }
  set target_wire [$target getWire]
  if {$target_wire eq "NULL"} {
    set target_wire [odb::dbWire_create $target]
  }
  $target_wire append $wire
  odb::dbWire_destroy $wire
}

# Kind of a unit by the names of its cells
# Repair buffers come from the timing and limit repair, hold buffers from the
# hold repair, and the rest are inverters of synthesis.
proc unit_kind {names} {
  foreach name $names {
    if {[string match rebuffer* $name] || [string match split* $name]} {
      return repair
    }
  }
  foreach name $names {
    if {[string match hold* $name]} {
      return hold
    }
  }
  return logic
}

# Apply the removals of the trials on the routed copy
# Each unit is found again by its first cell and must take out exactly the
# cells that the trials took out. With estimates, the changed nets get merged
# sections as in the trials, and with joined wires the removed nets hand
# their wires to the net that takes their loads.
proc apply_removals {trials {join_wires 0} {estimates 0}} {
  set stream [open [require_file $trials]]
  gets $stream header
  if {$header ne "unit\tkind\tcells\tresult\tnote"} {
    error "buffers: $trials is no trials table"
  }
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set removed {}
  set emptied {}
  set changed [dict create]
  set unit_targets [dict create]
  set unit_touched [dict create]
  set moved_to [dict create]
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name kind cells result
    if {$result ne "removed"} {
      continue
    }
    set shape [unit_shape $name]
    if {[dict size $shape] == 0} {
      error "buffers: unit $name is no longer a buffer or inverter pair"
    }
    set names {}
    foreach inst [dict get $shape cells] {
      lappend names [$inst getName]
    }
    if {$names ne [split $cells ,]} {
      error "buffers: unit $name takes out $names, the trials took out $cells"
    }
    foreach net [dict get $shape changed] {
      dict set changed [$net getName] 1
    }
    set target_name [[dict get $shape target] getName]
    dict set unit_targets $name $target_name
    set touched [list $target_name]
    foreach net [concat [dict get $shape changed] [dict get $shape emptied]] {
      lappend touched [$net getName]
    }
    dict set unit_touched $name [lsort -unique $touched]
    foreach net [dict get $shape emptied] {
      dict unset changed [$net getName]
      lappend emptied [$net getName]
      dict set moved_to [$net getName] $target_name
    }
    if {$estimates} {
      set sections [merged_sections $shape]
    }
    cut_unit $shape
    if {$estimates} {
      dict for {key pair} $sections {
        dict set ::net_sections $key $pair
      }
      foreach net [dict get $shape emptied] {
        dict set ::net_sections [plain_name [$net getName]] {}
      }
    }
    if {$join_wires} {
      foreach net [dict get $shape emptied] {
        join_wire $net [dict get $shape target]
      }
    }
    delete_unit $shape
    lappend removed {*}$names
  }
  close $stream
  set after [llength [$block getInsts]]
  if {$before - $after != [llength $removed]} {
    error "buffers: [expr {$before - $after}] instances went, not [llength $removed]"
  }
  progress "removed [llength $removed] cells, [dict size $changed] nets took their loads"

  # Follow each unit's loads to the net that holds them at the end
  # Each unit maps to that net and to every net whose pins it changed.
  set unit_nets [dict create]
  dict for {unit net} $unit_targets {
    while {[dict exists $moved_to $net]} {
      set net [dict get $moved_to $net]
    }
    dict set unit_nets $unit [list $net [dict get $unit_touched $unit]]
  }
  return [list $removed [dict keys $changed] $emptied $unit_nets]
}
