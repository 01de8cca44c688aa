# Scan flop swap

# Every plain flop becomes the scan flop of the same drive and threshold,
# under its own name, with its scan enable on scan_en. Scan inputs stay open
# until the chains are stitched by placement. The reset synchronizers' flops
# have an asynchronous reset, have no scan twin, and stay as they are. Where
# the link reset synchronizer's first flop is a plain flop (release 1.3's RTL
# synthesized), it stays plain and off the chains too, so that it samples
# ing_rst_n in shift as well and the pin passes the synchronizer as the
# interface states.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  if {[string match {u_reset.u_ing_reset.*} [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"
