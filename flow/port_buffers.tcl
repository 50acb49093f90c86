# Input port buffers

# Put a buffer behind each input that meets logic, so that a cell stands at
# every switching port. Inputs that reach only register data pins keep their
# nets, a reset that reaches clear pins is buffered, and clock ports are left
# to the tree.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] != "INPUT" || $net == "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set reaches_logic 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$master isSequential] || [[$load getMTerm] getName] in {RESETN SETN}} {
      set reaches_logic 1
    }
  }
  if {$reaches_logic} {
    lappend buffered $net
  }
}
# Keep the buffers through repair, which would take out a lone repeater
foreach net $buffered {
  set name [string map {[ _ ] _} [$net getName]]
  set buffer [insert_buffer -buffer_cell $input_buffer_master -net [$net getName] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port]
  set_dont_touch $buffer
}
puts "Buffered [llength $buffered] input ports"
