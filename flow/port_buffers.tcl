# Input port buffers

# The flow's port buffering leaves out some inputs, among them core_rst_n,
# whose loads include the reset synchronizers' asynchronous pins. Every
# input other than a clock gets one buffer between its pin and its loads.
# The repair after global route once took core_rst_n's buffer out again, so
# each port net and its buffer are kept from repair.

set block [ord::get_db_block]
set clocks {core_clk ing_clk}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clocks $name] >= 0 || $net eq "NULL"} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {!$buffered} {
    set plain [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_${plain}_buffer -net_name port_${plain}_buffered
    puts "Port buffers: $name had [llength $loads] loads and no buffer"
    set net [$bterm getNet]
  }
  $net setDoNotTouch 1
  foreach load [$net getITerms] {
    [$load getInst] setDoNotTouch 1
  }
}

# Output port buffers

# The flow's port buffering leaves out constant outputs, and the scan outputs
# are tied low until the chains are stitched, so a chain's last flop would
# drive its scan_out pin along with its functional loads. Every output gets
# a buffer of its own. Its net is kept from repair, and the buffer can still
# be resized.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set own 0
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set own [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
  }
  if {!$own} {
    set plain [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins [get_ports $name] \
      -buffer_name port_${plain}_buffer -net_name port_${plain}_buffered
    puts "Port buffers: $name had no buffer of its own"
    set net [$bterm getNet]
  }
  $net setDoNotTouch 1
}
