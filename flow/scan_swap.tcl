# Scan flop swap

source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Replace each plain flop by the scan flop of its size
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    continue
  }

  # Leave out the flops that the settings name
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr skipped
    continue
  }

  # Swap by a new instance, because the masters differ in pin count
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # Hang the enable on scan_en
  [$scan_inst findITerm SE] connect $scan_enable

  # Tie the scan input to the flop's own output until stitching
  # A loop on the flop itself pulls no flop towards another in global placement.
  set output [[$scan_inst findITerm QN] getNet]
  if {$output == "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "Swapped $swapped flops to scan flops, left $skipped out"

# Connect the new flops' supplies
global_connect

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
